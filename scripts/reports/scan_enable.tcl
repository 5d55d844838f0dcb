# usage: the flow's run target with RUN_SCRIPT set to this file, CORNERS
# (one corner), ODB, SPEF (that corner's parasitics, or empty for the
# placement estimate) and REPORT (a file). MODE_SDC replaces the shift mode's
# constraints, CLOCKS=ideal times a database without a clock tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {![file isfile $::env(ODB)]} {
  error "missing database $::env(ODB)"
}
read_db $::env(ODB)

# parasitics, read again after the SDC as sign-off reads them
proc read_parasitics {} {
  if {[env_var_exists_and_non_empty SPEF]} {
    if {![file isfile $::env(SPEF)]} {
      error "missing parasitics $::env(SPEF)"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    return $::env(SPEF)
  }

  # the top's own layer_rc.tcl needs both corners in the session
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate"
}
set parasitics [read_parasitics]

# shift mode, with sign-off's checks
set mode_sdc [file dirname $::env(DCB_SDC)]/modes/shift.sdc
if {[env_var_exists_and_non_empty MODE_SDC]} {
  set mode_sdc $::env(MODE_SDC)
}
set ::env(SIGNOFF_MODE) shift
set propagated [expr {![env_var_equals CLOCKS ideal]}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $mode_sdc
read_sdc $::env(DCB_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# loads of the network, through its buffers and inverters
set loads {}
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set nets [list [get_nets [$port_net getName]]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    } else {
      lappend loads $pin
    }
  }
}

proc load_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  if {$name eq "SCE" && [llength [get_pins -quiet [get_full_name $cell]/GCLK]] > 0} {
    return gate
  }
  if {$name eq "SCE" && [llength [get_pins -quiet [get_full_name $cell]/SCD]] > 0} {
    return flop
  }
  if {$name eq "scan_en" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return partition
  }
  return other
}

# worst over the path groups
proc worst_path {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set worst [list $slack [get_full_name [get_property $end endpoint]] $start]
    }
  }
  return $worst
}

# latest and earliest arrival for each kind of load
set kinds {flop "scan flop SE" gate "clock gate test enable" partition "partition scan_en" other "other"}
foreach {kind label} $kinds {
  dict set count $kind 0
  dict set held $kind 0
  dict set latest $kind {}
  dict set earliest $kind {}
}
# The arrival properties read -inf until the timing has been updated.
sta::worst_slack_cmd max
set unreached {}
foreach pin $loads {
  set kind [load_kind $pin]
  dict incr count $kind
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr held $kind
    continue
  }
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {!($late > -1e30 && $late < 1e30 && $early > -1e30 && $early < 1e30)} {
    lappend unreached [get_full_name $pin]
    continue
  }
  if {[dict get $latest $kind] eq {} || $late > [lindex [dict get $latest $kind] 0]} {
    dict set latest $kind [list $late [get_full_name $pin]]
  }
  if {[dict get $earliest $kind] eq {} || $early < [lindex [dict get $earliest $kind] 0]} {
    dict set earliest $kind [list $early [get_full_name $pin]]
  }
}

set failures {}
if {[llength $unreached]} {
  lappend failures "no arrival at [llength $unreached] loads, [lindex $unreached 0] among them"
}
set setup [worst_path max -from [get_ports scan_en]]
set hold [worst_path min -from [get_ports scan_en]]
if {$setup eq {}} {
  lappend failures "no setup path from scan_en"
}
if {$hold eq {}} {
  lappend failures "no hold path from scan_en"
}
foreach kind {flop gate} {
  if {[dict get $count $kind] == 0} {
    lappend failures "no [dict get $kinds $kind] pin on the scan_en network"
  } elseif {[dict get $held $kind] > 0} {
    lappend failures "[dict get $held $kind] [dict get $kinds $kind] pins held constant"
  }
}

# every partition's scan_en pin must be timed through its view
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend blocks [$inst getName]
  }
}
if {[llength $blocks] != [dict get $count partition]} {
  lappend failures "[llength $blocks] blocks have a scan_en pin, [dict get $count partition] are on the network"
}
set partition_rows {}
foreach block $blocks {
  set pin [get_pins $block/scan_en]
  set row [format "%-24s" $block/scan_en]
  foreach side {max min} check {setup hold} {
    set path [worst_path $side -to $pin]
    if {$path eq {}} {
      lappend failures "$block/scan_en has no $check check in the partition's view"
      append row [format " %10s" none]
    } else {
      append row [format " %10.3f" [lindex $path 0]]
    }
  }
  lappend partition_rows $row
}
foreach {side path} [list setup $setup hold $hold] {
  if {$path ne {} && [lindex $path 0] < 0} {
    lappend failures "$side slack [format %.3f [lindex $path 0]] ns from scan_en"
  }
}

# report
set file [open $::env(REPORT) w]
puts $file "scan_en network of [[ord::get_db_block] getName], shift mode, corner $corner"
puts $file "database $::env(ODB)"
puts $file "parasitics: $parasitics, clocks [expr {$propagated ? "propagated" : "ideal"}], constraints $mode_sdc and $::env(DCB_SDC)"
puts $file ""
set pin_arrival {}
if {$setup ne {}} {
  set pin_arrival [lindex $setup 2]
  puts $file [format "arrival at the scan_en pin %.3f ns (late)" $pin_arrival]
}
puts $file [format "%-24s %6s %5s %9s %9s %9s  %s" load pins held latest "from pin" earliest "latest pin"]
foreach {kind label} $kinds {
  if {[dict get $latest $kind] eq {}} {
    puts $file [format "%-24s %6d %5d" $label [dict get $count $kind] [dict get $held $kind]]
    continue
  }
  lassign [dict get $latest $kind] late late_pin
  lassign [dict get $earliest $kind] early
  set delay ""
  if {$pin_arrival ne {}} {
    set delay [format %.3f [expr {$late - $pin_arrival}]]
  }
  puts $file [format "%-24s %6d %5d %9.3f %9s %9.3f  %s" $label [dict get $count $kind] [dict get $held $kind] \
    $late $delay $early $late_pin]
}
puts $file ""
foreach {side path} [list setup $setup hold $hold] {
  if {$path eq {}} {
    puts $file "worst $side slack from scan_en: no path"
  } else {
    puts $file [format "worst %s slack from scan_en %8.3f ns at %s" $side [lindex $path 0] [lindex $path 1]]
  }
}
if {[llength $partition_rows] > 0} {
  puts $file ""
  puts $file [format "%-24s %10s %10s" "partition pin" "setup (ns)" "hold (ns)"]
  foreach row $partition_rows {
    puts $file $row
  }
}
puts $file ""
foreach failure $failures {
  puts $file "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $file "scan_enable: [llength $loads] loads timed from scan_en"
}
close $file
puts [exec cat $::env(REPORT)]
if {[llength $failures] > 0} {
  exit 1
}
