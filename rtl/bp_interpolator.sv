module bp_interpolator
  import dcb_pkg::*;
  import dcb_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] cycle_phase,

  input  logic [TAPS-1:0][31:0] tap_next0,
  input  logic [TAPS-1:0][31:0] taps0,
  input  logic [4:0]            mu0,
  input  logic [TAPS-1:0][31:0] tap_next1,
  input  logic [TAPS-1:0][31:0] taps1,
  input  logic [4:0]            mu1,

  output logic signed [15:0] y_next
);

  localparam int SPLIT = (TAPS + 1) / 2;

  // operand order: branch 0 I, branch 0 Q, branch 1 I, branch 1 Q from phase 2
  logic       second_branch;
  logic       quadrature;
  logic [4:0] mu;
  logic       coef_clk;

  assign second_branch = !cycle_phase[1];
  assign quadrature = cycle_phase[0];
  assign mu = second_branch ? mu1 : mu0;

  dcb_clock_gate u_gate_coef (.clk(clk), .enable(!cycle_phase[0]), .test_enable(scan_en), .gated_clk(coef_clk));

  logic signed [15:0] sample_op [TAPS];
  logic signed [15:0] coef_op [TAPS];
  logic signed [30:0] product [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic        [31:0] word;
    logic signed [15:0] coef;

    always_comb begin
      case ({second_branch, quadrature})
        2'b00: word = tap_next0[j];
        2'b01: word = taps0[j];
        2'b10: word = tap_next1[j];
        default: word = taps1[j];
      endcase
    end

    if (TAPS == 4) begin : g_four
      assign coef = COEF4[mu][j];
    end else if (TAPS == 5) begin : g_five
      assign coef = COEF5[mu][j];
    end else begin : g_six
      assign coef = COEF6[mu][j];
    end

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_op[j] <= '0;
      end else begin
        coef_op[j] <= coef;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_op[j] <= '0;
        product[j] <= '0;
      end else begin
        sample_op[j] <= quadrature ? word[15:0] : word[31:16];
        product[j] <= 31'(sample_op[j] * coef_op[j]);
      end
    end
  end

  // two partial sums, then rounding and saturation
  // the result is registered in the rotator, next to the multipliers
  logic signed [30:0] partial_low;
  logic signed [30:0] partial_high;
  logic signed [30:0] low_next;
  logic signed [30:0] high_next;
  logic signed [30:0] total;
  logic signed [16:0] rounded;

  always_comb begin
    low_next = 31'sd8192;
    for (int j = 0; j < SPLIT; j++) begin
      low_next = low_next + product[j];
    end
    high_next = '0;
    for (int j = SPLIT; j < TAPS; j++) begin
      high_next = high_next + product[j];
    end
  end

  assign total = partial_low + partial_high;
  assign rounded = total[30:14];

  always_comb begin
    if (rounded > 17'sd32767) begin
      y_next = 16'sd32767;
    end else if (rounded < -17'sd32768) begin
      y_next = -16'sd32768;
    end else begin
      y_next = 16'(rounded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= low_next;
      partial_high <= high_next;
    end
  end

endmodule
