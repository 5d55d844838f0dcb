`timescale 1ns/1ps

module axi_timing_tb;

  typedef enum int {
    TOP_READ,
    TOP_WRITE,
    PARTITION_WRITE_BOTH,
    PARTITION_READ,
    PARTITION_WRITE_ONE,
    PARTITION_WRITE_NONE
  } access_kind;

  localparam int kinds = 6;
  localparam int timeout = 64;

  // axi_clk edge after acceptance at which the response rises
  localparam int expected_cycles [kinds] = '{2, 2, 2, 3, 4, 2};

  localparam string kind_names [kinds] = '{
    "top register, read",
    "top register, write",
    "partition register, write of both bytes",
    "partition register, read",
    "partition register, write of one byte",
    "partition register, write with no strobe set"
  };

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  wire  [15:0] scan_out;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        out_sym_start;

  int edge_count = 0;
  int failures = 0;
  int fewest [kinds];
  int most [kinds];
  int samples [kinds];

  // both clocks come from one process so that their rising edges share a time step
  always begin
    #4.34 clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #4.34 clk = 1'b0;
  end

  dcb dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .br0_i(16'd0),
    .br0_q(16'd0),
    .br0_valid(1'b0),
    .br1_i(16'd0),
    .br1_q(16'd0),
    .br1_valid(1'b0),
    .br2_i(16'd0),
    .br2_q(16'd0),
    .br2_valid(1'b0),
    .br3_i(16'd0),
    .br3_q(16'd0),
    .br3_valid(1'b0),
    .br4_i(16'd0),
    .br4_q(16'd0),
    .br4_valid(1'b0),
    .br5_i(16'd0),
    .br5_q(16'd0),
    .br5_valid(1'b0),
    .br6_i(16'd0),
    .br6_q(16'd0),
    .br6_valid(1'b0),
    .br7_i(16'd0),
    .br7_q(16'd0),
    .br7_valid(1'b0),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .out_sym_start(out_sym_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  function automatic void fail(string message);
    $display("FAIL: axi_clk edge %0d: %s", edge_count, message);
    failures++;
  endfunction

  // The outputs are sampled half a cycle before each edge, so that the
  // checks see the values that the edge itself samples, and the inputs change
  // 1 ns after an edge. Driven at the edge itself, a change could reach the
  // slave's registers at that edge in Verilator.
  logic        awready_seen;
  logic        wready_seen;
  logic        arready_seen;
  logic        bvalid_seen;
  logic        rvalid_seen;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;

  task automatic next_edge();
    @(negedge axi_aclk);
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    arready_seen = s_axi_arready;
    bvalid_seen = s_axi_bvalid;
    rvalid_seen = s_axi_rvalid;
    bresp_seen = s_axi_bresp;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;
    @(posedge axi_aclk);
    edge_count++;
    if ($isunknown({awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen}))
      fail("unknown ready or valid");
  endtask

  function automatic void record(access_kind kind, int cycles);
    if (samples[kind] == 0 || cycles < fewest[kind])
      fewest[kind] = cycles;
    if (samples[kind] == 0 || cycles > most[kind])
      most[kind] = cycles;
    samples[kind]++;
    if (cycles != expected_cycles[kind])
      fail($sformatf("%s took %0d cycles, expected %0d", kind_names[kind], cycles, expected_cycles[kind]));
  endfunction

  task automatic write_register(access_kind kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int accepted;
    int waited;

    // address and data together
    s_axi_awaddr <= #1 address;
    s_axi_wdata <= #1 data;
    s_axi_wstrb <= #1 strobe;
    s_axi_awvalid <= #1 1'b1;
    s_axi_wvalid <= #1 1'b1;
    waited = 0;
    do begin
      next_edge();
      waited++;
      if (bvalid_seen)
        fail($sformatf("write 0x%03h: bvalid before acceptance", address));
      if (awready_seen != wready_seen)
        fail($sformatf("write 0x%03h: awready and wready apart", address));
    end while (!(awready_seen && wready_seen) && waited < timeout);
    if (!(awready_seen && wready_seen)) begin
      fail($sformatf("write 0x%03h: timeout on acceptance", address));
      $fatal(1, "AXI TIMING FAIL");
    end
    accepted = edge_count;
    s_axi_awvalid <= #1 1'b0;
    s_axi_wvalid <= #1 1'b0;

    // response
    waited = 0;
    do begin
      next_edge();
      waited++;
    end while (!bvalid_seen && waited < timeout);
    if (!bvalid_seen) begin
      fail($sformatf("write 0x%03h: timeout on response", address));
      $fatal(1, "AXI TIMING FAIL");
    end
    // the valid rose at the edge before the first one that samples it high
    record(kind, edge_count - accepted - 1);
    if ($isunknown(bresp_seen))
      fail($sformatf("write 0x%03h: unknown bresp", address));
    else if (bresp_seen != 2'b00)
      fail($sformatf("write 0x%03h: bresp %b", address, bresp_seen));
  endtask

  task automatic read_register(access_kind kind, logic [11:0] address, logic [31:0] expected_data);
    int accepted;
    int waited;

    // address
    s_axi_araddr <= #1 address;
    s_axi_arvalid <= #1 1'b1;
    waited = 0;
    do begin
      next_edge();
      waited++;
      if (rvalid_seen)
        fail($sformatf("read 0x%03h: rvalid before acceptance", address));
    end while (!arready_seen && waited < timeout);
    if (!arready_seen) begin
      fail($sformatf("read 0x%03h: timeout on acceptance", address));
      $fatal(1, "AXI TIMING FAIL");
    end
    accepted = edge_count;
    s_axi_arvalid <= #1 1'b0;

    // response
    waited = 0;
    do begin
      next_edge();
      waited++;
    end while (!rvalid_seen && waited < timeout);
    if (!rvalid_seen) begin
      fail($sformatf("read 0x%03h: timeout on response", address));
      $fatal(1, "AXI TIMING FAIL");
    end
    // the valid rose at the edge before the first one that samples it high
    record(kind, edge_count - accepted - 1);
    if ($isunknown({rresp_seen, rdata_seen}))
      fail($sformatf("read 0x%03h: unknown rresp or rdata", address));
    else if (rresp_seen != 2'b00)
      fail($sformatf("read 0x%03h: rresp %b", address, rresp_seen));
    else if (rdata_seen != expected_data)
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, rdata_seen, expected_data));
  endtask

  task automatic idle();
    repeat (2)
      next_edge();
  endtask

  initial begin
    string measured;
    string verdict;

    // reset
    repeat (8)
      next_edge();
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;

    // out of reset
    // Each release takes effect at the fourth edge of its own clock, so eight
    // axi_clk edges cover both.
    repeat (8)
      next_edge();

    // top registers
    read_register(TOP_READ, 12'h004, 32'h0000_0208);
    idle();
    write_register(TOP_WRITE, 12'h004, 32'h0000_0305, 4'b1111);
    idle();
    read_register(TOP_READ, 12'h004, 32'h0000_0305);
    idle();
    write_register(TOP_WRITE, 12'h008, 32'h0000_0123, 4'b1111);
    idle();
    read_register(TOP_READ, 12'h008, 32'h0000_0123);
    idle();

    // partition 2, branch 1, loop gains
    read_register(PARTITION_READ, 12'h680, 32'h0000_0022);
    idle();
    write_register(PARTITION_WRITE_BOTH, 12'h680, 32'h0000_0045, 4'b0011);
    idle();
    read_register(PARTITION_READ, 12'h680, 32'h0000_0045);
    idle();
    write_register(PARTITION_WRITE_ONE, 12'h680, 32'h0000_0013, 4'b0001);
    idle();
    read_register(PARTITION_READ, 12'h680, 32'h0000_0013);
    idle();
    write_register(PARTITION_WRITE_NONE, 12'h680, 32'h0000_0077, 4'b0000);
    idle();
    read_register(PARTITION_READ, 12'h680, 32'h0000_0013);
    idle();

    // partition 0, branch 0, loop gains
    write_register(PARTITION_WRITE_BOTH, 12'h400, 32'h0000_0051, 4'b1111);
    idle();
    read_register(PARTITION_READ, 12'h400, 32'h0000_0051);
    idle();

    // summary
    for (int kind = 0; kind < kinds; kind++) begin
      if (samples[kind] == 0)
        measured = "none";
      else if (fewest[kind] == most[kind])
        measured = $sformatf("%0d", fewest[kind]);
      else
        measured = $sformatf("%0d to %0d", fewest[kind], most[kind]);
      if (samples[kind] == 0)
        fail($sformatf("%s not measured", kind_names[kind]));
      verdict = samples[kind] > 0 && fewest[kind] == expected_cycles[kind] && most[kind] == expected_cycles[kind] ? "ok" : "MISMATCH";
      $display("%-46s measured %-6s expected %-3d samples %-3d %s", kind_names[kind], measured, expected_cycles[kind], samples[kind], verdict);
    end
    if (failures > 0)
      $fatal(1, "AXI TIMING FAIL (%0d)", failures);
    $display("AXI TIMING PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $fatal(1, "AXI TIMING FAIL: watchdog");
  end

endmodule
