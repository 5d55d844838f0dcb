module dcb_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         slot_start,
  input  logic [10:0]  position,
  input  logic         tag,
  input  logic [15:0]  norm_i,
  input  logic [15:0]  norm_q,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic         out_valid,
  output logic         out_sym_start
);

  import dcb_pkg::*;

  localparam int TAG_DELAY = FIXED_LATENCY - 2;

  logic       running;
  logic       load;
  logic       out_clk;
  logic [4:0] tag_count;

  // slot 0 leaves 26 cycles after its in_slot cycle, which is phase 1 of slot 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (slot_start && position == 11'd6) begin
      running <= 1'b1;
    end
  end

  assign load = running && phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  dcb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= norm_i;
      out_q <= norm_q;
    end
  end

  // symbol tag, delayed by the datapath latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else if (tag) begin
      tag_count <= 5'(TAG_DELAY);
    end else if (tag_count != 5'd0) begin
      tag_count <= tag_count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sym_start <= 1'b0;
    end else begin
      out_sym_start <= tag_count == 5'd1;
    end
  end

endmodule
