# Sign-off extracts max RC at the slow corner and min RC at the fast one, as
# the nominal rules' capacitance times 1.12 and 0.88, where the flow's own
# estimate kept a long wire from an SRAM output under its limit. Nets near a
# limit on the routed database get a buffer here, ahead of the fill.
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

source [file join [file dirname [info script]] eco_procs.tcl]

# Repair works on the global route's estimate, with no extraction loaded.
# With the extraction loaded, repair_timing stopped at its first move with
# RSZ-0074 on run p25 (a net whose global route it could not rebuild), and
# it ran through on the estimate. Long wires that the estimate misses, and
# pins near their limits, are left to the passes below on the extraction.
global_route -start_incremental
estimate_parasitics -global_routing
puts "eco_repair: before, on the global route's estimate"
report_electrical

# Hold is repaired to a margin of 0.07 ns. Timed flat with the top (both
# netlists and every level's extraction), hold inside the partition read
# 0.032 ns worse than the partition alone, on a scan input 0.35 ns of clock
# skew behind its launching register (u_peak/rep_q1[30]: +0.022 ns alone,
# -0.010 ns flat, runs t29 and p12). 90 endpoints of p12 lie under 0.07 ns
# at the fast corner.
set hold_margin 0.07
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_repair: worst hold %.3f ns against a margin of %.3f ns" $hold_before $hold_margin]
# Setup is repaired to a margin of 0.05 ns. The flow's last setup repair
# works on the global route's estimate before detailed routing, and run p21
# came out of detailed routing 0.16 ns short in the interpolator's products.
set setup_margin 0.05
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_repair: worst setup %.3f ns against a margin of %.3f ns" $setup_before $setup_margin]

# diodes within 100 um of their targets count, as legalization left them
set ::antennas_reach_um 100
set block [ord::get_db_block]
set before [eco_snapshot]
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
}
if {$hold_before < $hold_margin || $setup_before < $setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# diodes beside gates that repair put on input nets
source [file join [file dirname [info script]] branch_pair antennas.tcl]
global_connect

# legalize the new cells only, reroute their nets; the stage fails on any
# routing miss that remains
eco_legalize $before
lassign [eco_release_wires $before] changed rerouted
puts "eco_repair: $changed new or moved cells, $rerouted wires removed"
global_route -end_incremental
eco_route eco_repair $::env(REPORTS_DIR)/5_3_eco_drc.rpt
read_extracted_corners
puts "eco_repair: after"
report_electrical

# A small driver of a long net can be left on a setup miss that
# repair_timing gave up on: an xnor2_1 of u_interpolator drove 78 fF to
# product[26] at 1.02 ns of slew, -0.012 ns (run p23). Below the setup
# margin, each small driver of over 60 fF on a path within 0.05 ns of a miss
# then gets a buffer beside it, as in the top's final stage. So does the
# driver of each pin within a tenth of its slew or capacitance limit, since
# the router also moves wires of nets next to the repaired ones.
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_repair: worst setup %.3f ns after routing" $setup_after]
for {set round 0} {$round < 3} {incr round} {
  set pins [pins_near_limit 0.10]
  puts "eco_repair: [llength $pins] pins within 10% of their limit: $pins"
  set weak {}
  if {$setup_after < $setup_margin} {
    report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} -digits 3
    set weak [weak_drivers 60]
    puts "eco_repair: [llength $weak] small drivers of over 60 fF on failing paths: $weak"
  }
  set drivers [lsort -unique [concat $pins $weak]]
  if {![llength $drivers]} { break }
  set before [eco_snapshot]
  global_route -start_incremental
  set nets [eco_buffer_drivers $drivers eco_weak$round]
  source [file join [file dirname [info script]] branch_pair antennas.tcl]
  global_connect
  eco_legalize $before
  lassign [eco_release_wires $before] changed rerouted
  puts "eco_repair: [llength $nets] buffers beside drivers, $changed new or moved cells, $rerouted wires removed"
  global_route -end_incremental
  eco_route eco_repair $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  read_extracted_corners
  puts "eco_repair: after the buffers beside drivers"
  report_electrical
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco_repair: worst setup %.3f ns, hold %.3f ns" \
    $setup_after [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set pins [pins_near_limit 0.0]
if {[llength $pins] > 0} {
  error "eco_repair: limits still broken at $pins"
}
