module dcb_slot_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  branch_valid,
  output logic        started,
  output logic [1:0]  phase,
  output logic        in_slot,
  output logic        slot_end,
  output logic [10:0] position
);

  import dcb_pkg::*;

  logic first_valid;

  assign first_valid = !started && (|branch_valid);
  assign in_slot = first_valid || (started && phase == 2'd0);
  assign slot_end = started && phase == 2'd3;

  // phase 0 of slot 0 is the first valid after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= 2'd0;
    end else if (first_valid) begin
      started <= 1'b1;
      phase <= 2'd1;
    end else if (started) begin
      phase <= phase + 2'd1;
    end
  end

  // slot position in the window, valid for the whole slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (slot_end) begin
      if (position == 11'(SYMBOL_LEN - 1)) begin
        position <= '0;
      end else begin
        position <= position + 11'd1;
      end
    end
  end

endmodule
