module dcb_adder_tree (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        phase,
  input  logic [3:0][32:0]  sum,
  output logic [20:0]       rounded
);

  logic              level1_clk;
  logic              level2_clk;
  logic [1:0][33:0]  half;
  logic [34:0]       biased;

  // Each level takes I and then Q, one cycle apart, through one register.

  // first level, pairs 0 and 1, pairs 2 and 3
  dcb_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (!phase[1]),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge level1_clk or negedge rst_n) begin
      if (!rst_n) begin
        half[h] <= '0;
      end else begin
        half[h] <= 34'($signed(sum[2*h])) + 34'($signed(sum[2*h+1]));
      end
    end
  end

  // second level, rnd(acc, 14) kept
  dcb_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (phase[0] ^ phase[1]),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  assign biased = 35'($signed(half[0])) + 35'($signed(half[1])) + 35'd8192;

  always_ff @(posedge level2_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= biased[34:14];
    end
  end

endmodule
