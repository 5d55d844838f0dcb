module dcb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  // assertion is synchronized too, so crossing registers clear at one edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // The early output comes two cycles ahead of the logic's reset, so that a
  // port can close first. It is taken after the second stage, because the
  // first may still be settling.
  assign rst_early_n = test_mode ? rst_pin_n : stage2_n;
  assign rst_sync_n = test_mode ? rst_pin_n : stage4_n;

endmodule
