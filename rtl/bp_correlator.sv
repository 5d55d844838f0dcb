module bp_correlator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] phase_next,

  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  input  logic [31:0] far_sample0,
  input  logic [31:0] far_sample1,
  input  logic [6:0]  lane_w0,
  input  logic [6:0]  lane_w1,
  input  logic        s1_run0,
  input  logic        s1_run1,
  input  logic        s2_run0,
  input  logic        s2_run1,
  input  logic        s2_restart0,
  input  logic        s2_restart1,
  input  logic        s2_h_ok0,
  input  logic        s2_h_ok1,

  input  logic [47:0] hist_dout,
  output logic [7:0]  hist_addr,
  output logic [47:0] hist_din,
  output logic        hist_men,
  output logic        hist_wen,
  output logic        hist_ren,
  output logic [47:0] hist_capture,

  output logic [31:0] sum0_re,
  output logic [31:0] sum0_im,
  output logic [31:0] sum1_re,
  output logic [31:0] sum1_im
);

  // local copies of the slot phase, loaded from the slot counter's next value,
  // so that the wide selects start at nearby flops
  // update[k] is high in phase k - 1
  logic [1:0] phase;
  logic [3:0] update;
  logic [3:0] update_next;
  logic       second_branch;
  logic       imag_pair;

  assign update_next = 4'b0001 << (phase_next + 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      update <= 4'b0010;
      second_branch <= 1'b0;
      imag_pair <= 1'b1;
    end else begin
      phase <= phase_next;
      update <= update_next;
      second_branch <= (phase_next == 2'd1) || (phase_next == 2'd2);
      imag_pair <= (phase_next == 2'd0) || (phase_next == 2'd2);
    end
  end

  // operand order per slot: branch 0 real, branch 0 imaginary, branch 1 real, branch 1 imaginary
  logic        [31:0] x_sel;
  logic        [31:0] y_sel;
  logic signed [15:0] op0_a;
  logic signed [15:0] op0_b;
  logic signed [15:0] op1_a;
  logic signed [15:0] op1_b;
  logic               op_negate;
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  assign x_sel = second_branch ? sample1 : sample0;
  assign y_sel = second_branch ? far_sample1 : far_sample0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op0_a <= '0;
      op0_b <= '0;
      op1_a <= '0;
      op1_b <= '0;
      op_negate <= 1'b0;
      product0 <= '0;
      product1 <= '0;
    end else begin
      op0_a <= imag_pair ? x_sel[15:0] : x_sel[31:16];
      op0_b <= y_sel[31:16];
      op1_a <= imag_pair ? x_sel[31:16] : x_sel[15:0];
      op1_b <= imag_pair ? ~y_sel[15:0] : y_sel[15:0];
      op_negate <= imag_pair;
      product0 <= 32'(op0_a * op0_b) + (op_negate ? 32'(op1_a) : 32'sd0) + 32'sd256;
      product1 <= 32'(op1_a * op1_b);
    end
  end

  // products rounded to 24 bits, straight into the history write data
  // the imaginary part takes the inverted operand (-y - 1), and the first product adds back x
  logic signed [32:0] pair_round;
  logic               hi_clk;
  logic               lo_clk;

  assign pair_round = 33'(product0) + 33'(product1);

  logic [23:0] din_re;
  logic [23:0] din_im;

  assign hist_din = {din_re, din_im};

  dcb_clock_gate u_gate_hi (.clk(clk), .enable(phase[0]), .test_enable(scan_en), .gated_clk(hi_clk));
  dcb_clock_gate u_gate_lo (.clk(clk), .enable(!phase[0]), .test_enable(scan_en), .gated_clk(lo_clk));

  always_ff @(posedge hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_re <= '0;
    end else begin
      din_re <= pair_round[32:9];
    end
  end

  always_ff @(posedge lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_im <= '0;
    end else begin
      din_im <= pair_round[32:9];
    end
  end

  // history macro: read 0, write 1, read 1, write 0 in phases 3, 0, 1, 2
  logic [6:0] lane_w0_prev;
  logic [6:0] lane_w1_prev;

  assign lane_w0_prev = lane_w0 - 7'd1;
  assign lane_w1_prev = lane_w1 - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_addr <= '0;
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
    end else begin
      case (phase)
        2'd3: begin
          hist_addr <= {1'b0, lane_w0};
          hist_men <= s1_run0;
          hist_wen <= 1'b0;
          hist_ren <= 1'b1;
        end
        2'd0: begin
          hist_addr <= {1'b1, lane_w1_prev};
          hist_men <= s2_run1;
          hist_wen <= 1'b1;
          hist_ren <= 1'b0;
        end
        2'd1: begin
          hist_addr <= {1'b1, lane_w1};
          hist_men <= s1_run1;
          hist_wen <= 1'b0;
          hist_ren <= 1'b1;
        end
        default: begin
          hist_addr <= {1'b0, lane_w0_prev};
          hist_men <= s2_run0;
          hist_wen <= 1'b1;
          hist_ren <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_capture <= '0;
    end else begin
      hist_capture <= hist_dout;
    end
  end

  // moving sums in two halves, the lower 16 bits with the new and old products
  // and the upper 16 bits with the saved carry one phase later
  // sums k = 0 to 3 are branch 0 real and imaginary, then branch 1, lower halves in phases 2, 3, 0 and 1
  logic signed [23:0] new_part;
  logic signed [23:0] old_part;
  logic               old_ok;
  logic        [23:0] old_taken;
  logic        [3:0]  lower_phase;
  logic        [3:0]  restart;
  logic        [3:0]  run;
  logic        [3:0]  upper_select;
  logic [3:0][31:0]   sums;
  logic        [15:0] lower_base;
  logic        [15:0] upper_base;
  logic        [17:0] lower_total;
  logic        [1:0]  upper_carry;
  logic signed [9:0]  upper_delta;
  logic        [15:0] upper_total;

  assign lower_phase = {update[2:0], update[3]};
  assign restart = {s2_restart1, s2_restart1, s2_restart0, s2_restart0};
  assign run = {s2_run1, s2_run1, s2_run0, s2_run0};

  assign new_part = (update[0] || update[2]) ? din_im : din_re;
  assign old_part = (update[0] || update[2]) ? hist_capture[23:0] : hist_capture[47:24];
  assign old_ok = (update[0] || update[3]) ? s2_h_ok0 : s2_h_ok1;
  assign old_taken = old_ok ? old_part : 24'd0;

  // the old product is subtracted as its inverse plus one, so the carry into the upper half is 0 to 2
  always_comb begin
    lower_base = '0;
    for (int k = 0; k < 4; k++) begin
      if (lower_phase[k] && !restart[k]) begin
        lower_base = sums[k][15:0];
      end
    end
  end

  assign lower_total = {2'b00, lower_base} + {2'b00, new_part[15:0]} + {2'b00, ~old_taken[15:0]} + 18'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_carry <= '0;
      upper_delta <= '0;
    end else begin
      upper_carry <= lower_total[17:16];
      upper_delta <= 10'($signed(new_part[23:16])) + ~10'($signed(old_taken[23:16]));
    end
  end

  // upper select from the update ring one phase ahead, cleared by a restart of the branch
  // each restart flag is steady from before its first use to after its last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_select <= '0;
    end else begin
      upper_select <= update_next & ~restart;
    end
  end

  always_comb begin
    upper_base = '0;
    for (int k = 0; k < 4; k++) begin
      if (upper_select[k]) begin
        upper_base = sums[k][31:16];
      end
    end
  end

  assign upper_total = upper_base + 16'(upper_delta) + 16'(upper_carry);

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic        lower_clk;
    logic        upper_clk;
    logic [15:0] lower;
    logic [15:0] upper;

    assign sums[k] = {upper, lower};
    dcb_clock_gate u_gate_lower (.clk(clk), .enable(lower_phase[k] && run[k]), .test_enable(scan_en), .gated_clk(lower_clk));
    dcb_clock_gate u_gate_upper (.clk(clk), .enable(update[k] && run[k]), .test_enable(scan_en), .gated_clk(upper_clk));

    always_ff @(posedge lower_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower <= '0;
      end else begin
        lower <= lower_total[15:0];
      end
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else begin
        upper <= upper_total;
      end
    end
  end

  assign sum0_re = sums[0];
  assign sum0_im = sums[1];
  assign sum1_re = sums[2];
  assign sum1_im = sums[3];

endmodule
