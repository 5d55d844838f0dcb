# usage: openroad -exit -no_splash scripts/reports/sram_paths.tcl
# with ODB (the partition's database), SPEF (slow corner, optional) and OUT (a
# folder). REQUIRED sets the slack in ns, CLOCKS=ideal times a database
# without a clock tree.
set required 0.2
if {[info exists ::env(REQUIRED)]} {
  set required $::env(REQUIRED)
}
set skew_budget 0.15
set out $::env(OUT)
file mkdir $out

# slow corner, functional mode
# the standard cells' view that the flow and sign-off read (the flow
# platform's), the macros' views from the kit, as in the flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
if {![file isfile $::env(ODB)]} {
  error "missing database $::env(ODB)"
}
read_db $::env(ODB)

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    error "missing parasitics $::env(SPEF)"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::env(SIGNOFF_MODE) func
set propagated [expr {!([info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal")}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc constraints/modes/func.sdc
read_sdc constraints/branch_pair.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# macros by the wrapper instance that holds them
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [file dirname [$inst getName]] [$inst getName]
  }
}
if {[dict size $macros] != 5} {
  error "found [dict size $macros] macros, not 5"
}

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  return [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
}

# capture flops: D on an A_DOUT net, directly or through buffers
proc capture_flops {net depth} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] eq "D" && [llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
      lappend found [get_full_name $cell]
    } elseif {[string match sg13g2_buf_* $master] && $depth < 4} {
      set found [concat $found [capture_flops [get_nets -of_objects [get_pins [get_full_name $cell]/X]] [expr {$depth + 1}]]]
    }
  }
  return $found
}

set groups {
  in address A_ADDR*
  in data A_DIN*
  in control {A_MEN A_WEN A_REN}
  in byte_mask A_BM*
  in bist {A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
  out read_data A_DOUT*
}
set rows {}
set failures 0
set table [open $out/sram_paths.csv w]
puts $table "macro,direction,pins,slack_ns,startpoint,endpoint"
set text [open $out/sram_paths.txt w]
puts $text "SRAM paths, func mode, slow corner, parasitics: $parasitics, clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $text "required setup slack $required ns, skew budget $skew_budget ns"
puts $text ""
puts $text [format "%-12s %-4s %-10s %9s  %s" macro dir pins slack path]

dict for {name macro} $macros {
  set worst [dict create in {} out {}]
  foreach {direction group patterns} $groups {
    set pins {}
    set tied 0
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $macro/$pattern] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr tied
        } else {
          lappend pins $pin
        }
      }
    }
    if {[llength $pins] + $tied == 0} {
      error "$macro has no pin $patterns"
    }
    if {[llength $pins] == 0} {
      puts $text [format "%-12s %-4s %-10s %9s" $name $direction $group tied]
      puts $table "$name,$direction,$group,tied,,"
      continue
    }
    if {$direction eq "in"} {
      set path [worst_path max -to $pins]
    } else {
      set path [worst_path max -through $pins]
    }
    if {$path eq {}} {
      puts $text [format "%-12s %-4s %-10s %9s" $name $direction $group untimed]
      puts $table "$name,$direction,$group,untimed,,"
      lappend rows [format "%-4s %-12s %-4s %9s  %s" FAIL $name $direction untimed $group]
      incr failures
      continue
    }
    lassign $path slack start end
    puts $text [format "%-12s %-4s %-10s %9.3f  %s -> %s" $name $direction $group $slack $start $end]
    puts $table "$name,$direction,$group,[format %.3f $slack],$start,$end"
    if {[dict get $worst $direction] eq {} || $slack < [lindex [dict get $worst $direction] 0]} {
      dict set worst $direction [list $slack $group]
    }
  }
  foreach direction {in out} {
    if {[dict get $worst $direction] eq {}} {
      continue
    }
    lassign [dict get $worst $direction] slack group
    set verdict [expr {$slack < $required ? "FAIL" : "ok"}]
    lappend rows [format "%-4s %-12s %-4s %9.3f  %s" $verdict $name $direction $slack $group]
    if {$slack < $required} {
      incr failures
    }
  }

  # skew of the macro clock against its capture flops, positive where the
  # macro's clock is later, which is the direction that the budget covers
  set flops {}
  foreach pin [get_pins $macro/A_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set flops [concat $flops [capture_flops $net 0]]
    }
  }
  set flops [lsort -unique $flops]
  set macro_clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set latest_gap ""
  set earliest_gap ""
  foreach flop $flops {
    set gap [expr {$macro_clock - [get_property [get_pins $flop/CLK] arrival_max_rise]}]
    if {$latest_gap eq "" || $gap > $latest_gap} {
      set latest_gap $gap
    }
    if {$earliest_gap eq "" || $gap < $earliest_gap} {
      set earliest_gap $gap
    }
  }
  if {[llength $flops] == 0} {
    lappend rows [format "%-4s %-12s skew, no capture flops found" FAIL $name]
    incr failures
  } elseif {!$propagated} {
    lappend rows [format "%-4s %-12s skew not measured with ideal clocks, %d capture flops" -- $name [llength $flops]]
  } else {
    set verdict [expr {$latest_gap > $skew_budget ? "OVER" : "ok"}]
    lappend rows [format "%-4s %-12s skew %6.3f to %6.3f ns, A_CLK at %.3f ns, %d capture flops" \
      $verdict $name $earliest_gap $latest_gap $macro_clock [llength $flops]]
  }
}
close $table

puts $text ""
puts $text "worst per macro and direction, and clock skew"
foreach row $rows {
  puts $text $row
}
close $text
puts [read [open $out/sram_paths.txt]]

if {$failures > 0} {
  puts "sram_paths: $failures below $required ns"
  exit 1
}
puts "sram_paths: every SRAM path at or above $required ns"
