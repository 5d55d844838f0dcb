module bp_slot_control
  import dcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic       in_slot,
  input  logic       bist_active,
  input  logic       ref_sym,
  input  logic [9:0] ref_delay,

  output logic [1:0] cycle_phase,
  output logic [1:0] phase_next,

  output logic [9:0]  slot_w,
  output logic [9:0]  slot_w_next,
  output logic [10:0] slot_pos,
  output logic [10:0] slot_fill,
  output logic        slot_run,
  output logic        slot_restart,
  output logic        slot_boundary,
  output logic        slot_reload_zero,
  output logic [9:0]  slot_delay,
  output logic        slot_next_jump,
  output logic [9:0]  slot_next_delay,
  output logic        slot_theta_apply,
  output logic        slot_win_valid,
  output logic        running,

  output logic [4:1] calc_step,
  output logic       calc_use_done,
  output logic       rep_load,
  output logic       rep_stb,
  output logic       ready_load,
  output logic       aln_valid
);

  localparam logic [10:0] POS_LAST = 11'(SYMBOL_LEN - 1);
  localparam logic [10:0] FILL_MAX = 11'h7ff;
  localparam logic [2:0]  RELOAD_DONE = 3'(TAPS);

  logic started;

  // phase counter, zero in the in_slot cycle
  // its next value also loads the local copies in the other units
  // The counter waits at zero for the first in_slot after reset. Counting
  // from the reset release instead would let units that schedule by phase
  // enter slot 0 part-way, as the delay line's write address load does.
  // No lane phase is 0 while it waits, so the lanes load nothing before slot 0.
  assign phase_next = in_slot ? 2'd1 : started ? cycle_phase + 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_phase <= 2'd0;
    end else begin
      cycle_phase <= phase_next;
    end
  end

  // restart and functional hold
  logic [10:0] pos_next;
  logic        restart_due;
  logic        restart_now;
  logic        run_next;
  logic        slot_run_next;
  logic [10:0] fill_next;

  // registers on the slot clock load only in in_slot cycles, so they take the restart without in_slot
  assign slot_w_next = slot_w + 10'd1;
  assign pos_next = (slot_pos == POS_LAST) ? 11'd0 : slot_pos + 11'd1;
  assign restart_due = !running && !bist_active && (pos_next == 11'd0);
  assign restart_now = in_slot && restart_due;
  assign run_next = restart_now || (running && !bist_active);
  assign slot_run_next = restart_due || (running && !bist_active);
  assign fill_next = restart_due ? 11'd0 : (slot_fill == FILL_MAX) ? FILL_MAX : slot_fill + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= run_next;
    end
  end

  // boundary lookahead from ref_sym, two slots ahead
  logic       boundary_in_two;
  logic       boundary_in_one;
  logic [2:0] reload_count;
  logic [4:0] theta_count;
  logic       reload_now;
  logic [2:0] seen_slots;
  logic       wrapped;

  assign reload_now = restart_due || slot_next_jump;

  logic slot_clk;
  dcb_clock_gate u_gate_slot (.clk(clk), .enable(in_slot), .test_enable(scan_en), .gated_clk(slot_clk));

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      seen_slots <= 3'd0;
      wrapped <= 1'b0;
      slot_w <= 10'h3ff;
      slot_pos <= POS_LAST;
      slot_fill <= 11'd0;
      slot_run <= 1'b0;
      slot_restart <= 1'b0;
      slot_win_valid <= 1'b0;
      boundary_in_two <= 1'b0;
      boundary_in_one <= 1'b0;
      slot_boundary <= 1'b0;
      slot_next_jump <= 1'b0;
      slot_next_delay <= 10'(DELAY_RESET);
      slot_delay <= 10'(DELAY_RESET);
      reload_count <= RELOAD_DONE;
      theta_count <= 5'h1f;
      calc_use_done <= 1'b0;
    end else begin
      started <= 1'b1;
      if (seen_slots != 3'd4) begin
        seen_slots <= seen_slots + 3'd1;
      end
      if (started && slot_pos == POS_LAST) begin
        wrapped <= 1'b1;
      end
      slot_w <= slot_w_next;
      slot_pos <= pos_next;
      slot_fill <= fill_next;
      slot_run <= slot_run_next;
      slot_restart <= restart_due;

      // a window that becomes ready in the last two slots before the boundary is still in the done set
      calc_use_done <= (pos_next == 11'(READY_SLOTS - 3)) || (pos_next == 11'(READY_SLOTS - 2));

      // a window is exact when it starts a full symbol after the restart and sees no hold
      if (pos_next == 11'd0) begin
        slot_win_valid <= slot_run_next && !restart_due && (fill_next >= 11'(SYMBOL_LEN));
      end else begin
        slot_win_valid <= slot_win_valid && slot_run_next;
      end

      boundary_in_two <= ref_sym;
      boundary_in_one <= boundary_in_two;
      slot_boundary <= boundary_in_one;
      slot_next_jump <= boundary_in_two && (ref_delay != slot_next_delay);
      slot_next_delay <= boundary_in_two ? ref_delay : slot_next_delay;
      slot_delay <= slot_next_delay;

      if (reload_now) begin
        reload_count <= 3'd0;
      end else if (reload_count != RELOAD_DONE) begin
        reload_count <= reload_count + 3'd1;
      end

      if (restart_due) begin
        theta_count <= 5'h1f;
      end else if (boundary_in_one) begin
        theta_count <= 5'd0;
      end else if (theta_count < 5'(THETA_SLOTS)) begin
        theta_count <= theta_count + 5'd1;
      end else begin
        theta_count <= 5'h1f;
      end
    end
  end

  assign slot_reload_zero = (reload_count != RELOAD_DONE);
  assign slot_theta_apply = (theta_count == 5'(THETA_SLOTS));

  // boundary arithmetic steps after ref_sym
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_step <= '0;
    end else begin
      calc_step <= {calc_step[3:1], in_slot && ref_sym};
    end
  end


  // report, ready and output strobes
  assign rep_load = (cycle_phase == 2'd3) && wrapped && (slot_pos == 11'(REPORT_SLOTS - 2));
  assign ready_load = in_slot && wrapped && (pos_next == 11'(READY_SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_stb <= 1'b0;
      aln_valid <= 1'b0;
    end else begin
      rep_stb <= rep_load;
      aln_valid <= (cycle_phase == 2'd2) && (seen_slots == 3'd4);
    end
  end

endmodule
