source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period 8.680
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads at the partition edge
# The timing views are written without drivers (mode view), because the
# timing model would count the clock driver's delay into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# Port budgets are the top's side of each path, derived per interface from
# the placed top (Partition budgets in the specification). One set serves
# all four instances, so the farthest instance sets each maximum.
set outside [at_mean_arrival core_clk]

# The minimum delays are negative because a top register may be clocked up
# to 0.25 ns before the partition's registers, and 5% derate on the unshared
# clock paths adds to that. The partition pads its own short port paths so
# that the top needs no hold cells on its side.
set input_min -0.25
set output_min -0.30

# west edge, branch samples from the input strip
set sample_inputs [get_ports {in0_* in1_*}]
set_input_delay {*}$outside -max 2.0 $sample_inputs
set_input_delay {*}$outside -min $input_min $sample_inputs

# west edge, slot strobe
# in_slot carries the first valid of any branch, so it comes from the whole
# input strip and not only from the registers beside this partition.
set_input_delay {*}$outside -max 3.5 [get_ports in_slot]
set_input_delay {*}$outside -min $input_min [get_ports in_slot]

# east edge, reference stream and loop control from the east column
set reference_inputs [get_ports ref_*]
set_input_delay {*}$outside -max 3.0 $reference_inputs
set_input_delay {*}$outside -min $input_min $reference_inputs

# east edge, register and BIST buses from the north strip
set bus_inputs [get_ports {reg_sel reg_addr* reg_wdata* reg_wr reg_rd bist_active bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_cmp bist_clear}]
set_input_delay {*}$outside -max 3.5 $bus_inputs
set_input_delay {*}$outside -min $input_min $bus_inputs

# east edge, reset from the stage beside the pin
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# east edge, test controls and scan chains from the south pins
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 3.5 $test_inputs
set_input_delay {*}$outside -min $input_min $test_inputs
set_input_delay {*}$outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]

# east edge, aligned samples to the weighting beside the partition
set aligned_outputs [get_ports {aln_* aln0_* aln1_*}]
set_output_delay {*}$outside -max 4.0 $aligned_outputs
set_output_delay {*}$outside -min $output_min $aligned_outputs

# east edge, reports to the ranking in the east column
set_output_delay {*}$outside -max 5.5 [get_ports rep_*]
set_output_delay {*}$outside -min $output_min [get_ports rep_*]

# east edge, read data and fail bits to the north strip
set bus_outputs [get_ports {reg_rdata* bist_fail*}]
set_output_delay {*}$outside -max 5.0 $bus_outputs
set_output_delay {*}$outside -min $output_min $bus_outputs

# east edge, scan chains to the south pins
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# test controls in the flow
if {$mode eq "flow"} {
  # The flow repairs with scan_en free, so that shift paths and the scan_en
  # network get hold repair. scan_en changes only at the 40 ns shift period
  # or with the clocks stopped. Sign-off's shift mode leaves it free and times
  # its setup and hold at that period without this exception, and the other
  # modes hold it at 0. Setup at the functional period would only grow buffer
  # trees on paths that never run at that speed.
  set_false_path -setup -from [get_ports scan_en]

  # test_mode only selects the reset bypass, which shift and capture time
  # with the resets held inactive, so the flow holds it at its functional
  # value, as the func and bist modes do.
  set_case_analysis 0 [get_ports test_mode]
}
