module dcb_valid_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_slot,
  input  logic [7:0] in_step,
  output logic [7:0] miss,
  output logic [7:0] step_full
);

  import dcb_pkg::*;

  logic [7:0][10:0] step_count;
  logic             count_clk;

  assign miss = in_slot ? ~in_step : 8'h00;

  // slots since the last miss, counted in the slot's first cycle only
  dcb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (in_slot),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_branch
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_count[b] <= '0;
      end else begin
        if (!in_step[b]) begin
          step_count[b] <= '0;
        end else if (!step_full[b]) begin
          step_count[b] <= step_count[b] + 11'd1;
        end
      end
    end

    assign step_full[b] = step_count[b] == 11'(SYMBOL_LEN);
  end

endmodule
