module dcb_ref_select (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic [7:0][15:0]   held_i,
  input  logic [7:0][15:0]   held_q,
  input  logic               select_load,
  input  logic [2:0]         branch_next,
  input  logic               enable_next,
  output logic [15:0]        ref_i,
  output logic [15:0]        ref_q
);

  logic       select_clk;
  logic       stream_clk;
  logic [2:0] branch;
  logic       enable;

  dcb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
      enable <= 1'b0;
    end else begin
      branch <= branch_next;
      enable <= enable_next;
    end
  end

  // z_ref(t) in s(t) + 17, zero with no reference
  dcb_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else if (enable) begin
      ref_i <= held_i[branch];
      ref_q <= held_q[branch];
    end else begin
      ref_i <= '0;
      ref_q <= '0;
    end
  end

endmodule
