module bp_correlator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] cycle_phase,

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

  // operand order per slot: branch 0 real, branch 0 imaginary, branch 1 real, branch 1 imaginary
  logic               second_branch;
  logic               imag_pair;
  logic        [31:0] x_sel;
  logic        [31:0] y_sel;
  logic signed [15:0] op0_a;
  logic signed [15:0] op0_b;
  logic signed [15:0] op1_a;
  logic signed [15:0] op1_b;
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  assign second_branch = (cycle_phase == 2'd1) || (cycle_phase == 2'd2);
  assign imag_pair = (cycle_phase == 2'd0) || (cycle_phase == 2'd2);
  assign x_sel = second_branch ? sample1 : sample0;
  assign y_sel = second_branch ? far_sample1 : far_sample0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op0_a <= '0;
      op0_b <= '0;
      op1_a <= '0;
      op1_b <= '0;
      product0 <= '0;
      product1 <= '0;
    end else begin
      op0_a <= imag_pair ? x_sel[15:0] : x_sel[31:16];
      op0_b <= y_sel[31:16];
      op1_a <= imag_pair ? x_sel[31:16] : x_sel[15:0];
      op1_b <= y_sel[15:0];
      product0 <= op0_a * op0_b;
      product1 <= op1_a * op1_b;
    end
  end

  // products rounded to 24 bits, straight into the history write data
  logic signed [32:0] pair_sum;
  logic signed [32:0] pair_round;
  logic               hi_clk;
  logic               lo_clk;

  assign pair_sum = (cycle_phase[0] ? 33'(product0) + 33'(product1) : 33'(product0) - 33'(product1));
  assign pair_round = pair_sum + 33'sd256;

  logic [23:0] din_re;
  logic [23:0] din_im;

  assign hist_din = {din_re, din_im};

  dcb_clock_gate u_gate_hi (.clk(clk), .enable(cycle_phase[0]), .test_enable(scan_en), .gated_clk(hi_clk));
  dcb_clock_gate u_gate_lo (.clk(clk), .enable(!cycle_phase[0]), .test_enable(scan_en), .gated_clk(lo_clk));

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
      case (cycle_phase)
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

  // moving sums, one part per cycle
  logic               update_restart;
  logic               update_h_ok;
  logic        [31:0] sum_base;
  logic signed [23:0] new_part;
  logic signed [23:0] old_part;
  logic        [31:0] sum_next;

  always_comb begin
    case (cycle_phase)
      2'd2: begin
        sum_base = sum0_re;
        new_part = din_re;
        old_part = hist_capture[47:24];
        update_restart = s2_restart0;
        update_h_ok = s2_h_ok0;
      end
      2'd3: begin
        sum_base = sum0_im;
        new_part = din_im;
        old_part = hist_capture[23:0];
        update_restart = s2_restart0;
        update_h_ok = s2_h_ok0;
      end
      2'd0: begin
        sum_base = sum1_re;
        new_part = din_re;
        old_part = hist_capture[47:24];
        update_restart = s2_restart1;
        update_h_ok = s2_h_ok1;
      end
      default: begin
        sum_base = sum1_im;
        new_part = din_im;
        old_part = hist_capture[23:0];
        update_restart = s2_restart1;
        update_h_ok = s2_h_ok1;
      end
    endcase
  end

  assign sum_next = (update_restart ? 32'd0 : sum_base) + 32'(new_part) - (update_h_ok ? 32'(old_part) : 32'd0);

  logic sum0_re_clk;
  logic sum0_im_clk;
  logic sum1_re_clk;
  logic sum1_im_clk;

  dcb_clock_gate u_gate_sum0_re (.clk(clk), .enable(cycle_phase == 2'd2 && s2_run0), .test_enable(scan_en), .gated_clk(sum0_re_clk));
  dcb_clock_gate u_gate_sum0_im (.clk(clk), .enable(cycle_phase == 2'd3 && s2_run0), .test_enable(scan_en), .gated_clk(sum0_im_clk));
  dcb_clock_gate u_gate_sum1_re (.clk(clk), .enable(cycle_phase == 2'd0 && s2_run1), .test_enable(scan_en), .gated_clk(sum1_re_clk));
  dcb_clock_gate u_gate_sum1_im (.clk(clk), .enable(cycle_phase == 2'd1 && s2_run1), .test_enable(scan_en), .gated_clk(sum1_im_clk));

  always_ff @(posedge sum0_re_clk or negedge rst_n) begin
    if (!rst_n) sum0_re <= '0;
    else sum0_re <= sum_next;
  end

  always_ff @(posedge sum0_im_clk or negedge rst_n) begin
    if (!rst_n) sum0_im <= '0;
    else sum0_im <= sum_next;
  end

  always_ff @(posedge sum1_re_clk or negedge rst_n) begin
    if (!rst_n) sum1_re <= '0;
    else sum1_re <= sum_next;
  end

  always_ff @(posedge sum1_im_clk or negedge rst_n) begin
    if (!rst_n) sum1_im <= '0;
    else sum1_im <= sum_next;
  end

endmodule
