module dcb_regfile (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               access,
  input  logic               write,
  input  logic               busy,
  input  logic [9:0]         request_word,
  input  logic [31:0]        wdata,
  input  logic [3:0]         wstrb,
  output logic [31:0]        rdata,
  input  logic [7:0]         miss,
  input  logic [7:0]         status_eligible,
  input  logic               status_none,
  input  logic               status_lock,
  input  logic [2:0]         status_ref,
  input  logic [10:0]        status_peak,
  input  logic [7:0][15:0]   status_weight,
  input  logic [7:0][30:0]   status_q,
  input  logic [18:0]        status_recip,
  input  logic               bist_done,
  input  logic               bist_running,
  input  logic [19:0]        bist_fail,
  output logic               bist_start,
  output logic [3:0]         cfg_k,
  output logic [3:0]         cfg_margin,
  output logic [9:0]         cfg_delay
);

  import dcb_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4443_4201;

  logic        write_ctrl;
  logic        write_delay;
  logic        write_status;
  logic        write_bist;
  logic [3:0]  k_next;
  logic [3:0]  margin_next;
  logic [9:0]  delay_next;
  logic        k_bad;
  logic        delay_bad;
  logic        config_clk;
  logic [7:0]  err;
  logic        cfg_err;
  logic [31:0] read_value;
  logic [9:0]  word;

  // The word is copied from the AXI side beside the multiplexer, in the same
  // cycles as the bridge copies the request, so that the read path does not
  // start in the north strip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (!busy) begin
      word <= request_word;
    end
  end

  assign write_ctrl = access && write && word == 10'h001;
  assign write_delay = access && write && word == 10'h002;
  assign write_status = access && write && word == 10'h003;
  assign write_bist = access && write && word == 10'h005;

  // byte lanes merged before the range checks
  assign k_next = wstrb[0] ? wdata[3:0] : cfg_k;
  assign margin_next = wstrb[1] ? wdata[11:8] : cfg_margin;
  assign delay_next = {wstrb[1] ? wdata[9:8] : cfg_delay[9:8],
                       wstrb[0] ? wdata[7:0] : cfg_delay[7:0]};
  assign k_bad = k_next == 4'd0 || k_next > 4'd8;
  assign delay_bad = delay_next < 10'(DELAY_MIN) || delay_next > 10'(DELAY_MAX);

  // configuration
  dcb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_ctrl || write_delay),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k <= 4'd8;
      cfg_margin <= 4'd2;
      cfg_delay <= 10'(DELAY_RESET);
    end else begin
      if (write_ctrl && !k_bad) begin
        cfg_k <= k_next;
        cfg_margin <= margin_next;
      end
      if (write_delay && !delay_bad) begin
        cfg_delay <= delay_next;
      end
    end
  end

  // sticky bits, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= '0;
      cfg_err <= 1'b0;
    end else begin
      if (write_status && wstrb[0]) begin
        err <= (err & ~wdata[7:0]) | miss;
      end else begin
        err <= err | miss;
      end
      if ((write_ctrl && k_bad) || (write_delay && delay_bad)) begin
        cfg_err <= 1'b1;
      end else if (write_status && wstrb[3] && wdata[24]) begin
        cfg_err <= 1'b0;
      end
    end
  end

  assign bist_start = write_bist && wstrb[0] && wdata[0];

  // read data, registered here beside the multiplexer so that the wire to
  // the bridge starts at a register
  always_comb begin
    read_value = '0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {20'd0, cfg_margin, 4'd0, cfg_k};
      10'h002: read_value = {22'd0, cfg_delay};
      10'h003: read_value = {7'd0, cfg_err, 3'd0, status_ref, status_lock, status_none,
                             status_eligible, err};
      10'h004: read_value = {21'd0, status_peak};
      10'h006: read_value = {29'd0, |bist_fail, bist_running, bist_done};
      10'h007: read_value = {12'd0, bist_fail};
      10'h018: read_value = {13'd0, status_recip};
      default: begin
        if (word[9:3] == 7'h01) begin
          read_value = {16'd0, status_weight[word[2:0]]};
        end else if (word[9:3] == 7'h02) begin
          read_value = {1'b0, status_q[word[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (access && !write) begin
      rdata <= read_value;
    end
  end

endmodule
