module dcb_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [18:0]  divisor,
  output logic         busy,
  output logic [18:0]  quotient
);

  logic [18:0] remainder;
  logic [4:0]  count;
  logic [19:0] doubled;
  logic [20:0] trial;
  logic        divide_clk;

  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {2'b00, divisor};

  // restoring division of 2^33, one quotient bit per cycle
  // The divisor is at least 2^15 when it is not zero, so the quotient has
  // 19 bits and the first 15 steps only shift 2^33 down to 2^14.
  dcb_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remainder <= '0;
      quotient <= '0;
      count <= '0;
    end else if (start) begin
      busy <= divisor != '0;
      remainder <= 19'd16384;
      quotient <= '0;
      count <= 5'd19;
    end else begin
      if (!trial[20]) begin
        remainder <= trial[18:0];
        quotient <= {quotient[17:0], 1'b1};
      end else begin
        remainder <= doubled[18:0];
        quotient <= {quotient[17:0], 1'b0};
      end
      count <= count - 5'd1;
      busy <= count != 5'd1;
    end
  end

endmodule
