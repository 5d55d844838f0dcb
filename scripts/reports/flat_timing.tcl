# usage: sta -no_splash -exit scripts/reports/flat_timing.tcl
# with MODE, CORNER, TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF
# and OUT (a folder). CLOCKS=ideal times a database without a clock tree.
foreach name {MODE CORNER TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![file isfile $::env($name)]} {
    error "missing input $name: $::env($name)"
  }
}
file mkdir $out

# libraries of the corner
# The standard cells' view is the one that the flow and sign-off read, the
# flow platform's (revision 0.1.3). The kit's own sg13g2_stdcell views are a
# later revision (0.1.4), about 5% slower on the top's long paths; with
# STDCELL_VIEWS=kit they are read instead (target flat-timing-kit). The
# macros' views are the kit's, as in the flow; their fast view is
# characterized at -55 C, so it is found by process and voltage alone.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set process_voltage [join [lrange [split $corner _] 0 1] _]
set views flow
if {[info exists ::env(STDCELL_VIEWS)] && $::env(STDCELL_VIEWS) ne ""} {
  set views $::env(STDCELL_VIEWS)
}
switch -- $views {
  flow { set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit { set stdcell_dir $kit/sg13g2_stdcell/lib }
  default { error "STDCELL_VIEWS is flow or kit, not $views" }
}
set libraries [list $stdcell_dir/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  set views [glob -nocomplain $kit/sg13g2_sram/lib/${macro}_${process_voltage}_*.lib]
  if {[llength $views] != 1} {
    error "no single $process_voltage view of $macro: $views"
  }
  lappend libraries [lindex $views 0]
}
foreach library $libraries {
  if {![file isfile $library]} {
    error "missing library $library"
  }
  read_liberty $library
}

# both levels as logic
# The partition's netlist is read last, so that its module replaces any stub
# of it in the top's netlist.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design dcb
set partitions [lsort [lmap cell [get_cells -filter "ref_name == branch_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] branch_pair instances, not 4"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical] || [llength [get_cells -quiet $partition/*]] == 0} {
    error "$partition is a black box, not the partition netlist"
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes] > 0} {
  error "[llength $black_boxes] cells have no Liberty view, first [lindex $black_boxes 0]"
}

# parasitics, each level's own
# The extractor's SPEF declares '|' as its divider and keeps the '/' of flat
# names. Read with -path into a partition instance, those names were not
# found (156,644 drivers unannotated), so such a SPEF is read from a copy
# with '/' as the divider and the names' '/' escaped.
set spef_divider [file join [file dirname [file normalize [info script]]] spef_divider.py]
set spef_copies {}
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    if {![dict exists $::spef_copies $file]} {
      set copy $::env(OUT)/divider_[dict size $::spef_copies].spef
      exec python3 $::spef_divider $file $copy
      dict set ::spef_copies $file $copy
    }
    set file [dict get $::spef_copies $file]
  }
  read_spef {*}$args $file
}
read_parasitics $::env(TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(PARTITION_SPEF) -path $partition
}

# every driver with a load must be annotated
# An input port or a clock tree's dummy load that drives nothing has no wire
# to extract and is left out. The loads that the report lists under a
# partially annotated driver are indented once more and are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set section [expr {$partially eq "" ? "full" : "partial"}]
    continue
  }
  if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ni {"" NULL}} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$pin ne $driver} {
        lappend loads $pin
      }
    }
  }
  if {[llength $driver] == 1 && [llength $loads] == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
set file [open $out/annotation.txt w]
puts $file $annotation
puts $file "unloaded drivers left out: [llength $unloaded]"
puts $file "unannotated drivers with loads: [llength $unannotated]"
close $file
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] drivers with loads are not annotated, first [lindex $unannotated 0] (see $out/annotation.txt)"
}

# constraints of the mode
# The top's port budgets count from the mean clock arrival at its own
# registers, as in the top's sign-off, where each partition is one block.
# The partitions' registers are therefore kept out of that mean.
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
  set propagated 0
} else {
  set propagated 1
  set ::clock_tree_built 1
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set own {}
  foreach pin $found {
    set name [get_full_name $pin]
    if {[lsearch -exact $::partitions [lindex [split $name /] 0]] < 0} {
      lappend own $pin
    }
  }
  return $own
}
read_sdc constraints/modes/$mode.sdc
read_sdc constraints/dcb.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# summary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
proc failing {side} {
  set endpoints {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      dict set endpoints [get_full_name [$end pin]] 1
    }
  }
  return [dict size $endpoints]
}
set setup_failing [failing max]
set hold_failing [failing min]

# paths across the partition boundary
set boundary_inputs {}
set boundary_outputs {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_inputs $pin
    } else {
      lappend boundary_outputs $pin
    }
  }
}
# the least slack over every path group (each group's worst path comes back
# first in its own group, and the recovery group may come first of all)
proc worst {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set least ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}
set into_setup [worst max $boundary_inputs]
set into_hold [worst min $boundary_inputs]
set out_setup [worst max $boundary_outputs]
set out_hold [worst min $boundary_outputs]

proc ns {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.3f $value]
}
set file [open $out/summary.csv w]
puts $file [join [list $mode $corner [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] \
  [expr {$setup_failing + $hold_failing}] [ns $into_setup] [ns $into_hold] [ns $out_setup] [ns $out_hold]] ,]
close $file

# worst paths
set fields {-fields {slew cap fanout input_pins} -digits 3}
sta::redirect_file_begin $out/paths.txt
puts "flat timing, mode $mode, corner $corner, clocks [expr {$propagated ? "propagated" : "ideal"}]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port delays of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
report_checks -path_delay max -group_path_count 20 -format end -sort_by_slack
report_checks -path_delay max -group_path_count 3 {*}$fields
report_checks -path_delay min -group_path_count 20 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 3 {*}$fields
sta::redirect_file_end

sta::redirect_file_begin $out/boundary.txt
puts "paths into the partitions, mode $mode, corner $corner"
report_checks -path_delay max -through $boundary_inputs -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay max -through $boundary_inputs -group_path_count 2 {*}$fields
report_checks -path_delay min -through $boundary_inputs -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay min -through $boundary_inputs -group_path_count 2 {*}$fields
puts "paths out of the partitions, mode $mode, corner $corner"
report_checks -path_delay max -through $boundary_outputs -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay max -through $boundary_outputs -group_path_count 2 {*}$fields
report_checks -path_delay min -through $boundary_outputs -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay min -through $boundary_outputs -group_path_count 2 {*}$fields
sta::redirect_file_end

puts "flat timing $mode $corner: setup [ns $setup_wns] ns, tns [ns $setup_tns] ns, hold [ns $hold_wns] ns, failing [expr {$setup_failing + $hold_failing}]"
