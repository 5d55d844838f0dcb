module bp_rotator
  import dcb_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] cycle_phase,

  input  logic        [9:0]  rom_index0,
  input  logic        [9:0]  rom_index1,
  input  logic signed [15:0] y_next,
  input  logic               zero0,
  input  logic               zero1,
  input  logic               running,

  output logic [15:0] aln0_i,
  output logic [15:0] aln0_q,
  output logic [15:0] aln1_i,
  output logic [15:0] aln1_q
);

  // quarter-wave lookup: sine of branch 0, cosine of branch 0, then branch 1
  logic       want_cos;
  logic [9:0] angle_index;
  logic [9:0] wave_index;
  logic [8:0] quarter_index;
  logic       negate;

  assign want_cos = !cycle_phase[0];
  assign angle_index = (cycle_phase == 2'd1 || cycle_phase == 2'd2) ? rom_index1 : rom_index0;
  assign wave_index = want_cos ? angle_index : angle_index - 10'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_index <= '0;
      negate <= 1'b0;
    end else begin
      quarter_index <= wave_index[8] ? 9'd256 - 9'(wave_index[7:0]) : 9'(wave_index[7:0]);
      negate <= wave_index[9] ^ wave_index[8];
    end
  end

  logic signed [15:0] quarter_value;
  logic signed [15:0] wave_value;

  assign quarter_value = quarter_index[8] ? 16'sd0 : COS_TABLE[{2'b00, quarter_index[7:0]}];
  assign wave_value = negate ? -quarter_value : quarter_value;

  // sine waits one cycle so cosine and sine reach the multipliers together
  logic signed [15:0] sine_wait;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               wait_clk;
  logic               pair_clk;

  dcb_clock_gate u_gate_wait (.clk(clk), .enable(!cycle_phase[0]), .test_enable(scan_en), .gated_clk(wait_clk));
  dcb_clock_gate u_gate_pair (.clk(clk), .enable(cycle_phase[0]), .test_enable(scan_en), .gated_clk(pair_clk));

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_wait <= '0;
    end else begin
      sine_wait <= wave_value;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= wave_value;
      sine <= sine_wait;
    end
  end

  // interpolator output, registered here in one copy for each multiplier
  // the sine copy is held inverted, so that synthesis keeps it as a register of its own
  logic signed [15:0] y;
  logic        [15:0] y_inverse;
  logic signed [15:0] y_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      y_inverse <= '1;
    end else begin
      y <= y_next;
      y_inverse <= ~y_next;
    end
  end

  assign y_sine = ~y_inverse;

  // y times cosine and sine, I products held with the rounding constant while
  // the Q products form
  logic signed [30:0] product_cos;
  logic signed [30:0] product_sin;
  logic signed [30:0] held_cos;
  logic signed [30:0] held_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_cos <= '0;
      product_sin <= '0;
    end else begin
      product_cos <= 31'(y * cosine);
      product_sin <= 31'(y_sine * sine);
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cos <= '0;
      held_sin <= '0;
    end else begin
      held_cos <= product_cos + 31'sd16384;
      held_sin <= product_sin + 31'sd16384;
    end
  end

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [16:0] round_i;
  logic signed [16:0] round_q;
  logic        [15:0] out_i;
  logic        [15:0] out_q;

  assign sum_i = 32'(held_cos) - 32'(product_sin);
  assign sum_q = 32'(held_sin) + 32'(product_cos);
  assign round_i = sum_i[31:15];
  assign round_q = sum_q[31:15];

  always_comb begin
    if (round_i > 17'sd32767) begin
      out_i = 16'h7fff;
    end else if (round_i < -17'sd32768) begin
      out_i = 16'h8000;
    end else begin
      out_i = 16'(round_i);
    end
    if (round_q > 17'sd32767) begin
      out_q = 16'h7fff;
    end else if (round_q < -17'sd32768) begin
      out_q = 16'h8000;
    end else begin
      out_q = 16'(round_q);
    end
  end

  // east-edge registers, forced to zero by the output rule
  logic out0_clk;
  logic out1_clk;

  dcb_clock_gate u_gate_out0 (.clk(clk), .enable(cycle_phase == 2'd0), .test_enable(scan_en), .gated_clk(out0_clk));
  dcb_clock_gate u_gate_out1 (.clk(clk), .enable(cycle_phase == 2'd2), .test_enable(scan_en), .gated_clk(out1_clk));

  always_ff @(posedge out0_clk or negedge rst_n) begin
    if (!rst_n) begin
      aln0_i <= '0;
      aln0_q <= '0;
    end else begin
      aln0_i <= (zero0 || !running) ? 16'd0 : out_i;
      aln0_q <= (zero0 || !running) ? 16'd0 : out_q;
    end
  end

  always_ff @(posedge out1_clk or negedge rst_n) begin
    if (!rst_n) begin
      aln1_i <= '0;
      aln1_q <= '0;
    end else begin
      aln1_i <= (zero1 || !running) ? 16'd0 : out_i;
      aln1_q <= (zero1 || !running) ? 16'd0 : out_q;
    end
  end

endmodule
