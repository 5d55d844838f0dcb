# test mode, so reset follows the pin
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its paths to the scan flops, the clock gates'
# test enables and the partitions are timed against the 40 ns shift clocks.
# No other mode times them, because the others hold it at 0.
