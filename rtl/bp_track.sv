module bp_track
  import dcb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       lane_load,
  input  logic [1:0] lane_phase,

  input  logic        slot_run,
  input  logic        slot_restart,
  input  logic [10:0] slot_fill,
  input  logic        slot_reload_zero,
  input  logic        slot_boundary,
  input  logic [9:0]  slot_delay,
  input  logic        slot_next_jump,
  input  logic [9:0]  slot_next_delay,
  input  logic        slot_theta_apply,

  input  logic [4:1]  calc_step,
  input  logic        calc_use_done,
  input  logic [10:0] ref_peak,
  input  logic        ref_upd,
  input  logic        ref_lock,
  input  logic [10:0] done_peak,
  input  logic [15:0] done_angle,
  input  logic        done_valid,
  input  logic [10:0] ready_peak,
  input  logic [15:0] ready_angle,
  input  logic        ready_valid,
  input  logic [2:0]  kt,
  input  logic [2:0]  kp,
  input  logic        theta_done,
  input  logic [15:0] theta_angle,

  output logic [9:0]  s1_delay,
  output logic [11:0] s1_delta,
  output logic        s1_run,
  output logic        s1_y0_ok,
  output logic        s1_read_one,
  output logic        s1_read_two,
  output logic        s1_zero,
  output logic        s2_run,
  output logic        s2_restart,
  output logic        s2_h_ok,
  output logic [4:0]  s2_mu,
  output logic        s2_read_one,
  output logic        s2_read_two,
  output logic        s3_zero,
  output logic [9:0]  rom_index,
  output logic [15:0] theta,
  output logic [16:0] increment
);

  localparam int TAIL = TAPS - TAPS_HALF;

  logic signed [11:0] d_target;
  logic signed [19:0] d_acc;
  logic signed [6:0]  d_step;
  logic signed [11:0] d_next;
  logic        [9:0]  delay_next;
  logic               step_up;
  logic               step_down;
  logic               s1_next_jump;
  logic        [9:0]  s1_next_delay;
  logic               s1_step_up;
  logic               s1_step_down;
  logic        [25:0] phase_acc;
  logic               s1_restart;
  logic               s1_h_ok;
  logic               s2_zero;

  // d steps towards d_target, computed one slot ahead
  logic signed [12:0] target_gap;
  logic signed [11:0] d_stepped;
  logic signed [6:0]  whole_next;
  logic signed [6:0]  whole_now;

  assign target_gap = 13'(d_target) - 13'($signed(s1_delta));
  assign d_stepped = s1_delta + 12'(d_step);
  assign whole_next = d_next[11:5];
  assign whole_now = s1_delta[11:5];

  logic step_clk;
  logic next_clk;
  logic delay_clk;
  dcb_clock_gate u_gate_step (.clk(clk), .enable(lane_phase == 2'd1), .test_enable(scan_en), .gated_clk(step_clk));
  dcb_clock_gate u_gate_next (.clk(clk), .enable(lane_phase == 2'd2), .test_enable(scan_en), .gated_clk(next_clk));
  dcb_clock_gate u_gate_delay (.clk(clk), .enable(lane_phase == 2'd3), .test_enable(scan_en), .gated_clk(delay_clk));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_step <= '0;
    end else if (target_gap > 13'sd32) begin
      d_step <= 7'sd32;
    end else if (target_gap < -13'sd32) begin
      d_step <= -7'sd32;
    end else begin
      d_step <= 7'(target_gap);
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_next <= '0;
    end else begin
      d_next <= s1_next_jump ? d_target : d_stepped;
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_next <= '0;
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else begin
      delay_next <= s1_next_delay + 10'(whole_next);
      step_up <= !s1_next_jump && (whole_next == whole_now + 7'sd1);
      step_down <= !s1_next_jump && (whole_next == whole_now - 7'sd1);
    end
  end

  // boundary update of d_target and the increment
  logic        [10:0] window_peak;
  logic        [15:0] window_angle;
  logic               window_valid;
  logic signed [11:0] peak_gap;
  logic signed [11:0] peak_fold;
  logic signed [6:0]  peak_error;
  logic signed [20:0] acc_move;
  logic signed [20:0] acc_pull;
  logic signed [19:0] acc_next;
  logic signed [19:0] acc_round;
  logic               update;
  logic        [16:0] increment_new;
  logic        [2:0]  timing_gain;
  logic        [2:0]  phase_gain;

  assign window_peak = calc_use_done ? done_peak : ready_peak;
  assign window_angle = calc_use_done ? done_angle : ready_angle;
  assign window_valid = calc_use_done ? done_valid : ready_valid;

  always_comb begin
    if (peak_gap >= 12'sd576) begin
      peak_fold = peak_gap - 12'sd1152;
    end else if (peak_gap < -12'sd576) begin
      peak_fold = peak_gap + 12'sd1152;
    end else begin
      peak_fold = peak_gap;
    end
  end

  assign acc_pull = 21'(peak_error) * 21'sd8192 - 21'(d_acc);
  assign acc_next = d_acc + 20'(acc_move);
  assign acc_round = acc_next + 20'sd128;

  logic calc1_clk;
  logic calc2_clk;
  logic calc3_clk;
  dcb_clock_gate u_gate_calc1 (.clk(clk), .enable(calc_step[1]), .test_enable(scan_en), .gated_clk(calc1_clk));
  dcb_clock_gate u_gate_calc2 (.clk(clk), .enable(calc_step[2]), .test_enable(scan_en), .gated_clk(calc2_clk));
  dcb_clock_gate u_gate_calc3 (.clk(clk), .enable(calc_step[3]), .test_enable(scan_en), .gated_clk(calc3_clk));

  always_ff @(posedge calc1_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_gap <= '0;
      update <= 1'b0;
      increment_new <= '0;
      timing_gain <= '0;
      phase_gain <= '0;
    end else begin
      peak_gap <= 12'(ref_peak) - 12'(window_peak);
      update <= ref_upd && ref_lock && window_valid;
      increment_new <= -17'($signed(window_angle));
      timing_gain <= kt;
      phase_gain <= kp;
    end
  end

  always_ff @(posedge calc2_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_error <= '0;
    end else if (peak_fold > 12'sd32) begin
      peak_error <= 7'sd32;
    end else if (peak_fold < -12'sd32) begin
      peak_error <= -7'sd32;
    end else begin
      peak_error <= 7'(peak_fold);
    end
  end

  always_ff @(posedge calc3_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_move <= '0;
    end else begin
      acc_move <= acc_pull >>> timing_gain;
    end
  end

  // loop filter in 1/8192 sample, updated after d of the slot before the boundary is computed
  logic target_clk;
  dcb_clock_gate u_gate_target (.clk(clk), .enable(calc_step[4] || (lane_load && slot_restart)), .test_enable(scan_en), .gated_clk(target_clk));

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_acc <= '0;
      d_target <= '0;
    end else if (lane_load && slot_restart) begin
      d_acc <= '0;
      d_target <= '0;
    end else if (update) begin
      d_acc <= acc_next;
      d_target <= acc_round[19:8];
    end
  end

  // phase offset from the reference correlation
  logic               theta_pending;
  logic        [15:0] theta_new;
  logic               pending_clk;
  logic signed [15:0] theta_shift;

  assign theta_shift = $signed(theta_angle) >>> phase_gain;

  dcb_clock_gate u_gate_pending (.clk(clk), .enable(theta_done || lane_load), .test_enable(scan_en), .gated_clk(pending_clk));

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_pending <= 1'b0;
      theta_new <= '0;
    end else if (theta_done) begin
      theta_pending <= 1'b1;
      theta_new <= theta - theta_shift;
    end else if (slot_restart || slot_theta_apply) begin
      theta_pending <= 1'b0;
    end
  end

  // per-slot lane state
  logic        slot_clk;
  logic [10:0] oldest_reach;
  logic [15:0] rotation;

  assign oldest_reach = 11'(delay_next) + 11'(TAIL);
  assign rotation = phase_acc[25:10] + theta;

  dcb_clock_gate u_gate_slot (.clk(clk), .enable(lane_load), .test_enable(scan_en), .gated_clk(slot_clk));

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_delay <= '0;
      s1_delta <= '0;
      s1_next_jump <= 1'b0;
      s1_next_delay <= '0;
      s1_step_up <= 1'b0;
      s1_step_down <= 1'b0;
      s1_run <= 1'b0;
      s1_y0_ok <= 1'b0;
      s1_zero <= 1'b1;
      s2_run <= 1'b0;
      s2_restart <= 1'b0;
      s2_h_ok <= 1'b0;
      s2_mu <= '0;
      s2_read_one <= 1'b0;
      s2_read_two <= 1'b0;
      s3_zero <= 1'b1;
      s2_zero <= 1'b1;
      s1_restart <= 1'b0;
      s1_h_ok <= 1'b0;
      phase_acc <= '0;
      increment <= '0;
      theta <= '0;
      rom_index <= '0;
    end else begin
      s1_delay <= slot_restart ? slot_delay : delay_next;
      s1_delta <= slot_restart ? 12'sd0 : d_next;
      s1_next_jump <= slot_next_jump;
      s1_next_delay <= slot_next_delay;
      s1_step_up <= !slot_restart && step_up;
      s1_step_down <= !slot_restart && step_down;
      s1_run <= slot_run;
      s1_restart <= slot_restart;
      s1_y0_ok <= slot_fill[10];
      s1_h_ok <= (slot_fill[10:7] != 4'd0);
      s1_zero <= !slot_run || slot_reload_zero || (slot_fill < oldest_reach);

      s2_run <= s1_run;
      s2_restart <= s1_restart;
      s2_h_ok <= s1_h_ok;
      s2_mu <= s1_delta[4:0];
      s2_read_one <= s1_read_one;
      s2_read_two <= s1_read_two;
      s2_zero <= s1_zero;
      s3_zero <= s2_zero;

      rom_index <= rotation[15:6];
      if (slot_restart) begin
        phase_acc <= '0;
        increment <= '0;
        theta <= '0;
      end else begin
        phase_acc <= phase_acc + 26'($signed(increment));
        if (slot_boundary && update) begin
          increment <= increment_new;
        end
        if (slot_theta_apply && theta_pending) begin
          theta <= theta_new;
        end
      end
    end
  end

  assign s1_read_one = s1_run && !s1_step_up;
  assign s1_read_two = s1_run && s1_step_down;

endmodule
