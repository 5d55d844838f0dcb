module dcb_pair_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] valid,
  input  logic [1:0] pair_valid,
  input  logic       slot_end,
  output logic       in_slot,
  output logic [1:0] in_step
);

  logic       any_valid;
  logic       running;
  logic       slot_start;
  logic [1:0] stray;

  // Own copy of the slot counter's start and phase 0, placed beside the
  // partition's west pins. Only the first slot after a reset waits on the
  // branch valids, which each copy gathers itself.
  assign any_valid = |valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      running <= running || any_valid;
      slot_start <= slot_end;
    end
  end

  assign in_slot = slot_start || (!running && any_valid);

  // a strobe in phases 1 to 3 makes the next slot out of step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray <= '0;
    end else if (in_slot) begin
      stray <= '0;
    end else if (running) begin
      stray <= stray | pair_valid;
    end
  end

  assign in_step = pair_valid & ~stray;

endmodule
