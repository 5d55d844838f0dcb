source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core and AXI clocks
# both come from one source with rising edges aligned, so paths between them
# are timed like any other and take no exception.
set core_period 8.680
set axi_period 17.360
if {$mode eq "shift"} {
  set core_period 40.0
  set axi_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The timing views are written without drivers (mode view), because the
# timing model would count the clock driver's delay into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_aclk}]
}
set_load 0.010 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# west edge, branch inputs from the down-converters
set branch_inputs [get_ports br*]
set_input_delay {*}$core_outside -max 3.5 $branch_inputs
set_input_delay {*}$core_outside -min 0.0 $branch_inputs

# east edge, combined stream to the FFT
set stream_outputs [get_ports out_*]
set_output_delay {*}$core_outside -max 3.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# north edge, AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 9.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# south edge, tester pins
# the tester is held to the same 3.5 ns and 3.9 ns as the data edges.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 3.5 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# reset pins
if {$mode in {func bist view}} {
  # The reset pins are asynchronous and reach only their synchronizers, which
  # sit beside the pins: rst_n the first stage's input, and axi_aresetn the
  # clears of the two flops that hold the AXI port low. Bound the wires to
  # them and drop hold.
  set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
  set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
} else {
  # Scan shift and capture run with both resets held inactive: a reset in a
  # shift cycle would clear the chains, and reset faults are tested by slow
  # patterns of their own. The flow repairs with the same static resets,
  # since the functional bound to the synchronizer is set above.
  set_case_analysis 1 [get_ports {rst_n axi_aresetn}]
}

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
