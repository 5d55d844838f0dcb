# Sign-off extracts max RC at the slow corner and min RC at the fast one, as
# the nominal rules' capacitance times 1.12 and 0.88, where the flow's own
# estimate kept a long wire from an SRAM output under its limit. Nets near a
# limit on the routed database get a buffer here, ahead of the fill.
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

# Extraction rewrites the wires that it reads, and the router then stops on
# them (DRT-1010), so it runs in a session of its own on a copy.
proc read_extracted_corners {} {
  set copy $::env(OBJECTS_DIR)/eco_extract.odb
  set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
  file delete $nominal
  write_db $copy
  set commands "
    read_db $copy
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
  "
  puts [exec [info nameofexecutable] -no_splash -no_init << $commands 2>@1]
  file delete $copy
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "eco_repair: no capacitance unit in $nominal"
    }
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
  }
}

# pins whose slack is under the given fraction of their limit
proc pins_near_limit {fraction} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_count 1000 -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin limit value slack} [regexp -all -inline -line \
      {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$slack < $fraction * $limit && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_electrical {} {
  report_check_types -max_capacitance -max_slew -max_count 5 -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

read_extracted_corners
puts "eco_repair: before"
report_electrical

# A tenth of each limit is kept, because the router also moves wires of
# nets next to the repaired ones.
set pins [pins_near_limit 0.10]
puts "eco_repair: [llength $pins] pins within 10% of their limit: $pins"
if {[llength $pins] == 0} {
  return
}

# buffers next to the drivers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}
global_route -start_incremental
set nets {}
set micron [$block getDbUnitsPerMicron]
foreach pin $pins {
  set sta_net [get_nets -of_objects [get_pins $pin]]
  set net [sta::sta_to_db_net $sta_net]
  if {$net in $nets} {
    continue
  }
  lappend nets $net
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
  }]
  if {[llength $drivers] != 1} {
    error "eco_repair: [$net getName] has no cell driver"
  }
  lassign [[lindex $drivers 0] getAvgXY] found x y
  insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_buffer_[llength $nets] -net_name eco_net_[llength $nets]
}
global_connect

# legalize the new cells only
source $::env(DCB_DETAIL_PLACE_HOOK)
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# reroute every net on a new or moved cell
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco_repair: [llength $nets] buffers inserted, $rerouted wires removed"
global_route -end_incremental

set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
for {set round 0} {[check_antennas] > 0 && $round < 5} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
}

# the stage fails on any miss that remains
set file [open $drc_report]
set markers [regexp -all {violation type:} [read $file]]
close $file
if {$markers > 0} {
  error "eco_repair: $markers routing violations, see $drc_report"
}
if {[check_antennas] > 0} {
  error "eco_repair: antenna violations remain"
}
if {![design_is_routed]} {
  error "eco_repair: unrouted nets"
}
read_extracted_corners
puts "eco_repair: after"
report_electrical
set pins [pins_near_limit 0.0]
if {[llength $pins] > 0} {
  error "eco_repair: limits still broken at $pins"
}
