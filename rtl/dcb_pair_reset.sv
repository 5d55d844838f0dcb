module dcb_pair_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic pair_rst_n
);

  logic held_n;

  // The partition takes the core reset one cycle late from a stage beside
  // its pin, because its own reset tree leaves no time for a wire across
  // the die. In test mode the pin acts directly, as for the top.
  always_ff @(posedge clk) begin
    held_n <= rst_n;
  end

  assign pair_rst_n = test_mode ? rst_n : held_n;

endmodule
