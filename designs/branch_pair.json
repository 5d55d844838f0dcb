{
  "top": "branch_pair",
  "files": [
    "rtl/dcb_pkg.sv",
    "rtl/dcb_tables_pkg.sv",
    "rtl/dcb_clock_gate.sv",
    "rtl/dcb_sram_512x32.sv",
    "rtl/dcb_sram_256x48.sv",
    "rtl/bp_bist.sv",
    "rtl/bp_cordic.sv",
    "rtl/bp_correlator.sv",
    "rtl/bp_delay_line.sv",
    "rtl/bp_input.sv",
    "rtl/bp_interpolator.sv",
    "rtl/bp_peak.sv",
    "rtl/bp_phase_corr.sv",
    "rtl/bp_registers.sv",
    "rtl/bp_rotator.sv",
    "rtl/bp_slot_control.sv",
    "rtl/bp_track.sv",
    "rtl/branch_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcb_tb",
    "files": [
      "rtl/dcb_adder_tree.sv",
      "rtl/dcb_axi_slave.sv",
      "rtl/dcb_bist_ctrl.sv",
      "rtl/dcb_divider.sv",
      "rtl/dcb_input_strip.sv",
      "rtl/dcb_normalizer.sv",
      "rtl/dcb_output_stage.sv",
      "rtl/dcb_pair_ref.sv",
      "rtl/dcb_pair_reset.sv",
      "rtl/dcb_pair_slot.sv",
      "rtl/dcb_pair_weight.sv",
      "rtl/dcb_rank.sv",
      "rtl/dcb_ref_select.sv",
      "rtl/dcb_reg_bridge.sv",
      "rtl/dcb_regfile.sv",
      "rtl/dcb_reset_sync.sv",
      "rtl/dcb_slot_counter.sv",
      "rtl/dcb_update.sv",
      "rtl/dcb_valid_check.sv",
      "rtl/dcb.sv",
      "model/dcb_model_pkg.sv",
      "tb/dcb_macro_pkg.sv",
      "tb/dcb_tb_pkg.sv",
      "tb/dcb_tb.sv"
    ],
    "instance": "dut.u_pair0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist_stuck",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=carrier_phase",
      "+test=rank_swap",
      "+test=window_edge,ofdm_edge,ofdm_restart",
      "+test=valid_slip",
      "+test=delay_limits",
      "+test=bist_traffic",
      "+test=late_early",
      "+test=ref_loss"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/branch_pair/config.mk",
    "sdc": [
      "constraints/branch_pair.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}