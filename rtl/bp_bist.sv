module bp_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic       bist_active,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_cmp,
  input  logic       bist_clear,

  input  logic [31:0] capture_dl0_even,
  input  logic [31:0] capture_dl0_odd,
  input  logic [31:0] capture_dl1_even,
  input  logic [31:0] capture_dl1_odd,
  input  logic [47:0] capture_hist,

  output logic       hold,
  output logic       mem_bist_en,
  output logic       mem_bist_men,
  output logic       hist_bist_men,
  output logic       mem_bist_wen,
  output logic       mem_bist_ren,
  output logic [8:0] mem_bist_addr,
  output logic       mem_bist_data,
  output logic [4:0] bist_fail
);

  // command registered next to the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      mem_bist_en <= 1'b0;
      mem_bist_men <= 1'b0;
      hist_bist_men <= 1'b0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      mem_bist_addr <= '0;
      mem_bist_data <= 1'b0;
    end else begin
      hold <= bist_active;
      mem_bist_en <= bist_en;
      mem_bist_men <= bist_men;
      hist_bist_men <= bist_men && !bist_addr[8];
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      mem_bist_addr <= bist_addr;
      mem_bist_data <= bist_data;
    end
  end

  // compare follows the read through the macro and its capture flops
  logic [2:0] compare_delay;
  logic [2:0] data_delay;
  logic [2:0] upper_delay;
  logic       clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      data_delay <= '0;
      upper_delay <= '0;
      clear <= 1'b0;
    end else begin
      compare_delay <= {compare_delay[1:0], bist_cmp};
      data_delay <= {data_delay[1:0], bist_data};
      upper_delay <= {upper_delay[1:0], bist_addr[8]};
      clear <= bist_clear;
    end
  end

  logic       expect_one;
  logic [4:0] mismatch;

  assign expect_one = data_delay[2];
  assign mismatch[0] = expect_one ? !(&capture_dl0_even) : (|capture_dl0_even);
  assign mismatch[1] = expect_one ? !(&capture_dl0_odd) : (|capture_dl0_odd);
  assign mismatch[2] = expect_one ? !(&capture_dl1_even) : (|capture_dl1_even);
  assign mismatch[3] = expect_one ? !(&capture_dl1_odd) : (|capture_dl1_odd);
  assign mismatch[4] = !upper_delay[2] && (expect_one ? !(&capture_hist) : (|capture_hist));

  logic fail_clk;
  dcb_clock_gate u_gate_fail (.clk(clk), .enable(clear || compare_delay[2]), .test_enable(scan_en), .gated_clk(fail_clk));

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
