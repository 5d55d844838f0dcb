module bp_peak
  import dcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_slot,
  input  logic [1:0]  phase_next,
  input  logic [10:0] slot_pos,
  input  logic        slot_win_valid,

  input  logic [31:0] sum0_re,
  input  logic [31:0] sum0_im,
  input  logic [31:0] sum1_re,
  input  logic [31:0] sum1_im,

  input  logic             angle_done,
  input  logic             angle_branch,
  input  logic [15:0]      angle,
  output logic [1:0]       angle_request,
  output logic [1:0][31:0] done_re,
  output logic [1:0][31:0] done_im,

  output logic [1:0][10:0] done_peak,
  output logic [1:0][15:0] done_angle,
  output logic [1:0]       done_valid,

  input  logic        rep_load,
  output logic [1:0]  rep_valid,
  output logic [30:0] rep_q0,
  output logic [30:0] rep_q1,
  output logic [10:0] rep_peak0,
  output logic [10:0] rep_peak1,

  input  logic             ready_load,
  output logic [1:0][30:0] ready_q,
  output logic [1:0][10:0] ready_peak,
  output logic [1:0][15:0] ready_angle,
  output logic [1:0]       ready_valid
);

  logic [1:0][30:0] done_q;

  // own copies of the slot phase, loaded from the slot counter's next value
  // stage[k] is high in phase k
  logic [1:0] phase;
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      stage <= 4'b0001;
    end else begin
      phase <= phase_next;
      stage <= 4'b0001 << phase_next;
    end
  end

  // magnitude of the moving sum, |re| loaded first and |im| added one phase later,
  // because the real part is complete one phase before the imaginary part
  // branch 0 in phases 0 and 1, branch 1 in phases 2 and 3, each |x| as inverted bits plus the sign
  logic [1:0][30:0] real_part;
  logic [1:0][30:0] with_imag;
  logic [30:0]      quality;

  for (genvar b = 0; b < 2; b++) begin : g_magnitude
    logic [31:0] mag_re;
    logic [31:0] mag_im;

    assign mag_re = (b == 0) ? sum0_re : sum1_re;
    assign mag_im = (b == 0) ? sum0_im : sum1_im;
    assign real_part[b] = (mag_re[30:0] ^ {31{mag_re[31]}}) + 31'(mag_re[31]);
    assign with_imag[b] = quality + (mag_im[30:0] ^ {31{mag_im[31]}}) + 31'(mag_im[31]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality <= '0;
    end else begin
      quality <= ({31{stage[0]}} & real_part[0]) | ({31{stage[1]}} & with_imag[0]) | ({31{stage[2]}} & real_part[1]) | ({31{stage[3]}} & with_imag[1]);
    end
  end

  // slot of the sums being searched, two slots behind the counter
  logic [10:0] search_pos;
  logic        search_first;
  logic        search_body;
  logic        search_tail_first;
  logic        search_head_end;
  logic        search_decide;
  logic [1:0]  window_valid_delay;
  logic        delay_clk;

  assign search_pos = (slot_pos >= 11'd2) ? slot_pos - 11'd2 : slot_pos + 11'(SYMBOL_LEN - 2);
  assign search_first = (search_pos == 11'd0);
  assign search_body = (search_pos < 11'(SYMBOL_LEN - CP_LEN));
  assign search_tail_first = (search_pos == 11'(SYMBOL_LEN - CP_LEN));
  assign search_head_end = (search_pos == 11'(CP_LEN));
  assign search_decide = (search_pos == 11'(AHEAD_SLOTS));

  dcb_clock_gate u_gate_delay (.clk(clk), .enable(in_slot), .test_enable(scan_en), .gated_clk(delay_clk));

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_delay <= '0;
    end else begin
      window_valid_delay <= {window_valid_delay[0], slot_win_valid};
    end
  end

  // The last 128 slots of a window are searched apart from the rest, because they can hold the
  // rise of a peak that ends after the window. Its first 128 slots can likewise hold the fall of
  // the previous window's peak, and the body search then starts again after them.
  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic        search;
    logic        main_load;
    logic        tail_load;
    logic        head_owned;
    logic        head_owned_now;
    logic        tail_owned;
    logic        main_is_fall;
    logic        take_tail;
    logic [30:0] max_q;
    logic [10:0] max_peak;
    logic [31:0] max_re;
    logic [31:0] max_im;
    logic        max_valid;
    logic [30:0] tail_q;
    logic [10:0] tail_peak;
    logic [31:0] tail_re;
    logic [31:0] tail_im;
    logic        request;
    logic [30:0] final_q;
    logic [10:0] final_peak;
    logic [31:0] final_re;
    logic [31:0] final_im;
    logic        final_valid;
    logic [15:0] final_angle;
    logic [30:0] keep_q;
    logic [10:0] keep_peak;
    logic [15:0] keep_angle;
    logic        keep_valid;

    assign angle_request[b] = request;
    assign done_q[b] = final_q;
    assign done_peak[b] = final_peak;
    assign done_re[b] = final_re;
    assign done_im[b] = final_im;
    assign done_valid[b] = final_valid;
    assign done_angle[b] = final_angle;
    assign ready_q[b] = keep_q;
    assign ready_peak[b] = keep_peak;
    assign ready_angle[b] = keep_angle;
    assign ready_valid[b] = keep_valid;
    logic [31:0] sum_re;
    logic [31:0] sum_im;

    assign search = (phase == 2'(2 * b + 2));
    assign sum_re = (b == 0) ? sum0_re : sum1_re;
    assign sum_im = (b == 0) ? sum0_im : sum1_im;

    // verdicts on the window edges
    assign head_owned_now = !final_valid || (max_q > tail_q);
    assign tail_owned = !max_valid || (tail_q >= max_q);
    assign main_is_fall = tail_owned && ({1'b0, final_peak} + 12'(SYMBOL_LEN - CP_LEN) < {1'b0, tail_peak}) && (final_q < {tail_q, 1'b0});
    assign take_tail = ((tail_owned || !head_owned) && (tail_q > final_q)) || main_is_fall;
    assign main_load = search_first || (search_head_end && !head_owned_now) || (search_body && (quality > max_q));
    assign tail_load = search_tail_first || (!search_body && (quality > tail_q));

    logic max_clk;
    logic tail_clk;
    logic head_clk;
    logic valid_clk;
    logic done_clk;
    logic angle_clk;
    dcb_clock_gate u_gate_max (.clk(clk), .enable(search && main_load), .test_enable(scan_en), .gated_clk(max_clk));
    dcb_clock_gate u_gate_tail (.clk(clk), .enable(search && tail_load), .test_enable(scan_en), .gated_clk(tail_clk));
    dcb_clock_gate u_gate_head (.clk(clk), .enable(search && search_head_end), .test_enable(scan_en), .gated_clk(head_clk));
    dcb_clock_gate u_gate_valid (.clk(clk), .enable(search), .test_enable(scan_en), .gated_clk(valid_clk));
    dcb_clock_gate u_gate_done (.clk(clk), .enable(search && (search_first || (search_decide && take_tail))), .test_enable(scan_en), .gated_clk(done_clk));
    dcb_clock_gate u_gate_angle (.clk(clk), .enable(angle_done && (angle_branch == 1'(b))), .test_enable(scan_en), .gated_clk(angle_clk));

    always_ff @(posedge max_clk or negedge rst_n) begin
      if (!rst_n) begin
        max_q <= '0;
        max_peak <= '0;
        max_re <= '0;
        max_im <= '0;
      end else begin
        max_q <= quality;
        max_peak <= search_pos;
        max_re <= sum_re;
        max_im <= sum_im;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
        tail_peak <= '0;
        tail_re <= '0;
        tail_im <= '0;
      end else begin
        tail_q <= quality;
        tail_peak <= search_pos;
        tail_re <= sum_re;
        tail_im <= sum_im;
      end
    end

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_owned <= 1'b1;
      end else begin
        head_owned <= head_owned_now;
      end
    end

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        max_valid <= 1'b0;
        request <= 1'b0;
      end else begin
        max_valid <= window_valid_delay[1];
        request <= search_decide;
      end
    end

    // the finished window moves out as the next one starts, and its tail replaces it once
    // the slots after the window show that the tail holds a whole peak
    always_ff @(posedge done_clk or negedge rst_n) begin
      if (!rst_n) begin
        final_q <= '0;
        final_peak <= '0;
        final_re <= '0;
        final_im <= '0;
        final_valid <= 1'b0;
      end else if (search_first) begin
        final_q <= max_q;
        final_peak <= max_peak;
        final_re <= max_re;
        final_im <= max_im;
        final_valid <= max_valid;
      end else begin
        final_q <= tail_q;
        final_peak <= tail_peak;
        final_re <= tail_re;
        final_im <= tail_im;
      end
    end

    always_ff @(posedge angle_clk or negedge rst_n) begin
      if (!rst_n) begin
        final_angle <= '0;
      end else begin
        final_angle <= angle;
      end
    end

    logic ready_clk;
    dcb_clock_gate u_gate_ready (.clk(clk), .enable(ready_load), .test_enable(scan_en), .gated_clk(ready_clk));

    always_ff @(posedge ready_clk or negedge rst_n) begin
      if (!rst_n) begin
        keep_q <= '0;
        keep_peak <= '0;
        keep_angle <= '0;
        keep_valid <= 1'b0;
      end else begin
        keep_q <= final_q;
        keep_peak <= final_peak;
        keep_angle <= final_angle;
        keep_valid <= final_valid;
      end
    end
  end

  // report held from one strobe to the next
  logic rep_clk;
  dcb_clock_gate u_gate_rep (.clk(clk), .enable(rep_load), .test_enable(scan_en), .gated_clk(rep_clk));

  always_ff @(posedge rep_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= '0;
      rep_q0 <= '0;
      rep_q1 <= '0;
      rep_peak0 <= '0;
      rep_peak1 <= '0;
    end else begin
      rep_valid <= {done_valid[1], done_valid[0]};
      rep_q0 <= done_valid[0] ? done_q[0] : 31'd0;
      rep_q1 <= done_valid[1] ? done_q[1] : 31'd0;
      rep_peak0 <= done_peak[0];
      rep_peak1 <= done_peak[1];
    end
  end

endmodule
