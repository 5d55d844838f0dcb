# Procedures of the ECO stages on a routed database (flow/eco_repair.tcl,
# flow/dcb/eco_closure.tcl and flow/dcb/eco_final.tcl): parasitics as sign-off
# extracts them, the pins near their electrical limits, sizing on the worst
# paths, and the legalization and rerouting of what an ECO changed.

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

# placement status, location and cell of every instance
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# whether a cell lies outside the region of its group
proc eco_outside_fence {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return 0 }
  set box [$inst getBBox]
  foreach area [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 0
    }
  }
  return 1
}

# Legalizes the cells that are new or resized since the snapshot, and those
# that the placement hook moved, or joined to a fence that they lie outside
# of (antenna diodes of the detailed router at the top, run t28); the rest
# stay where they are.
proc eco_legalize {before} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  source $::env(DCB_DETAIL_PLACE_HOOK)
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation] && ![eco_outside_fence $inst]} {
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
}

# Removes the wires of every net on a cell that is new, moved or resized
# since the snapshot, for global and detailed routing to route again.
# Returns the number of cells and of wires.
proc eco_release_wires {before} {
  set changed 0
  set rerouted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq
        [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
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
  return [list $changed $rerouted]
}

# Detailed routing with antenna repair; fails, under the stage's label, on
# any routing marker, antenna violation or unrouted net that remains.
proc eco_route {label drc_report} {
  set route_args {}
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  for {set round 0} {[check_antennas] > 0 && $round < 5} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  }
  set file [open $drc_report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    error "$label: $markers routing violations, see $drc_report"
  }
  if {[check_antennas] > 0} {
    error "$label: antenna violations remain"
  }
  if {![design_is_routed]} {
    error "$label: unrouted nets"
  }
}

# The driver of a net as {x y master}: a cell's output, or an input port
# with no master.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y [[$iterm getInst] getMaster]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
    }
  }
  error "eco: [$net getName] has no driver"
}

# One sg13g2_buf_4 beside the driver of each net that the pins lie on, named
# PREFIX_buffer_N and PREFIX_net_N. A buffer beside a port would leave the
# port's wire as long as before, so a net that a port drives is buffered
# halfway to its loads instead (eco_buffer_far_loads). Returns the nets.
proc eco_buffer_drivers {pins prefix} {
  set nets {}
  set port_pins {}
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $pins {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    lassign [eco_driver $net] x y master
    if {$master eq ""} {
      lappend port_pins $pin
      continue
    }
    insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name ${prefix}_buffer_[llength $nets] -net_name ${prefix}_net_[llength $nets]
  }
  if {[llength $port_pins]} {
    eco_buffer_far_loads $port_pins ${prefix}_port 0
  }
  return $nets
}

# For each net that the pins lie on: where loads lie over reach_um from the
# driver, one sg13g2_buf_4 halfway between the driver and their centre, which
# then drives them, and one beside the driver if that is small; else one
# beside the driver, as eco_buffer_drivers. A
# buffer beside the driver cannot mend a long wire: on the second rebuild of
# release 1.0 the scan input of chain 12 (a buf_4 at the south edge) reached
# its first flop and an antenna diode 3.9 mm away at the north edge, and the
# flop output held_q[3] of a weighting unit reached u_ref_select 2.1 mm away;
# both stayed over their slew limits after every driver-side buffer. Named
# PREFIX_buffer_N and PREFIX_net_N. Returns the nets.
proc eco_buffer_far_loads {pins prefix {reach_um 400}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  # the nets first, since a buffer moves loads, and pins with them, to a new net
  set nets {}
  set sta_nets {}
  foreach pin $pins {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    if {$net ni $nets} {
      lappend nets $net
      lappend sta_nets $sta_net
    }
  }
  set done 0
  foreach net $nets sta_net $sta_nets {
    incr done
    lassign [eco_driver $net] dx dy master
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load [get_pins -of_objects $sta_net] {
      if {[get_property $load direction] ne "input"} { continue }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach_um * $micron} {
        lappend far $load
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set name ${prefix}_buffer_$done
    set new_net ${prefix}_net_$done
    if {[llength $far]} {
      set x [expr {($dx + $sx / [llength $far]) / 2.0 / $micron}]
      set y [expr {($dy + $sy / [llength $far]) / 2.0 / $micron}]
      puts [format "eco: %s drives %d loads over %d um away; %s at (%.1f, %.1f) drives them" \
        [$net getName] [llength $far] $reach_um $name $x $y]
      if {[llength $far] == 1} {
        insert_buffer -load_pins $far -buffer_cell sg13g2_buf_4 -location [list $x $y] \
          -buffer_name $name -net_name $new_net
      } else {
        insert_buffer -load_pins $far -net $sta_net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
          -buffer_name $name -net_name $new_net
      }
      # A small driver (drive strength 1 or 2) also gets a buffer beside it,
      # for the wire up to the new buffer: run t40's first pass left the
      # sg13g2_nor3_2 of u_valid_check/_538_ at 4.47 ns of slew on half of
      # its 1.55 mm wire.
      if {$master eq "" || [$master isBlock] || ![regexp {_[12]$} [$master getName]]} { continue }
      puts "eco: [$net getName] has a small driver ([$master getName]); ${name}_near beside it"
      set name ${name}_near
      set new_net ${new_net}_near
    }
    insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($dx) / $micron}] [expr {double($dy) / $micron}]] \
      -buffer_name $name -net_name $new_net
  }
  return $nets
}

# Useful skew for the last setup misses: each register at the end of a path
# that misses setup gets a delay cell of its own on its clock pin, the
# smallest of DCB_SKEW_CELLS (flow/dcb/config.mk) that brings that path to
# margin_ns, if the register keeps hold_margin_ns of hold at every data input
# and margin_ns of setup on every path that it launches; else the largest
# that keeps those. On the second rebuild of
# release 1.0 the worst paths ran from the AXI slave's request, clocked
# 4.30 ns after the clock edge, to u_reg_bridge/core_rdata, clocked at
# 3.92 ns; the stage's matching of axi_clk to core_clk compares the means of
# the two units and left that 0.39 ns. Timing is read on the parasitics as
# loaded; the resizer estimates the new nets. Returns the delay cells made.
proc eco_skew_registers {margin_ns hold_margin_ns prefix} {
  set cells [expr {[info exists ::env(DCB_SKEW_CELLS)] ? $::env(DCB_SKEW_CELLS) : {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}}]
  set made {}
  set registers {}
  # endpoints and slacks first: the paths do not outlive a change of the netlist
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  foreach {end end_slack} $ends {
    if {[get_property $end is_port]} { continue }
    set cell [get_cells -of_objects $end]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL" || $inst in $registers} { continue }
    lappend registers $inst
    set name [get_full_name $cell]
    set clock_pin {}
    set data {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend data $pin
      } else {
        lappend outputs $pin
      }
    }
    proc_skew_slacks $data $outputs hold launch
    puts [format "eco_skew: %s misses setup by %.3f ns; hold %.3f ns, launched paths %.3f ns" \
      $name [expr {-$end_slack}] $hold $launch]
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -load_pins [list $clock_pin] -buffer_cell [lindex $cells 0] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name ${prefix}_[expr {[llength $made] + 1}] -net_name ${prefix}_net_[expr {[llength $made] + 1}]]
    set db_buffer [sta::sta_to_db_inst $buffer]
    set kept ""
    foreach master $cells {
      replace_cell $buffer $master
      set slack [get_property $end slack_max]
      proc_skew_slacks $data $outputs hold launch
      puts [format "eco_skew: %s with %s on its clock: setup %.3f, hold %.3f, launched %.3f ns" \
        $name $master $slack $hold $launch]
      if {$hold < $hold_margin_ns || $launch < $margin_ns} { break }
      set kept $master
      if {$slack >= $margin_ns} { break }
    }
    if {$kept eq ""} {
      eco_remove_buffer $db_buffer
      puts "eco_skew: $name keeps its clock"
      continue
    }
    replace_cell $buffer $kept
    lappend made $db_buffer
  }
  return $made
}

# the worst hold slack at the given input pins and the worst setup slack at
# the given output pins, into the caller's variables
proc proc_skew_slacks {inputs outputs hold_var launch_var} {
  upvar $hold_var hold $launch_var launch
  set hold 1e9
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
  }
  set launch 1e9
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $launch} { set launch $slack }
  }
}

# takes out a buffer: its loads go back to its input net, whose wire is
# removed to be routed again
proc eco_remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if {[$in getWire] ne "NULL"} { odb::dbWire_destroy [$in getWire] }
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# placement's estimate for every net, then the extraction over the routed ones
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_extracted_corners
}

# Nets that the extraction of the routed database finds in pieces
# (scripts/spef_opens.py on the nominal SPEF of read_extracted_corners). The
# router's ECO passes left 18 clock trunk nets open at their buffers' pins
# while it reported no marker and every net routed (run t28), which
# eco_release_ndr_wires now prevents.
proc eco_open_nets {} {
  set script [file join $::env(DCB_FLOW) .. scripts spef_opens.py]
  set lines [split [exec python3 $script $::env(OBJECTS_DIR)/eco_nominal.spef] "\n"]
  if {![regexp {^spef_opens: (\d+) open nets} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    error "eco: unexpected output of spef_opens.py: [lindex $lines end]"
  }
  return [lrange $lines 0 end-1]
}

# The detailed router builds its copy of the routing from the database at
# its first run in a session and keeps it for the later runs. Read from the
# database, the wires of a net with a non-default rule come in at the
# layer's default width and without their tapers at the pins, so the clock
# trunk's double spacing marks their own jogs and pin stubs (231 markers on
# the routed top of run t42, all on trunk nets). Search and repair then cut
# 18 to 20 trunk nets open without a marker or a warning. Their wires are
# removed ahead of the first routing in a session, and they are routed again
# from their guides. Returns the number of wires removed.
proc eco_release_ndr_wires {} {
  if {[info exists ::eco_ndr_released]} {
    return 0
  }
  set ::eco_ndr_released 1
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# fails on any net that the extraction finds open
proc eco_check_opens {label step} {
  set opens [eco_open_nets]
  if {[llength $opens]} {
    error "$label: $step, [llength $opens] nets open: $opens"
  }
}

# Legalizes what changed since the snapshot, routes its nets again and reads
# the extraction, which must find no open net (the top's ECO stages; label
# and step name them in the log).
proc eco_reroute_changes {before label step drc_report} {
  eco_legalize $before
  lassign [eco_release_wires $before] changed rerouted
  puts "$label: $step, $changed new, moved or resized cells, $rerouted wires removed"
  set trunk [eco_release_ndr_wires]
  if {$trunk > 0} {
    puts "$label: $step, $trunk wires of non-default-rule nets removed"
  }
  global_route -end_incremental
  eco_route $label $drc_report
  eco_parasitics
  eco_check_opens $label $step
}

# Output pins of cells of drive strength 1 or 2 (and partition pins) that
# drive more than load_fF at the slow corner on a path within 0.05 ns of a
# setup miss. Setup repair could size such cells up but not buffer their
# nets (RSZ-0075 on every net it tried, run t28), and they set the worst
# paths: an sg13g2_nor4_2 of the register file's read multiplexer took
# 1.56 ns on 151 fF (run t28).
proc weak_drivers {load_fF} {
  set scene [sta::find_scene slow]
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {![$master isBlock] && ![regexp {_[12]$} [$master getName]]} { continue }
      set net [get_nets -of_objects $pin]
      if {[$net capacitance $scene max] * 1e15 > $load_fF} {
        set name [get_full_name $pin]
        if {$name ni $pins} { lappend pins $name }
      }
    }
  }
  return $pins
}

# Larger drive strengths of a standard cell's own function, in rising order:
# masters named like it with a higher _N suffix, left out if dont-use.
proc larger_masters {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family strength]} { return {} }
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${family}_(\\d+)\$" $name -> size] && $size > $strength && $name ni $dont_use} {
        lappend found [list $size $name]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# The objective of sizing: the sum over the given endpoint pins of their
# setup slack, each counted up to the margin.
proc endpoint_score {endpoints margin} {
  set score 0.0
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    set score [expr {$score + min($slack, $margin)}]
  }
  return $score
}

# Sizes up standard cells on the paths within margin ns of a setup miss, on
# the parasitics as they are loaded (the extraction). Each cell on such a
# path, in order from the worst path, tries each larger strength of its own
# function and keeps the one that raises the paths' score the most, if it
# lowers neither the worst setup slack nor the worst hold slack (both are
# compared in the timer's own units). Only data path cells come up, since a path's
# points start at its launching register. Returns the list of
# {instance old new}.
proc eco_size_paths {margin} {
  set endpoints {}
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {$end ni $endpoints} { lappend endpoints $end }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      if {![dict exists $cells [get_full_name $cell]]} { dict set cells [get_full_name $cell] $cell }
    }
  }
  set swaps {}
  dict for {name cell} $cells {
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    set candidates [larger_masters $master]
    if {![llength $candidates]} { continue }
    set wns [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set best $master
    set best_score [endpoint_score $endpoints $margin]
    foreach candidate $candidates {
      replace_cell $cell $candidate
      set score [endpoint_score $endpoints $margin]
      if {$score > $best_score + 1e-4 && [sta::worst_slack_cmd max] >= $wns - 1e-4 &&
          [sta::worst_slack_cmd min] >= $hold} {
        set best $candidate
        set best_score $score
      }
    }
    replace_cell $cell $best
    if {$best ne $master} { lappend swaps [list $name $master $best] }
  }
  return $swaps
}
