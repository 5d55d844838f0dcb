module dcb_pair_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        decide,
  input  logic        update,
  input  logic        lock,
  input  logic [10:0] peak,
  input  logic [9:0]  delay,
  output logic        ref_sym,
  output logic        ref_upd,
  output logic        ref_lock,
  output logic [10:0] ref_peak,
  output logic [9:0]  ref_delay
);

  import dcb_pkg::*;

  logic decision_clk;

  // the partition's own copy of the boundary decision, loaded with the
  // central one in s(B - 2)
  dcb_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_upd <= 1'b0;
      ref_lock <= 1'b0;
      ref_peak <= '0;
      ref_delay <= 10'(DELAY_RESET);
    end else begin
      ref_upd <= update;
      ref_lock <= lock;
      ref_peak <= peak;
      ref_delay <= delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sym <= 1'b0;
    end else begin
      ref_sym <= decide;
    end
  end

endmodule
