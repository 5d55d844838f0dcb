module bp_delay_line
  import dcb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] lane_phase,

  input  logic [9:0] w_next,
  input  logic       slot_run,
  input  logic [9:0] s1_delay,
  input  logic       s1_y0_ok,
  input  logic       s1_read_one,
  input  logic       s1_read_two,
  input  logic       s2_read_one,
  input  logic       s2_read_two,

  input  logic [31:0] dout_even,
  input  logic [31:0] dout_odd,
  output logic [8:0]  mem_addr,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic        men_even,
  output logic        men_odd,
  output logic [31:0] capture_even,
  output logic [31:0] capture_odd,

  output logic [9:0]            lane_w,
  output logic [31:0]           far_sample,
  output logic [TAPS-1:0][31:0] tap_next,
  output logic [TAPS-1:0][31:0] taps
);

  logic [9:0] tap_address;
  logic       tap_bank;

  assign tap_address = lane_w - s1_delay + 10'(TAPS_HALF - 1);

  // read data straight into flops at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_even <= '0;
      capture_odd <= '0;
    end else begin
      capture_even <= dout_even;
      capture_odd <= dout_odd;
    end
  end

  // one access per phase: old sample, write, newest tap, second tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      men_even <= 1'b0;
      men_odd <= 1'b0;
      tap_bank <= 1'b0;
    end else begin
      case (lane_phase)
        2'd3: begin
          mem_addr <= w_next[9:1];
          mem_wen <= 1'b0;
          mem_ren <= 1'b1;
          men_even <= slot_run && !w_next[0];
          men_odd <= slot_run && w_next[0];
        end
        2'd0: begin
          mem_wen <= 1'b1;
          mem_ren <= 1'b0;
          men_even <= slot_run && !lane_w[0];
          men_odd <= slot_run && lane_w[0];
        end
        2'd1: begin
          mem_addr <= tap_address[9:1];
          mem_wen <= 1'b0;
          mem_ren <= 1'b1;
          men_even <= s1_read_one && !tap_address[0];
          men_odd <= s1_read_one && tap_address[0];
          tap_bank <= tap_address[0];
        end
        default: begin
          mem_addr <= tap_bank ? mem_addr : mem_addr - 9'd1;
          mem_wen <= 1'b0;
          mem_ren <= 1'b1;
          men_even <= s1_read_two && tap_bank;
          men_odd <= s1_read_two && !tap_bank;
        end
      endcase
    end
  end

  logic w_clk;
  dcb_clock_gate u_gate_w (.clk(clk), .enable(lane_phase == 2'd3), .test_enable(scan_en), .gated_clk(w_clk));

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_w <= 10'h3ff;
    end else begin
      lane_w <= w_next;
    end
  end

  // x(t - 1024) for the correlator, zero until the line has filled
  assign far_sample = !s1_y0_ok ? 32'd0 : lane_w[0] ? capture_odd : capture_even;

  // tap cache, index 0 is the newest tap
  logic [31:0] newest;
  logic [31:0] second;

  assign newest = tap_bank ? capture_odd : capture_even;
  assign second = tap_bank ? capture_even : capture_odd;

  always_comb begin
    tap_next = taps;
    if (s2_read_one) begin
      tap_next[0] = newest;
      for (int j = 1; j < TAPS; j++) begin
        tap_next[j] = taps[j - 1];
      end
      if (s2_read_two) begin
        tap_next[1] = second;
        for (int j = 2; j < TAPS; j++) begin
          tap_next[j] = taps[j - 2];
        end
      end
    end
  end

  logic cache_clk;
  dcb_clock_gate u_gate_cache (.clk(clk), .enable(lane_phase == 2'd1 && s2_read_one), .test_enable(scan_en), .gated_clk(cache_clk));

  always_ff @(posedge cache_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        taps[j] <= '0;
      end
    end else begin
      taps <= tap_next;
    end
  end

endmodule
