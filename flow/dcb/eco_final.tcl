# Last repairs on the routed and filled top, ahead of the final report
# (PRE_FINAL_REPORT_TCL), judged on the extraction as sign-off scales it
# (flow/eco_procs.tcl):
#   1. each net with a pin over its slew or capacitance limit gets a buffer
#      halfway to its loads that lie over 400 um from the driver, or else
#      beside the driver (eco_buffer_far_loads): the repeater that repair put on the 1.55 mm wire of
#      u_valid_check/_538_ (an sg13g2_nor3_2 in the west strip) sits at the
#      wire's far end, so the small driver kept the whole wire (3.4 ns of
#      slew against 2.5, run t29).
#   2. each small driver (drive strength 1 or 2) of over 60 fF on a path
#      within 0.05 ns of a setup miss gets a buffer beside it, on the
#      extraction: the ECO stage's rounds judged such nets on placement's
#      estimate once they had changed, and the worst path of run t29 kept an
#      sg13g2_nand3_1 on 169 fF (1.97 ns) and an sg13g2_a22oi_1 on 86 fF
#      (1.90 ns);
#   3. each partition's clock tap net loses the trunk's non-default rule and
#      is routed again. It runs a few microns from its tap buffer to the
#      partition's clock pin, which is 0.30 um high on Metal3; the rule's
#      0.40 um wire that the ECO stage's routing drew into it touched the
#      partition's obstruction on both sides of the pin (3 shorts at u_pair0,
#      run t29);
#   4. after the passes, cells on the paths within DCB_ECO_SIZE_MARGIN ns of
#      a setup miss are sized up where that raises those paths' slack on the
#      extraction (eco_size_paths in flow/eco_procs.tcl), and their nets are
#      routed again; a round that lowers the routed slack is taken back. On t33's database the worst path of the top ran from
#      the AXI request through the register file's read multiplexer, with a
#      buf_4 on 283 fF and a chain of buf_4 repeaters to the bridge (setup
#      -0.090 ns); sizing on the sign-off extraction alone read +0.119 ns
#      with a margin of 0.2 ns, hold unchanged (37 cells);
#   5. nets with pins that the sizing left over their limits get a buffer
#      halfway to their far loads, or beside the driver;
#   6. registers that still end a setup miss get a delay cell on their clock
#      pin, where their hold and the paths they launch allow, kept only if
#      the routed worst slack rises.
#   Between 3 and 4, register clock pins over a slew limit get a buffer
#   beside them (3b).
# The fill cells make way for the new cells and come back afterwards. The
# stage fails on routing markers, antennas, unrouted or open nets, and on any
# pin that stays over its limit; timing is reported and judged by sign-off.
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
source [file join $::env(DCB_FLOW) eco_procs.tcl]

set block [ord::get_db_block]
remove_fillers
eco_parasitics
eco_check_opens eco_final "input"
puts "eco_final: before"
report_electrical

# Passes run until setup and the limits are met, or DCB_ECO_FINAL_PASSES
# (flow/dcb/config.mk) have run.
set passes [expr {[info exists ::env(DCB_ECO_FINAL_PASSES)] ? $::env(DCB_ECO_FINAL_PASSES) : 1}]
for {set pass 0} {$pass < $passes} {incr pass} {
  if {$pass > 0 && [sta::worst_slack_cmd max] >= 0 && [llength [pins_near_limit 0.0]] == 0} {
    break
  }
  set before [eco_snapshot]
  global_route -start_incremental

  # 1. a buffer halfway to the far loads of each net over a limit, or beside
  # its driver where no load is far (eco_buffer_far_loads), and 2. beside
  # each small driver of over 60 fF on a path within 0.05 ns of a setup miss
  set pins [pins_near_limit 0.0]
  puts "eco_final: pass $pass, [llength $pins] pins over their limits: $pins"
  set weak [weak_drivers 60]
  puts "eco_final: pass $pass, [llength $weak] small drivers of over 60 fF on failing paths: $weak"
  # one pin a net, since a buffer changes the net of the driver's pin
  set names [lmap pin $pins { get_full_name [get_nets -of_objects [get_pins $pin]] }]
  set chosen {}
  foreach pin $weak {
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$name ni $names} {
      lappend names $name
      lappend chosen $pin
    }
  }
  set prefix [expr {$pass == 0 ? "eco_final" : "eco_final_$pass"}]
  set nets [concat [eco_buffer_far_loads $pins ${prefix}_far] [eco_buffer_drivers $chosen $prefix]]

  # 3. the partitions' clock tap nets, without the non-default rule
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "branch_pair"} { continue }
    set net [[$inst findITerm clk] getNet]
    if {[$net getNonDefaultRule] eq "NULL"} { continue }
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $net
    lappend taps [$net getName]
  }
  puts "eco_final: pass $pass, [llength $taps] partition tap nets without the non-default rule: $taps"

  global_connect

  puts "eco_final: pass $pass, [llength $nets] buffers inserted"
  eco_reroute_changes $before eco_final "pass $pass" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
  puts "eco_final: after pass $pass"
  report_electrical
}

# 3b. a clock buffer beside each register clock pin whose slew is over
# DCB_CLOCK_PIN_SLEW ns (0.18) at the slow corner, about 0.14 ns at the
# typical one, where sign-off allows 0.150 ns. The tree's clustering left
# g_weight[2].u_pair_weight/held_i[20] 590 um from its leaf buffer, with the
# rest of the leaf's registers in g_weight[1] (0.191 ns at the typical corner,
# run t47). Hold is repaired after it, since those registers' clocks come
# later. The buffer starts on its register's own place: put on the clock pin,
# it can lie in the partitions' column, which the placement hook clears, and
# the buffer of g_slot[0].u_pair_slot/stray[1] went 1,524 um east of its
# register, whose clock then read 0.201 ns at the typical corner (run t49).
set clock_slew_limit [expr {[info exists ::env(DCB_CLOCK_PIN_SLEW)] ? $::env(DCB_CLOCK_PIN_SLEW) : 0.18}]
set slow_clock_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
puts "eco_final: [llength $slow_clock_pins] register clock pins over $clock_slew_limit ns of slew:\
  [lmap pin $slow_clock_pins { format "%s %.3f" [get_full_name $pin] [get_property $pin slew_max] }]"
if {[llength $slow_clock_pins]} {
  set before [eco_snapshot]
  global_route -start_incremental
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set registers {}
  foreach pin $slow_clock_pins {
    set register [[sta::sta_to_db_pin $pin] getInst]
    lappend registers $register
    lassign [$register getLocation] x y
    incr count
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_clock_pin_$count -net_name eco_clock_pin_net_$count
  }
  repair_timing -hold -hold_margin 0.05 -verbose
  global_connect
  eco_reroute_changes $before eco_final "clock pin buffers" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
  puts "eco_final: after clock pin buffers"
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] bx by
      lassign [$register getLocation] rx ry
      puts [format "eco_final: clock pin buffer of %s %.1f um away" [$register getName] \
        [expr {(abs($bx - $rx) + abs($by - $ry)) / double($micron)}]]
    }
  }
  report_electrical
}

# 4. sizing on the extraction, in up to DCB_ECO_SIZE_ROUNDS rounds. A round
# is judged by its routed result: routing the resized cells' nets again can
# cost more than the sizing gained (second rebuild of release 1.0: +0.200 ns
# before routing, -0.235 ns after it), so a round that leaves the worst setup
# slack lower than it found it is taken back (the cells get their former
# masters and their nets are routed again) and the rounds end. They end too
# when setup is met, or when a round finds nothing to gain.
proc eco_final_worst_path {label} {
  puts "eco_final: $label, worst setup path"
  report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} -digits 3
}
set margin [expr {[info exists ::env(DCB_ECO_SIZE_MARGIN)] ? $::env(DCB_ECO_SIZE_MARGIN) : 0}]
set rounds [expr {[info exists ::env(DCB_ECO_SIZE_ROUNDS)] ? $::env(DCB_ECO_SIZE_ROUNDS) : 1}]
for {set round 0} {$margin > 0 && $round < $rounds} {incr round} {
  set wns_found [sta::worst_slack_cmd max]
  if {$wns_found >= 0} {
    puts "eco_final: setup met ([format %.3f [expr {$wns_found * 1e9}]] ns), no further sizing round"
    break
  }
  eco_final_worst_path "before sizing round $round"
  set before [eco_snapshot]
  global_route -start_incremental
  set swaps [eco_size_paths $margin]
  puts "eco_final: sizing round $round, [llength $swaps] cells sized up on paths within $margin ns: $swaps"
  puts "eco_final: sizing round $round, before routing"
  report_electrical
  eco_reroute_changes $before eco_final "sizing round $round" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
  puts "eco_final: after sizing round $round"
  report_electrical
  if {![llength $swaps]} { break }
  set wns_routed [sta::worst_slack_cmd max]
  if {$wns_routed < $wns_found} {
    puts "eco_final: sizing round $round lowered the worst setup slack from [format %.3f [expr {$wns_found * 1e9}]]\
      to [format %.3f [expr {$wns_routed * 1e9}]] ns once routed, and is taken back"
    eco_final_worst_path "after sizing round $round"
    set before [eco_snapshot]
    global_route -start_incremental
    foreach swap $swaps {
      lassign $swap name old new
      replace_cell $name $old
    }
    eco_reroute_changes $before eco_final "sizing round $round taken back" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
    puts "eco_final: after sizing round $round was taken back"
    report_electrical
    break
  }
}
eco_final_worst_path "after the sizing rounds"

# 5. Sizing and its routing can put pins over their limits again (run t37: a
# flop's output at 601 of 600 fF; second rebuild of release 1.0: a scan input,
# an antenna diode and a flop's output over their slew limits, at the far ends
# of 3.9 and 2.1 mm wires). Such a net gets a buffer halfway to its far loads,
# or beside its driver where no load is far (eco_buffer_far_loads), in up to
# three passes.
for {set pass 0} {$pass < 3} {incr pass} {
  set pins [pins_near_limit 0.0]
  if {![llength $pins]} { break }
  puts "eco_final: limit pass $pass, [llength $pins] pins over their limits: $pins"
  set before [eco_snapshot]
  global_route -start_incremental
  set nets [eco_buffer_far_loads $pins eco_final_limit_$pass]
  global_connect
  puts "eco_final: limit pass $pass, [llength $nets] buffers inserted"
  eco_reroute_changes $before eco_final "limit pass $pass" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
  puts "eco_final: after limit pass $pass"
  report_electrical
}

# 6. Useful skew for what still misses setup: each register at the end of
# such a path gets a delay cell on its clock pin where its hold and the paths
# it launches allow (eco_skew_registers in flow/eco_procs.tcl). The step is
# kept only if the routed worst setup slack rises; else its cells are taken
# out and their nets routed again.
set wns_found [sta::worst_slack_cmd max]
if {$wns_found < 0} {
  set before [eco_snapshot]
  global_route -start_incremental
  # HOLD_SLACK_MARGIN is not set in this stage of the flow
  set hold_margin [expr {[info exists ::env(DCB_SKEW_HOLD_MARGIN)] ? $::env(DCB_SKEW_HOLD_MARGIN) : 0.05}]
  set made [eco_skew_registers 0.05 $hold_margin eco_skew]
  puts "eco_final: useful skew, [llength $made] delay cells on register clock pins: [lmap inst $made { $inst getName }]"
  eco_reroute_changes $before eco_final "useful skew" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
  puts "eco_final: after useful skew"
  report_electrical
  set wns_routed [sta::worst_slack_cmd max]
  if {[llength $made] && $wns_routed < $wns_found} {
    puts "eco_final: useful skew lowered the worst setup slack from [format %.3f [expr {$wns_found * 1e9}]]\
      to [format %.3f [expr {$wns_routed * 1e9}]] ns once routed, and is taken back"
    set before [eco_snapshot]
    global_route -start_incremental
    foreach inst $made { eco_remove_buffer $inst }
    eco_reroute_changes $before eco_final "useful skew taken back" $::env(REPORTS_DIR)/6_eco_final_drc.rpt
    report_electrical
  }
  eco_final_worst_path "after useful skew"
}

filler_placement $::env(DCB_FILL_CELLS)
global_connect
check_placement -verbose

puts "eco_final: after"
report_electrical
set pins [pins_near_limit 0.0]
if {[llength $pins] > 0} {
  error "eco_final: limits still broken at $pins"
}
