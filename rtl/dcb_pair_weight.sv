module dcb_pair_weight (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               odd_next,
  input  logic               aln_valid,
  input  logic [1:0][15:0]   aln_i,
  input  logic [1:0][15:0]   aln_q,
  input  logic               weight_load,
  input  logic [1:0][15:0]   weight_next,
  output logic [1:0][15:0]   weight,
  output logic [1:0][15:0]   held_i,
  output logic [1:0][15:0]   held_q,
  output logic [32:0]        sum
);

  logic               weight_clk;
  logic               first_clk;
  logic               sum_clk;
  logic               odd;
  logic [3:0][15:0]   chain;
  logic [15:0]        factor;
  logic signed [24:0] low_product;
  logic signed [24:0] high_product;
  logic signed [24:0] low_partial;
  logic signed [24:0] high_partial;
  logic signed [31:0] product;
  logic [31:0]        first;

  // own copy of the odd phases, so that the operand select stays local
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= odd_next;
    end
  end

  // capture of the partition outputs as a chain that presents one operand
  // per cycle, i0, i1, q0, q1, so the multiplier has no select in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (aln_valid) begin
      chain <= {aln_q[1], aln_q[0], aln_i[1], aln_i[0]};
    end else begin
      chain <= {16'd0, chain[3:1]};
    end
  end

  assign held_i = {chain[1], chain[0]};
  assign held_q = {chain[3], chain[2]};

  // weights in effect
  dcb_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= weight_next;
    end
  end

  // the weight of the next operand, w0 loaded in phases 3 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= '0;
    end else if (odd) begin
      factor <= weight[0];
    end else begin
      factor <= weight[1];
    end
  end

  // The weight is multiplied a byte at a time and the two partial products
  // are registered, because one 17 x 16 multiply missed setup at the slow
  // corner. They are added in the next cycle ahead of the pair sum.
  assign low_product = $signed({1'b0, factor[7:0]}) * $signed(chain[0]);
  assign high_product = $signed({1'b0, factor[15:8]}) * $signed(chain[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= low_product;
      high_partial <= high_product;
    end
  end

  assign product = (32'(high_partial) <<< 8) + 32'(low_partial);

  // the first product of each pair is held for one cycle
  dcb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (odd),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      first <= product;
    end
  end

  // The pair sum of I is taken in phase 2 and that of Q in phase 0, and the
  // adder tree reads each one cycle later, so I and Q share one register.
  dcb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (!odd),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= $signed(first) + $signed(product);
    end
  end

endmodule
