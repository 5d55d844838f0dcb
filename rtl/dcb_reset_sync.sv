module dcb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // assertion is synchronized too, so crossing registers clear at one edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stage2_n;

endmodule
