module dcb_input_strip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               started,
  input  logic               slot_end,
  input  logic [7:0][15:0]   pin_i,
  input  logic [7:0][15:0]   pin_q,
  input  logic [7:0]         pin_valid,
  output logic [7:0][15:0]   sample_i,
  output logic [7:0][15:0]   sample_q,
  output logic [7:0]         valid
);

  logic sample_clk;

  // strobes are sampled every cycle for the phase checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= pin_valid;
    end
  end

  // samples load only in the pin cycle of phase 0, or every cycle until the
  // slot counter starts, so the register holds the slot's sample in s(t)
  dcb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (!started || slot_end),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= pin_i;
      sample_q <= pin_q;
    end
  end

endmodule
