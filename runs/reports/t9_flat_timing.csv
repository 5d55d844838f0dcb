# make reports (flat-timing) on run t9: the routed top's sign-off netlist and extracted SPEF, the partition's sign-off netlist and extracted SPEF of run p7 in all four instances
mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,failing_endpoints,into_partition_setup_ns,into_partition_hold_ns,out_of_partition_setup_ns,out_of_partition_hold_ns
func,slow_1p08V_125C,-9.822,-1791.504,-1.320,885,1.527,1.867,-1.329,-0.050
func,typ_1p20V_25C,-2.110,-44.809,-0.949,369,4.219,0.918,1.832,-0.188
func,fast_1p32V_m40C,1.831,0.000,-0.729,497,5.748,0.432,2.767,-0.274
shift,slow_1p08V_125C,13.593,0.000,-1.319,168,28.968,-0.540,29.991,-0.050
shift,typ_1p20V_25C,15.841,0.000,-0.949,301,33.007,-0.382,33.152,-0.188
shift,fast_1p32V_m40C,17.175,0.000,-0.729,496,34.637,-0.330,34.087,-0.274
capture,slow_1p08V_125C,-9.822,-1752.583,-1.320,823,-2.352,-0.540,-1.329,-0.050
capture,typ_1p20V_25C,-2.110,-44.809,-0.949,369,1.687,-0.382,1.832,-0.188
capture,fast_1p32V_m40C,2.168,0.000,-0.729,496,3.317,-0.330,2.767,-0.274
bist,slow_1p08V_125C,-9.822,-1791.504,-1.320,885,1.527,1.867,-1.329,-0.050
bist,typ_1p20V_25C,-2.110,-44.809,-0.949,369,4.219,0.918,1.832,-0.188
bist,fast_1p32V_m40C,1.831,0.000,-0.729,497,5.748,0.432,2.767,-0.274
