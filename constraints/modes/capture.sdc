# test mode, so reset follows the pin
set_case_analysis 1 [get_ports test_mode]

# capture pulse loads functional data at the functional period
set_case_analysis 0 [get_ports scan_en]
