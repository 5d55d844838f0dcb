module dcb_reset_sync #(
  parameter bit PORT_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n,
  output logic rst_port_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  logic chain_in_n;

  // assertion is synchronized too, so crossing registers clear at one edge
  always_ff @(posedge clk) begin
    stage1_n <= chain_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // The early output comes two cycles ahead of the logic's reset, so that a
  // port can close first. It is taken after the second stage, because the
  // first may still be settling.
  assign rst_early_n = test_mode ? rst_pin_n : stage2_n;
  assign rst_sync_n = test_mode ? rst_pin_n : stage4_n;

  // port clear
  // The registers seen at the port must be low at every edge while the pin is
  // low, so this pair is cleared by the pin itself. The four-stage chain
  // samples the pair instead of the pin, so a pulse that clears the port
  // always resets the logic behind it.
  if (PORT_CLEAR) begin : g_port
    logic port_stage1_n;
    logic port_stage2_n;

    always_ff @(posedge clk or negedge rst_pin_n) begin
      if (!rst_pin_n) begin
        port_stage1_n <= 1'b0;
        port_stage2_n <= 1'b0;
      end else begin
        port_stage1_n <= 1'b1;
        port_stage2_n <= port_stage1_n;
      end
    end

    // The port stays cleared until every stage has passed the reset on, so
    // that a short pulse leaves no gap before the logic's own reset.
    assign chain_in_n = port_stage2_n;
    assign rst_port_n = test_mode ? rst_pin_n
                      : port_stage2_n && stage1_n && stage2_n && stage3_n && stage4_n;
  end else begin : g_no_port
    assign chain_in_n = rst_pin_n;
    assign rst_port_n = rst_sync_n;
  end

endmodule
