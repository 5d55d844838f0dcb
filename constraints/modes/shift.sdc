# test mode, so reset follows the pin and clock gates open on scan_en
set_case_analysis 1 [get_ports test_mode]

# every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
