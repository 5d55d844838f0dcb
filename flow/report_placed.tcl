source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# size
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
puts "cells $cells, scan flops $flops"
report_design_area

# whole design
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout capacitance slew}

# read and write paths of the SRAMs
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] > 0} {
  set read_data [get_pins -of_objects $macros -filter "direction == output"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]
  puts "macro to flop"
  report_checks -path_delay max -through $read_data -group_path_count 5 -format end
  report_checks -path_delay max -through $read_data
  puts "flop to macro"
  report_checks -path_delay max -to $macro_inputs -group_path_count 5 -format end
  report_checks -path_delay min -to $macro_inputs -group_path_count 5 -format end
}
