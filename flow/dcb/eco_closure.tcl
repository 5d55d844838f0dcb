# ECO on the routed top, ahead of the fill (PRE_FILLCELL_TCL). Timing is read
# on parasitics as sign-off extracts them (flow/eco_procs.tcl); nets
# that the ECO makes or changes are estimated by placement with the top's
# fitted layer values (layer_rc.tcl) until they are routed. Each round:
#   1. with DCB_ECO_PAD_TAPS set, pads the clock taps whose registers come
#      early back to the latest tap (clock_taps.tcl); on the fitted estimate
#      the routed port registers lie within 0.37 ns of each other, against
#      0.5 ns from their mean, and padding every tap to the latest took 565
#      cells (run t28), so it is not set;
#   2. matches axi_clk again to core_clk at the register bridge;
#   3. repairs slew and capacitance, keeping a tenth of each limit as
#      flow/eco_repair.tcl does, then setup and hold, and puts a buffer
#      beside the small drivers of long nets on paths that still miss setup
#      and beside the driver of what is still over a limit;
#   4. legalizes the new and resized cells only, reroutes their nets and
#      repairs antennas; the extraction must then find no open net.
# Rounds stop when setup, hold and the electrical limits are met or after
# DCB_ECO_ROUNDS. The stage fails on routing markers, antennas, unrouted or
# open nets; timing that is left is reported here and judged by sign-off.
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
source [file join [file dirname [info script]] .. eco_procs.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_taps.tcl]
set ::partition_delay [partition_insertion_delay]

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(DCB_ECO_ROUNDS)] ? $::env(DCB_ECO_ROUNDS) : 2}]


proc eco_report {label} {
  puts "eco_closure: $label"
  set ::dcb_extracted 1
  report_electrical
  report_tns -digits 3
  source $::env(DCB_CLOCK_REPORT)
}


proc eco_met {} {
  expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [llength [pins_near_limit 0.0]] == 0}
}

eco_parasitics
eco_check_opens eco_closure "routed database"
eco_report "routed database"

for {set round 0} {$round < $rounds && ![eco_met]} {incr round} {
  set before [eco_snapshot]
  global_route -start_incremental

  # 1. clock taps back to the latest one
  set means [tap_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  if {[info exists ::env(DCB_ECO_PAD_TAPS)] && $::env(DCB_ECO_PAD_TAPS)} {
    set padded [pad_taps $means $target]
  }
  puts [format "eco_closure: round %d, taps from %.3f to %.3f ns, %d pad cells" $round \
    [tcl::mathfunc::min {*}[dict values $means]] $target $padded]
  if {$padded > 0} {
    global_connect
    # the pads' nets are estimated, the rest keep their extraction
    estimate_parasitics -placement
    read_extracted_corners
  }

  # 2. axi_clk matched again to core_clk at the register bridge, as
  # balance_clocks.tcl matched them at placement: on the routed top the AXI
  # slave's clock came 0.62 ns after the bridge's, and the register reads
  # into u_reg_bridge missed setup by 0.50 ns after repair (run t28).
  set gap [expr {[bridge_mean core_clk u_reg_bridge/*] - [bridge_mean axi_clk u_axi_slave/*]}]
  set count [expr {int(abs($gap) / $::env(DCB_CLOCK_PAD_DELAY) + 0.5)}]
  puts [format "eco_closure: round %d, axi_clk %.3f ns ahead of core_clk at the bridge" $round $gap]
  if {$gap < -0.05 && $count > 0} {
    puts "eco_closure: round $round, [advance_axi_clock $count] axi_clk pad cells taken out"
    estimate_parasitics -placement
    read_extracted_corners
  }

  # 3. slew and capacitance first, while the global routes that repair
  # buffers along still match the netlist (after the timing repairs it
  # stopped on a changed net, RSZ-0074, run t28). test_mode is held by case
  # analysis in the flow, which repair takes for a constant; its one buffer
  # drove 21 loads over 4.2 mm at 4.4 ns of slew (run t28).
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  # Removing a buffer stopped the global router's incremental update, which
  # found no routed segment at the merged net's pin (GRT-0703, run t28).
  repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  set weak [weak_drivers 60]
  puts "eco_closure: round $round, [llength $weak] weak drivers of over 60 fF on failing paths: $weak"
  if {[llength $weak] > 0} {
    eco_buffer_drivers $weak eco_closure_weak_$round
  }
  # what repair leaves over a limit (nets that a partition pin drives among
  # them) gets a buffer beside its driver
  set pins [pins_near_limit 0.0]
  puts "eco_closure: round $round, [llength $pins] pins over their limits after repair: $pins"
  if {[llength $pins] > 0} {
    eco_buffer_drivers $pins eco_closure_$round
  }
  global_connect

  # 4. legalize new and resized cells only, reroute their nets
  eco_reroute_changes $before eco_closure "round $round" $::env(REPORTS_DIR)/5_3_eco_closure_drc.rpt
  eco_report "after round $round"
}
