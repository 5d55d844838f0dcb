module bp_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_slot,
  input  logic [1:0] cycle_phase,

  input  logic [15:0] in0_i,
  input  logic [15:0] in0_q,
  input  logic        in0_valid,
  input  logic [15:0] in1_i,
  input  logic [15:0] in1_q,
  input  logic        in1_valid,

  output logic [31:0] sample0,
  output logic [31:0] sample1
);

  logic [31:0] capture1;
  logic        sample_clk;
  logic        late_clk;

  // west edge capture, out-of-step samples enter as zero
  dcb_clock_gate u_gate_sample (.clk(clk), .enable(in_slot), .test_enable(scan_en), .gated_clk(sample_clk));

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= '0;
      capture1 <= '0;
    end else begin
      sample0 <= in0_valid ? {in0_i, in0_q} : 32'd0;
      capture1 <= in1_valid ? {in1_i, in1_q} : 32'd0;
    end
  end

  // branch 1 runs two cycles behind branch 0
  dcb_clock_gate u_gate_late (.clk(clk), .enable(cycle_phase == 2'd2), .test_enable(scan_en), .gated_clk(late_clk));

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample1 <= '0;
    end else begin
      sample1 <= capture1;
    end
  end

endmodule
