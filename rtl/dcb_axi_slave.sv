module dcb_axi_slave (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         axi_early_n,
  input  logic         port_rst_n,
  input  logic         core_early_n,
  input  logic         scan_en,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         req_toggle,
  output logic         req_write,
  output logic [11:0]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_wstrb,
  input  logic         ack_toggle,
  input  logic         core_up,
  input  logic         core_busy,
  input  logic [31:0]  core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        capture_clk;
  logic        awvalid_r;
  logic        wvalid_r;
  logic        arvalid_r;
  logic [11:0] awaddr_r;
  logic [11:0] araddr_r;
  logic        write_ready;
  logic        read_ready;
  logic        bvalid;
  logic        rvalid;
  logic        read_ready_port;
  logic        write_ready_port;
  logic        accept;
  logic        take_read;
  logic        take_write;
  logic        read_handshake;
  logic        write_handshake;
  logic        answer;
  logic        answered;
  logic        read_last;
  logic        slave_error;

  // valids registered at the pins
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awvalid_r <= 1'b0;
      wvalid_r <= 1'b0;
      arvalid_r <= 1'b0;
    end else begin
      awvalid_r <= s_axi_awvalid;
      wvalid_r <= s_axi_wvalid;
      arvalid_r <= s_axi_arvalid;
    end
  end

  // address and data registers follow the pins until a request is taken,
  // then hold it for the core side
  dcb_clock_gate u_capture_gate (
    .clk         (axi_clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awaddr_r <= '0;
      araddr_r <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      awaddr_r <= s_axi_awaddr;
      araddr_r <= s_axi_araddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  assign req_addr = req_write ? awaddr_r : araddr_r;

  // The AXI reset closes the port from the second stage of its chain and the
  // core reset from the second stage of its own, so the ready outputs are low
  // by the edge at which the logic enters reset.
  assign accept = state == IDLE
               && axi_early_n
               && core_early_n
               && core_up
               && !core_busy
               && ack_toggle == req_toggle
               && !write_ready
               && !read_ready;

  // a read and a write waiting together are taken in turn
  assign take_read = arvalid_r && !(awvalid_r && wvalid_r && read_last);
  assign take_write = awvalid_r && wvalid_r && !take_read;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready <= accept && take_read;
      write_ready <= accept && take_write;
    end
  end

  // The own readies can be high while the pins show the port cleared, so a
  // request is also held back by valids that were low at the edge before and
  // by the early reset output. In normal operation both terms are high
  // whenever a ready is.
  assign read_handshake = read_ready && s_axi_arvalid && arvalid_r && axi_early_n;
  assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid && awvalid_r && wvalid_r && axi_early_n;

  // request to the core domain and the response
  assign slave_error = !core_up;
  assign answer = state == WAIT && (slave_error || (ack_toggle == req_toggle && !core_busy));
  assign answered = (bvalid && s_axi_bready) || (rvalid && s_axi_rready);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      read_last <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (read_handshake || write_handshake) begin
            req_toggle <= !req_toggle;
            req_write <= write_handshake;
            read_last <= read_handshake;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= RESPOND;
            if (req_write) begin
              bvalid <= 1'b1;
              s_axi_bresp <= slave_error ? 2'b10 : 2'b00;
            end else begin
              rvalid <= 1'b1;
              s_axi_rresp <= slave_error ? 2'b10 : 2'b00;
              s_axi_rdata <= slave_error ? 32'd0 : core_rdata;
            end
          end
        end
        default: begin
          if (answered) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // port copies
  // The ready and valid outputs are copies that the pin clears at once and
  // that drive only the port. The state above follows the originals, which
  // the synchronized reset clears, so the pin reaches no other logic.
  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      read_ready_port <= 1'b0;
      write_ready_port <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready_port <= accept && take_read;
      write_ready_port <= accept && take_write;
      s_axi_bvalid <= answer ? req_write : answered ? 1'b0 : bvalid;
      s_axi_rvalid <= answer ? !req_write : answered ? 1'b0 : rvalid;
    end
  end

  assign s_axi_arready = read_ready_port;
  assign s_axi_awready = write_ready_port;
  assign s_axi_wready = write_ready_port;

endmodule
