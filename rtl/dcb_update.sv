module dcb_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_start,
  input  logic [1:0]         phase_next,
  input  logic [10:0]        position,
  input  logic [9:0]         cfg_delay,
  input  logic               rank_done,
  input  logic [7:0]         eligible,
  input  logic [2:0]         best,
  input  logic               nonempty,
  input  logic [3:0]         window_margin,
  input  logic [18:0]        recip,
  input  logic [15:0]        weight_value,
  output logic [2:0]         weight_index,
  input  logic [7:0][30:0]   rep_q,
  input  logic [7:0][10:0]   rep_peak,
  output logic               decide,
  output logic               decide_upd,
  output logic               decide_lock,
  output logic [10:0]        decide_peak,
  output logic               ref_lock,
  output logic               weight_load,
  output logic [7:0][15:0]   pend_weight,
  output logic               recip_load,
  output logic [18:0]        pend_recip,
  output logic               select_load,
  output logic [2:0]         select_branch,
  output logic               tag,
  output logic [2:0]         status_ref,
  output logic               status_lock,
  output logic [10:0]        status_peak,
  output logic               status_none,
  output logic [7:0]         status_eligible,
  output logic [7:0][30:0]   status_q
);

  import dcb_pkg::*;

  localparam logic [10:0] FIRST_BOUNDARY = 11'(1 + DELAY_RESET);

  logic              pend_clk;
  logic              pend_weight_clk;
  logic [7:0]        pend_eligible;
  logic [2:0]        pend_best;
  logic              pend_nonempty;
  logic [3:0]        pend_margin;
  logic [7:0][30:0]  pend_q;
  logic [7:0][10:0]  pend_peak;
  logic              pend_ready;
  logic              load_wait;
  logic              load_start;
  logic              loading;
  logic [2:0]        load_index;

  logic [10:0]       count;
  logic [5:1]        history;
  logic              busy;
  logic              decide_start;
  logic              deciding;
  logic [3:0]        step;
  logic              update;
  logic [9:0]        delay_old;
  logic [30:0]       q_ref;
  logic [30:0]       q_best;
  logic [31:0]       threshold;
  logic              exceeds;
  logic [2:0]        new_ref;
  logic              new_lock;
  logic              first_lock;
  logic              move;
  logic [10:0]       peak_new;
  logic signed [11:0] peak_diff;
  logic signed [11:0] folded_diff;
  logic [10:0]       new_peak;
  logic signed [11:0] peak_delta;
  logic signed [11:0] delay_delta;
  logic signed [11:0] sum_delta;
  logic signed [11:0] folded_sum;
  logic [10:0]       gap;
  logic [2:0]        current_ref;
  logic [2:0]        new_ref_hold;
  logic              new_lock_hold;
  logic              first_hold;
  logic              move_hold;

  logic              ref_upd;
  logic [10:0]       ref_peak;
  logic [9:0]        ref_delay;
  logic [1:0]        phase;
  logic              slot_end;
  logic              decision_clk;
  logic              step_clk;
  logic              effect_clk;
  logic              status_clk;

  function automatic logic signed [11:0] fold(input logic signed [11:0] value);
    if (value >= 12'sd576) begin
      return value - 12'sd1152;
    end else if (value < -12'sd576) begin
      return value + 12'sd1152;
    end
    return value;
  endfunction

  // own copy of the slot phase, which stays 0 until the slot counter starts,
  // so that phase 3 alone marks the last cycle of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase_next;
    end
  end

  assign slot_end = phase == 2'd3;

  // boundary countdown, slots to the next output boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= FIRST_BOUNDARY;
      history <= '0;
    end else if (slot_end) begin
      history <= {history[4:1], count == 11'd0};
      if (count == 11'd0) begin
        count <= gap - 11'd1;
      end else begin
        count <= count - 11'd1;
      end
    end
  end

  // a decision runs in slots B - 4 and B - 3, the datapath switches up to B + 5
  // The start is registered from the last cycle of slot B - 5, because it
  // loads some 70 registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_start <= 1'b0;
    end else begin
      decide_start <= slot_end && count == 11'd5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (decide_start) begin
      busy <= 1'b1;
    end else if (history[5] && phase == 2'd3) begin
      busy <= 1'b0;
    end
  end

  // pending window, complete by slot t_end + 60
  // A load is held back while a decision or switch-over reads the previous
  // window. The next boundary is at least 576 slots away, so it is never missed.
  assign load_start = slot_start
                   && ((position == 11'd57 && rank_done) || load_wait)
                   && !busy
                   && count != 11'd4
                   && count != 11'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= 1'b0;
    end else if (load_start) begin
      load_wait <= 1'b0;
    end else if (slot_start && position == 11'd57 && rank_done) begin
      load_wait <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
    end else if (load_start) begin
      loading <= 1'b1;
      load_index <= 3'd1;
    end else if (loading) begin
      load_index <= load_index + 3'd1;
      loading <= load_index != 3'd7;
    end
  end

  assign weight_index = loading ? load_index : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_ready <= 1'b0;
    end else if (load_start) begin
      pend_ready <= 1'b0;
    end else if (loading && load_index == 3'd7) begin
      pend_ready <= 1'b1;
    end else if (decide_start) begin
      pend_ready <= 1'b0;
    end
  end

  dcb_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_recip <= '0;
      pend_eligible <= '0;
      pend_best <= '0;
      pend_nonempty <= 1'b0;
      pend_margin <= '0;
      pend_q <= '0;
      pend_peak <= '0;
    end else begin
      pend_recip <= recip;
      pend_eligible <= eligible;
      pend_best <= best;
      pend_nonempty <= nonempty;
      pend_margin <= window_margin;
      pend_q <= rep_q;
      pend_peak <= rep_peak;
    end
  end

  // weights one per cycle through the shared shifter of the ranking
  dcb_clock_gate u_pend_weight_gate (
    .clk         (clk),
    .enable      (load_start || loading),
    .test_enable (scan_en),
    .gated_clk   (pend_weight_clk)
  );

  always_ff @(posedge pend_weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_weight <= '0;
    end else begin
      pend_weight[weight_index] <= weight_value;
    end
  end

  // decision steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      step <= '0;
    end else if (decide_start) begin
      deciding <= 1'b1;
      step <= 4'd1;
    end else if (deciding) begin
      step <= step + 4'd1;
      deciding <= step != 4'd9;
    end
  end

  always_comb begin
    new_ref = current_ref;
    new_lock = ref_lock;
    first_lock = 1'b0;
    move = 1'b0;
    if (update) begin
      if (!pend_nonempty) begin
        new_lock = 1'b0;
        new_ref = 3'd0;
      end else if (!ref_lock || !pend_eligible[current_ref]) begin
        new_ref = pend_best;
        new_lock = 1'b1;
        first_lock = !ref_lock;
        move = ref_lock;
      end else begin
        if (exceeds) begin
          new_ref = pend_best;
        end
        new_lock = 1'b1;
        move = 1'b1;
      end
    end
  end

  assign folded_diff = fold(peak_diff);

  dcb_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (decide_start || deciding),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      q_ref <= '0;
      q_best <= '0;
      threshold <= '0;
      exceeds <= 1'b0;
      peak_new <= '0;
      peak_diff <= '0;
      new_peak <= '0;
      peak_delta <= '0;
      sum_delta <= '0;
    end else begin
      if (decide_start) begin
        update <= pend_ready;
        q_ref <= pend_q[current_ref];
        q_best <= pend_q[pend_best];
      end
      if (deciding && step == 4'd1) begin
        if (pend_margin == 4'd0) begin
          threshold <= {1'b0, q_ref};
        end else begin
          threshold <= {1'b0, q_ref} + 32'(q_ref >> pend_margin);
        end
      end
      if (deciding && step == 4'd2) begin
        exceeds <= {1'b0, q_best} > threshold;
      end
      if (deciding && step == 4'd4) begin
        peak_new <= pend_peak[new_ref_hold];
      end
      if (deciding && step == 4'd5) begin
        peak_diff <= $signed({1'b0, peak_new}) - $signed({1'b0, ref_peak});
      end
      if (deciding && step == 4'd6) begin
        if (first_hold) begin
          new_peak <= peak_new;
          peak_delta <= folded_diff;
        end else if (move_hold && folded_diff > 12'sd0) begin
          new_peak <= ref_peak == 11'(SYMBOL_LEN - 1) ? 11'd0 : ref_peak + 11'd1;
          peak_delta <= 12'sd1;
        end else if (move_hold && folded_diff < 12'sd0) begin
          new_peak <= ref_peak == 11'd0 ? 11'(SYMBOL_LEN - 1) : ref_peak - 11'd1;
          peak_delta <= -12'sd1;
        end else begin
          new_peak <= ref_peak;
          peak_delta <= 12'sd0;
        end
      end
      if (deciding && step == 4'd8) begin
        sum_delta <= delay_delta + peak_delta;
      end
    end
  end

  // the choice itself is held from step 3 to the end
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_ref_hold <= '0;
      new_lock_hold <= 1'b0;
      first_hold <= 1'b0;
      move_hold <= 1'b0;
    end else if (deciding && step == 4'd3) begin
      new_ref_hold <= new_ref;
      new_lock_hold <= new_lock;
      first_hold <= first_lock;
      move_hold <= move;
    end
  end

  assign delay_delta = $signed({2'b00, ref_delay}) - $signed({2'b00, delay_old});
  assign folded_sum = fold(sum_delta);

  // new state for boundary B, on the partition pins from s(B - 2)
  // D is sampled at the edge that starts slot B - 2.
  dcb_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_upd <= 1'b0;
      ref_lock <= 1'b0;
      ref_peak <= '0;
      ref_delay <= 10'(DELAY_RESET);
      delay_old <= 10'(DELAY_RESET);
      current_ref <= '0;
    end else begin
      ref_upd <= update;
      ref_lock <= new_lock_hold;
      ref_peak <= new_peak;
      ref_delay <= cfg_delay;
      delay_old <= ref_delay;
      current_ref <= new_ref_hold;
    end
  end

  // The next boundary is the first slot after B + 575 on the rule of the new
  // D and P, which is 1152 plus the folded change of D + P.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 11'(SYMBOL_LEN);
    end else if (deciding && step == 4'd9) begin
      gap <= 11'(12'sd1152 + folded_sum);
    end
  end

  // the partitions take their own copies of the decision
  assign decide = deciding && step == 4'd7;
  assign decide_upd = update;
  assign decide_lock = new_lock_hold;
  assign decide_peak = new_peak;

  // switch-over of the datapath for output slot B, the weights one cycle
  // early because the multiplier takes its factor from a register, and the
  // reciprocal in phase 1 because the normalizer multiplies I in phase 2
  assign weight_load = history[3] && phase == 2'd2 && ref_upd;
  assign select_load = history[3] && phase == 2'd3;
  assign recip_load = history[5] && phase == 2'd1 && ref_upd;
  assign select_branch = current_ref;

  // values in effect from slot B, loaded in the last cycle of slot B - 1
  dcb_clock_gate u_effect_gate (
    .clk         (clk),
    .enable      (slot_end && count == 11'd1),
    .test_enable (scan_en),
    .gated_clk   (effect_clk)
  );

  always_ff @(posedge effect_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ref <= '0;
      status_lock <= 1'b0;
      status_peak <= '0;
    end else begin
      status_ref <= current_ref;
      status_lock <= ref_lock;
      status_peak <= ref_peak;
    end
  end

  dcb_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (slot_end && count == 11'd1 && ref_upd),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_none <= 1'b0;
      status_eligible <= '0;
      status_q <= '0;
    end else begin
      status_none <= pend_recip == '0;
      status_eligible <= pend_eligible;
      status_q <= pend_q;
    end
  end

  // symbol tag on the first sample of the window that ends at the next
  // boundary; a period of exactly 1024 puts it in the boundary slot itself
  assign tag = slot_start
            && status_lock
            && (count == 11'(DELAY_LINE_LEN) || (count == 11'd0 && gap == 11'(DELAY_LINE_LEN)));

endmodule
