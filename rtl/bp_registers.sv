module bp_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic        reg_sel,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_wr,
  input  logic        reg_rd,
  output logic [15:0] reg_rdata,

  output logic [1:0][2:0] kt,
  output logic [1:0][2:0] kp,

  input  logic [1:0][10:0] ready_peak,
  input  logic [1:0][30:0] ready_q,
  input  logic [1:0][15:0] ready_angle,
  input  logic [1:0]       ready_valid,
  input  logic [1:0][11:0] delta,
  input  logic [1:0][15:0] theta,
  input  logic [1:0][16:0] increment,
  input  logic [1:0]       output_live
);

  // loop gains
  for (genvar b = 0; b < 2; b++) begin : g_loop
    logic       loop_clk;
    logic       write;
    logic [2:0] timing_gain;
    logic [2:0] phase_gain;

    assign kt[b] = timing_gain;
    assign kp[b] = phase_gain;
    assign write = reg_sel && reg_wr && (reg_addr == 6'(32 * b));

    dcb_clock_gate u_gate_loop (.clk(clk), .enable(write), .test_enable(scan_en), .gated_clk(loop_clk));

    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        timing_gain <= 3'd2;
        phase_gain <= 3'd2;
      end else begin
        timing_gain <= reg_wdata[2:0];
        phase_gain <= reg_wdata[6:4];
      end
    end
  end

  // read data in the second cycle after the strobe
  logic       read_pending;
  logic [5:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= reg_sel && reg_rd;
    end
  end

  logic addr_clk;
  dcb_clock_gate u_gate_addr (.clk(clk), .enable(reg_sel && reg_rd), .test_enable(scan_en), .gated_clk(addr_clk));

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else begin
      read_addr <= reg_addr;
    end
  end

  logic        branch;
  logic [15:0] read_value;

  assign branch = read_addr[5];

  always_comb begin
    case (read_addr[4:0])
      5'd0: read_value = {9'd0, kp[branch], 1'b0, kt[branch]};
      5'd1: read_value = {5'd0, ready_peak[branch]};
      5'd2: read_value = {1'b0, ready_q[branch][30:16]};
      5'd3: read_value = ready_q[branch][15:0];
      5'd4: read_value = ready_angle[branch];
      5'd5: read_value = {{4{delta[branch][11]}}, delta[branch]};
      5'd6: read_value = theta[branch];
      5'd7: read_value = increment[branch][15:0];
      5'd8: read_value = {14'd0, output_live[branch], ready_valid[branch]};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_pending ? read_value : 16'd0;
    end
  end

endmodule
