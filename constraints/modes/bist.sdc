# memory test runs with the functional reset path
set_case_analysis 0 [get_ports test_mode]

# scan multiplexers pass functional data during the march
set_case_analysis 0 [get_ports scan_en]
