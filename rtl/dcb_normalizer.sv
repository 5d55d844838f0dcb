module dcb_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic [34:0]  acc_i,
  input  logic [34:0]  acc_q,
  input  logic         recip_load,
  input  logic [18:0]  recip_next,
  output logic [18:0]  recip,
  output logic [15:0]  norm_i,
  output logic [15:0]  norm_q
);

  logic               recip_clk;
  logic               round_clk;
  logic               product_clk;
  logic               result_clk;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  logic signed [20:0] factor;
  logic signed [30:0] low;
  logic signed [29:0] high;
  logic [15:0]        scaled;

  function automatic logic signed [20:0] round14(input logic signed [34:0] value);
    logic signed [35:0] biased;
    biased = 36'(value) + 36'sd8192;
    return biased[34:14];
  endfunction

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

  // rnd(acc, 14)
  dcb_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_i <= '0;
      round_q <= '0;
    end else begin
      round_i <= round14(acc_i);
      round_q <= round14(acc_q);
    end
  end

  // I and Q share one product with the reciprocal, split in two halves of
  // the reciprocal, I in phase 3 and Q in phase 0
  assign factor = phase == 2'd3 ? round_i : round_q;

  dcb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase == 2'd3 || phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
    end else begin
      low <= factor * $signed({1'b0, recip[9:0]});
      high <= factor * $signed({1'b0, recip[18:10]});
    end
  end

  // rnd(., 19) and saturation, I registered here in phase 0, Q taken by the
  // output register in phase 1
  always_comb begin
    logic signed [40:0] full;
    logic signed [21:0] shifted;
    full = (41'(high) <<< 10) + 41'(low) + 41'sd262144;
    shifted = full[40:19];
    if (shifted > 22'sd32767) begin
      scaled = 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      scaled = 16'h8000;
    end else begin
      scaled = shifted[15:0];
    end
  end

  assign norm_q = scaled;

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
      norm_i <= scaled;
    end
  end

endmodule
