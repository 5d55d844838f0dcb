module dcb_adder_tree (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        phase,
  input  logic [3:0][32:0]  sum_i,
  input  logic [3:0][31:0]  first_q,
  input  logic [3:0][31:0]  product,
  output logic [34:0]       acc_i,
  output logic [34:0]       acc_q
);

  logic              level1_clk;
  logic              level2_clk;
  logic [1:0][33:0]  half_i;
  logic [1:0][33:0]  half_q;

  // first level, pairs 0 and 1, pairs 2 and 3
  // The Q terms of a pair are still two products here, so this level adds four.
  dcb_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge level1_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_i[h] <= '0;
        half_q[h] <= '0;
      end else begin
        half_i[h] <= 34'($signed(sum_i[2*h])) + 34'($signed(sum_i[2*h+1]));
        half_q[h] <= 34'($signed(first_q[2*h])) + 34'($signed(product[2*h]))
                   + 34'($signed(first_q[2*h+1])) + 34'($signed(product[2*h+1]));
      end
    end
  end

  // second level
  dcb_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= 35'($signed(half_i[0])) + 35'($signed(half_i[1]));
      acc_q <= 35'($signed(half_q[0])) + 35'($signed(half_q[1]));
    end
  end

endmodule
