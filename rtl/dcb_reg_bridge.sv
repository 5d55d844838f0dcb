module dcb_reg_bridge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,
  input  logic               req_toggle,
  input  logic               req_write,
  input  logic [11:0]        req_addr,
  input  logic [31:0]        req_wdata,
  input  logic [3:0]         req_wstrb,
  output logic               ack_toggle,
  output logic               core_up,
  output logic               core_busy,
  output logic [31:0]        core_rdata,
  output logic               top_access,
  output logic               top_write,
  output logic [31:0]        top_wdata,
  output logic [3:0]         top_wstrb,
  input  logic [31:0]        top_rdata,
  output logic [3:0]         reg_sel,
  output logic [5:0]         reg_addr,
  output logic [15:0]        reg_wdata,
  output logic               reg_wr,
  output logic               reg_rd,
  input  logic [3:0][15:0]   reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP_TAKE,
    READ_ISSUED,
    READ_WAIT,
    READ_TAKE,
    WRITE_ISSUED
  } state_t;

  state_t      state;
  logic        request;
  logic        pair_access;
  logic        op_write;
  logic [11:0] op_addr;
  logic [3:0]  op_strb;
  logic [31:0] op_wdata;
  logic [15:0] pair_rdata;
  logic [15:0] merged;

  // A request is a toggle level from the AXI side. The core sees each level
  // for two cycles, so only a difference from the last acknowledge counts.
  // The request is copied in every idle cycle and decoded from the copy, so
  // that the paths from the AXI side end on registers here.
  assign request = core_up && axi_rst_n && state == IDLE && req_toggle != ack_toggle;
  assign pair_access = op_addr[11:10] == 2'b01;
  assign top_access = state == DECODE && !pair_access;
  assign core_busy = state != IDLE;

  // top register file port
  assign top_write = op_write;
  assign top_wdata = op_wdata;
  assign top_wstrb = op_strb;

  // partitions drive zero unless they answer a read
  assign pair_rdata = reg_rdata[0] | reg_rdata[1] | reg_rdata[2] | reg_rdata[3];
  assign merged = {op_strb[1] ? op_wdata[15:8] : pair_rdata[15:8],
                   op_strb[0] ? op_wdata[7:0] : pair_rdata[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_toggle <= 1'b0;
      core_rdata <= '0;
      op_write <= 1'b0;
      op_addr <= '0;
      op_strb <= '0;
      op_wdata <= '0;
      reg_sel <= '0;
      reg_addr <= '0;
      reg_wdata <= '0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      case (state)
        IDLE: begin
          op_write <= req_write;
          op_addr <= req_addr;
          op_strb <= req_wstrb;
          op_wdata <= req_wdata;
          if (!core_up || !axi_rst_n) begin
            // requests left over from either reset are dropped
            ack_toggle <= req_toggle;
          end else if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (top_access && op_write) begin
            ack_toggle <= req_toggle;
            state <= IDLE;
          end else if (top_access) begin
            // the register file registers its read data in this cycle
            state <= TOP_TAKE;
          end else begin
            reg_addr <= op_addr[7:2];
            reg_wdata <= op_wdata[15:0];
            core_rdata <= '0;
            if (op_write && op_strb[1:0] == 2'b00) begin
              ack_toggle <= req_toggle;
              state <= IDLE;
            end else begin
              reg_sel <= 4'b0001 << op_addr[9:8];
              if (op_write && op_strb[1:0] == 2'b11) begin
                reg_wr <= 1'b1;
                state <= WRITE_ISSUED;
              end else begin
                reg_rd <= 1'b1;
                state <= READ_ISSUED;
              end
            end
          end
        end
        TOP_TAKE: begin
          core_rdata <= top_rdata;
          ack_toggle <= req_toggle;
          state <= IDLE;
        end
        READ_ISSUED: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_TAKE;
        end
        READ_TAKE: begin
          if (op_write) begin
            // partial write, read-modify-write of the 16-bit register
            reg_wdata <= merged;
            reg_wr <= 1'b1;
            state <= WRITE_ISSUED;
          end else begin
            core_rdata <= {16'd0, pair_rdata};
            reg_sel <= '0;
            ack_toggle <= req_toggle;
            state <= IDLE;
          end
        end
        default: begin
          reg_sel <= '0;
          ack_toggle <= req_toggle;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
