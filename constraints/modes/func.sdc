# functional operation, so reset comes through the synchronizers
set_case_analysis 0 [get_ports test_mode]

# scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
