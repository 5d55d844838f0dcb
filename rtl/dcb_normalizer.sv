module dcb_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic [20:0]  rounded,
  input  logic         recip_load,
  input  logic [18:0]  recip_next,
  output logic [18:0]  recip,
  output logic [15:0]  norm_i,
  output logic [15:0]  norm_q
);

  logic               recip_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               result_clk;
  logic signed [20:0] factor;
  logic signed [25:0] part0;
  logic signed [25:0] part1;
  logic signed [25:0] part2;
  logic signed [24:0] part3;
  logic [40:0]        term0;
  logic [40:0]        term1;
  logic [40:0]        term2;
  logic [40:0]        term3;
  logic [30:0]        lower;
  logic [12:0]        upper;
  logic [11:0]        low_sum;
  logic [12:0]        high_sum;
  logic [12:0]        top;
  logic signed [21:0] total;

  // reciprocal in effect
  dcb_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_load),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip <= '0;
    end else begin
      recip <= recip_next;
    end
  end

  assign factor = rounded;

  // the product with the reciprocal in four parts of five reciprocal bits,
  // I in phase 2 and Q in phase 3
  dcb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      part0 <= '0;
      part1 <= '0;
      part2 <= '0;
      part3 <= '0;
    end else begin
      part0 <= factor * $signed({1'b0, recip[4:0]});
      part1 <= factor * $signed({1'b0, recip[9:5]});
      part2 <= factor * $signed({1'b0, recip[14:10]});
      part3 <= factor * $signed({1'b0, recip[18:15]});
    end
  end

  // rnd(., 19) of the 41-bit sum, I in phase 3 and Q in phase 0
  // Bits 27:0 and 40:28 are added apart and the carries of the lower sum are
  // kept, so that the upper bits are finished in the next stage.
  assign term0 = 41'(part0);
  assign term1 = 41'(part1) << 5;
  assign term2 = 41'(part2) << 10;
  assign term3 = 41'(part3) << 15;
  assign lower = 31'(term0[27:0]) + 31'(term1[27:0]) + 31'(term2[27:0]) + 31'(term3[27:0]) + 31'd262144;
  assign upper = term0[40:28] + term1[40:28] + term2[40:28] + term3[40:28];

  dcb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (phase[0] == phase[1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      low_sum <= lower[30:19];
      high_sum <= upper;
    end
  end

  assign top = high_sum + 13'(low_sum[11:9]);
  assign total = {top, low_sum[8:0]};

  // saturation, I registered here in phase 0, Q taken by the output register
  // in phase 1
  always_comb begin
    if (total > 22'sd32767) begin
      norm_q = 16'h7fff;
    end else if (total < -22'sd32768) begin
      norm_q = 16'h8000;
    end else begin
      norm_q = total[15:0];
    end
  end

  dcb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_i <= '0;
    end else begin
      norm_i <= norm_q;
    end
  end

endmodule
