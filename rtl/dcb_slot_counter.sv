module dcb_slot_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  branch_valid,
  output logic        started,
  output logic [1:0]  phase,
  output logic [1:0]  phase_next,
  output logic        in_slot,
  output logic        slot_start,
  output logic        slot_end,
  output logic [10:0] position
);

  import dcb_pkg::*;

  logic any_valid;
  logic first_valid;

  assign any_valid = |branch_valid;
  assign first_valid = !started && any_valid;
  assign slot_end = started && phase == 2'd3;

  // phase 0 of slot 0 is the first valid after reset
  always_comb begin
    if (first_valid) begin
      phase_next = 2'd1;
    end else if (started) begin
      phase_next = phase + 2'd1;
    end else begin
      phase_next = phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= 2'd0;
    end else begin
      started <= started || any_valid;
      phase <= phase_next;
    end
  end

  // phase 0 of every slot but the first, which only the valid marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_end;
    end
  end

  assign in_slot = first_valid || slot_start;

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
