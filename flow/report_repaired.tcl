# setup repair on a copy of the placed database, to judge timing at placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_tns -max

# the flow repairs setup only after the clock tree; this trial is not saved
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100

puts "after repair"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
