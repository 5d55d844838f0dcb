# The top's estimate of wire resistance and capacitance, per corner.
#
# With the slow and fast corners defined, the platform's values (setRC.tcl)
# leave TopMetal1 and TopMetal2 at zero resistance and capacitance (only a
# single corner gets the LEF's values; report_layer_rc shows both), so the
# long wires that global routing puts on TopMetal1 over the partitions had no
# load in the estimate. Setup after repair at global routing read +0.002 ns
# where the flow's extraction of the routed top read -0.94 ns and sign-off's
# -1.53 ns (run t27). The platform's values are also off extraction on the
# lower layers: 2.5 against 0.44 ohm/um on Metal2, 0.09 against 0.17 fF/um
# on Metal5 (flow/dcb/layer_rc_fit.tcl).
#
# Metal2 to TopMetal1 and their vias take the fit to the extraction of the
# routed top (layer_rc_fit.tcl, written by scripts/fit_layer_rc.py). Fitted to
# the partition, which has little wire on Metal4, the estimate gave Metal4
# 0.154 fF/um where the top's long buses there extract at 0.231 fF/um, 56%
# of it coupling, and the 20 worst paths of run t42 lost 1.0 to 1.7 ns from
# global routing to extraction with the wires where the guides put them.
# TopMetal2, where the top has no wire, takes the LEF's values as a single
# corner gets them (RPERSQ over the width; CPERSQDIST times the width plus
# both edges), with the capacitance scaled by the corner's extraction factor
# as in the fit.
source $::env(PLATFORM_DIR)/setRC.tcl

set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / $micron}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]) * $scale}]
    set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance
  }
}

# the fit comes last, so that it replaces the LEF's values where it has wire
source [file join [file dirname [info script]] layer_rc_fit.tcl]
