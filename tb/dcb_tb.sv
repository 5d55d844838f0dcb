module dcb_tb;

  import dcb_pkg::*;
  import dcb_model_pkg::*;
  import dcb_tb_pkg::*;

  localparam int LATENCY = FIXED_LATENCY;
  localparam int AXI_TIMEOUT = 400;
  localparam int TAG_GAP_MAX = 2176;
  localparam int BIST_DONE_EDGE = 5133;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_DELAY = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00c;
  localparam logic [11:0] A_REFPEAK = 12'h010;
  localparam logic [11:0] A_BISTCTL = 12'h014;
  localparam logic [11:0] A_BISTSTA = 12'h018;
  localparam logic [11:0] A_BISTFAIL = 12'h01c;
  localparam logic [11:0] A_WEIGHT = 12'h020;
  localparam logic [11:0] A_QUAL = 12'h040;
  localparam logic [11:0] A_RECIP = 12'h060;

  // pins

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] br_i [BRANCHES];
  logic [15:0] br_q [BRANCHES];
  logic br_valid [BRANCHES];
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic out_sym_start;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  dcb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .br0_i         (br_i[0]),
    .br0_q         (br_q[0]),
    .br0_valid     (br_valid[0]),
    .br1_i         (br_i[1]),
    .br1_q         (br_q[1]),
    .br1_valid     (br_valid[1]),
    .br2_i         (br_i[2]),
    .br2_q         (br_q[2]),
    .br2_valid     (br_valid[2]),
    .br3_i         (br_i[3]),
    .br3_q         (br_q[3]),
    .br3_valid     (br_valid[3]),
    .br4_i         (br_i[4]),
    .br4_q         (br_q[4]),
    .br4_valid     (br_valid[4]),
    .br5_i         (br_i[5]),
    .br5_q         (br_q[5]),
    .br5_valid     (br_valid[5]),
    .br6_i         (br_i[6]),
    .br6_q         (br_q[6]),
    .br6_valid     (br_valid[6]),
    .br7_i         (br_i[7]),
    .br7_q         (br_q[7]),
    .br7_valid     (br_valid[7]),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .out_sym_start (out_sym_start),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // clocks, axi_aclk rising on every second rising edge of clk

  real period_ns = 8.68;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // bench state

  string test;
  string tests [$];
  int errors = 0;
  int mismatches = 0;
  dcb_stimulus stim;
  dcb_model model;
  dcb_model shadow;

  bit traffic = 1'b0;
  longint grid_origin = 0;
  longint stim_index = 0;
  bit counting = 1'b0;
  longint start_cycle = -1;
  longint c0 = 0;
  longint counter_slot = -1;
  longint segment_offset = 0;
  longint pending_restart = -1;
  bit slip [BRANCHES];
  bit late_valid [BRANCHES];
  bit stop [BRANCHES];
  longint spike_slot [BRANCHES];
  longint spike_cycle [BRANCHES];
  int spike_taps [BRANCHES];
  int sample_i [BRANCHES];
  int sample_q [BRANCHES];

  // configuration as written, for the models of new segments
  int cfg_k = 8;
  int cfg_margin = 2;
  int cfg_delay = DELAY_RESET;
  int cfg_kt [BRANCHES];
  int cfg_kp [BRANCHES];

  // comparison windows, by the cycle in which the model slot was pushed
  longint freeze_cycle = 64'h7fffffffffffffff;
  longint thaw_cycle = 64'h7fffffffffffffff;

  typedef struct {
    longint cycle;
    longint slot;
    longint push;
    int out_i;
    int out_q;
    bit tag;
    bit shadowed;
    int shadow_i;
    int shadow_q;
  } expect_t;

  expect_t expected [$];

  int record_i [];
  int record_q [];
  bit record_tag [];
  longint tag_slots [$];
  longint deviation_slot [$];
  longint deviation_cycle [$];
  int deviation_size [$];

  // per input slot, branch 0's transmit index and the model's lock
  longint record_source [];
  bit record_lock [];

  // per input slot and branch, the sample as captured, while a test asks for it
  int trace_i [];
  int trace_q [];

  longint last_valid_cycle = -1;
  int interval_min = 1000;
  int interval_max = 0;
  bit outputs_must_be_low = 1'b0;
  bit monitoring = 1'b0;

  int messages = 0;

  function automatic void fail(string message);
    errors++;
    messages++;
    if (messages <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int sat(int x);
    return x > 32767 ? 32767 : (x < -32768 ? -32768 : x);
  endfunction

  // a new model segment starts at the slot counter's slot 0
  function automatic void new_segment();
    dcb_model fresh;
    fresh = new();
    fresh.ctrl_k = cfg_k;
    fresh.ctrl_margin = cfg_margin;
    fresh.delay_reg = cfg_delay;
    fresh.loop_kt = cfg_kt;
    fresh.loop_kp = cfg_kp;
    fresh.reset();
    model = fresh;
    shadow = null;
    record_i = new[200000];
    record_q = new[200000];
    record_tag = new[200000];
    record_source = new[200000];
    record_lock = new[200000];
    tag_slots.delete();
    segment_offset = stim_index;
  endfunction

  // branch pins and the model, once per cycle at the falling edge

  function automatic void drive_branches();
    int phase;
    phase = int'((cycle - grid_origin) % 4);
    if (phase < 0)
      phase += 4;

    if (phase == 0) begin
      int clean_i [BRANCHES];
      int clean_q [BRANCHES];
      bit in_step [BRANCHES];
      stim_index++;
      if (!counting && start_cycle >= 0 && cycle >= start_cycle) begin
        counting = 1'b1;
        c0 = cycle;
        counter_slot = 0;
        new_segment();
      end else if (counting) begin
        counter_slot++;
      end
      if (counting && pending_restart == counter_slot) begin
        model.partition_restart();
        pending_restart = -1;
        dcb_macro_pkg::quiet = 1'b0;
      end

      for (int b = 0; b < BRANCHES; b++) begin
        stim.branch_sample(b, stim_index, clean_i[b], clean_q[b]);
        sample_i[b] = clean_i[b];
        sample_q[b] = clean_q[b];
        if (counting && spike_slot[b] == counter_slot) begin
          sample_i[b] = sat(sample_i[b] + 9000);
          sample_q[b] = sat(sample_q[b] - 9000);
          spike_cycle[b] = cycle;
          spike_taps[b] = model.tap_n(b);
        end
        // a valid in phases 1 to 3 of the slot before also puts this slot out of step
        br_valid[b] = !stop[b] && !slip[b];
        in_step[b] = br_valid[b] && (!late_valid[b] || counter_slot == 0);
        late_valid[b] = 1'b0;
        br_i[b] = br_valid[b] ? 16'(sample_i[b]) : 16'($urandom);
        br_q[b] = br_valid[b] ? 16'(sample_q[b]) : 16'($urandom);
      end

      if (counting && counter_slot < trace_i.size() / BRANCHES)
        for (int b = 0; b < BRANCHES; b++) begin
          trace_i[counter_slot * BRANCHES + b] = in_step[b] ? sample_i[b] : 0;
          trace_q[counter_slot * BRANCHES + b] = in_step[b] ? sample_q[b] : 0;
        end

      if (counting && model != null) begin
        expect_t e;
        model.step(sample_i, sample_q, in_step);
        e.cycle = cycle + LATENCY;
        e.slot = counter_slot;
        e.push = cycle;
        e.out_i = model.out_i;
        e.out_q = model.out_q;
        e.tag = model.out_tag;
        if (counter_slot < record_source.size()) begin
          record_source[counter_slot] = stim_index - stim.lag[0] + LEAD;
          record_lock[counter_slot] = model.lock;
        end
        e.shadowed = shadow != null;
        e.shadow_i = 0;
        e.shadow_q = 0;
        if (shadow != null) begin
          shadow.step(clean_i, clean_q, in_step);
          e.shadow_i = shadow.out_i;
          e.shadow_q = shadow.out_q;
        end
        expected.push_back(e);
      end
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        br_valid[b] = phase == 1 && slip[b] && !stop[b];
        if (br_valid[b])
          late_valid[b] = 1'b1;
        br_i[b] = br_valid[b] ? 16'(sample_i[b]) : 16'($urandom);
        br_q[b] = br_valid[b] ? 16'(sample_q[b]) : 16'($urandom);
      end
    end
  endfunction

  function automatic void check_outputs();
    int dut_i;
    int dut_q;
    dut_i = int'($signed(out_i));
    dut_q = int'($signed(out_q));

    if (outputs_must_be_low && (out_valid || out_sym_start || out_i != 0 || out_q != 0))
      fail("outputs not low during core reset");

    while (expected.size() > 0 && expected[0].cycle < cycle) begin
      fail($sformatf("no out_valid for slot %0d", expected[0].slot));
      void'(expected.pop_front());
    end

    if (out_valid) begin
      if (last_valid_cycle >= 0) begin
        int gap;
        gap = int'(cycle - last_valid_cycle);
        if (gap < interval_min)
          interval_min = gap;
        if (gap > interval_max)
          interval_max = gap;
        if (gap != 4)
          fail($sformatf("out_valid interval %0d", gap));
      end
      last_valid_cycle = cycle;
    end

    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      expect_t e;
      bit compare;
      e = expected.pop_front();
      if (!out_valid) begin
        fail($sformatf("no out_valid for slot %0d", e.slot));
        return;
      end
      compare = e.push < freeze_cycle || e.push >= thaw_cycle;
      if (compare && (dut_i != e.out_i || dut_q != e.out_q)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("slot %0d out %0d,%0d expected %0d,%0d", e.slot, dut_i, dut_q, e.out_i, e.out_q));
        else
          errors++;
      end
      if (compare && out_sym_start != e.tag) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("slot %0d out_sym_start %0d expected %0d", e.slot, out_sym_start, e.tag));
        else
          errors++;
      end
      if (e.shadowed && (dut_i != e.shadow_i || dut_q != e.shadow_q)) begin
        deviation_slot.push_back(e.slot);
        deviation_cycle.push_back(cycle);
        deviation_size.push_back((dut_i > e.shadow_i ? dut_i - e.shadow_i : e.shadow_i - dut_i) +
                                 (dut_q > e.shadow_q ? dut_q - e.shadow_q : e.shadow_q - dut_q));
      end
      if (e.slot < record_i.size()) begin
        record_i[e.slot] = dut_i;
        record_q[e.slot] = dut_q;
        record_tag[e.slot] = out_sym_start;
      end
      if (out_sym_start)
        tag_slots.push_back(e.slot);
    end else if (out_valid) begin
      if (counting && cycle < c0 + LATENCY)
        fail($sformatf("out_valid 1, expected 0: %0d cycles before slot 0's output in cycle %0d", c0 + LATENCY - cycle,
                       c0 + LATENCY));
      else
        fail("out_valid 1, expected 0: no slot behind it");
    end

    if (out_sym_start && !out_valid)
      fail("out_sym_start 1 with out_valid 0");
  endfunction

  always @(negedge clk) begin
    if (monitoring)
      check_outputs();
    if (traffic)
      drive_branches();
  end

  // AXI4-Lite master, driven in the middle of the high phase of axi_aclk

  task automatic axi_tick();
    do
      @(negedge clk);
    while (!axi_aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit done;
    int waited;
    axi_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      #1;
      if (s_axi_awready != s_axi_wready)
        fail("awready and wready differ");
      done = s_axi_awready && s_axi_wready;
      axi_tick();
      waited++;
    end while (!done && waited < AXI_TIMEOUT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    forever begin
      #1;
      if (s_axi_bvalid || waited >= AXI_TIMEOUT)
        break;
      axi_tick();
      waited++;
    end
    response = s_axi_bresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write of 0x%03x not answered", address));
      response = 2'b11;
    end
    axi_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_read_accept(address, waited);
    forever begin
      #1;
      if (s_axi_rvalid || waited >= AXI_TIMEOUT)
        break;
      axi_tick();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%03x not answered", address));
      response = 2'b11;
    end
    axi_tick();
  endtask

  // the AR handshake alone, which has taken place when this returns
  task automatic axi_read_accept(input logic [11:0] address, output int waited);
    bit done;
    waited = 0;
    axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      #1;
      done = s_axi_arready;
      axi_tick();
      waited++;
    end while (!done && waited < AXI_TIMEOUT);
    s_axi_arvalid = 1'b0;
  endtask

  // every R beat, once per axi_aclk cycle
  logic [1:0] last_rresp = 2'b00;
  logic [31:0] last_rdata = '0;
  int read_beats = 0;

  always @(negedge clk)
    if (axi_aclk && s_axi_rvalid && s_axi_rready) begin
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      read_beats++;
    end

  logic [1:0] last_bresp = 2'b00;
  int write_beats = 0;

  always @(negedge clk)
    if (axi_aclk && s_axi_bvalid && s_axi_bready) begin
      last_bresp = s_axi_bresp;
      write_beats++;
    end

  // accepting edges at the pins, as cycle numbers
  longint write_taken = -1;
  longint read_taken = -1;

  always @(negedge clk)
    if (axi_aclk) begin
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        write_taken = cycle + 2;
      if (s_axi_arvalid && s_axi_arready)
        read_taken = cycle + 2;
    end

  // the port at every axi_aclk edge while axi_aresetn is low and, out of test mode, up to the fourth edge
  // after it rises
  int axi_release_edges = 100;

  always @(posedge axi_aclk) begin
    if (!axi_aresetn)
      axi_release_edges = 0;
    else if (axi_release_edges < 100)
      axi_release_edges++;
    if (monitoring && (axi_release_edges == 0 || (!test_mode && axi_release_edges <= 4)) &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("awready %0d, wready %0d, arready %0d, bvalid %0d, rvalid %0d at an axi_aclk edge %s",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     axi_release_edges == 0 ? "in AXI reset" :
                     $sformatf("%0d after axi_aresetn rose", axi_release_edges)));
  end

  // the AW and W handshake alone, which has taken place when this returns
  task automatic axi_write_accept(input logic [11:0] address, input logic [31:0] data, output int waited);
    bit done;
    waited = 0;
    axi_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      #1;
      done = s_axi_awready && s_axi_wready;
      axi_tick();
      waited++;
    end while (!done && waited < AXI_TIMEOUT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // a response held by a low ready must stay valid and unchanged
  task automatic hold_response(input bit write, input int hold, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      #1;
      if ((write ? s_axi_bvalid : s_axi_rvalid) || waited >= AXI_TIMEOUT)
        break;
      axi_tick();
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("%s response never came", write ? "write" : "read"));
      return;
    end
    data = s_axi_rdata;
    response = write ? s_axi_bresp : s_axi_rresp;
    repeat (hold) begin
      axi_tick();
      #1;
      if (write && (!s_axi_bvalid || s_axi_bresp != response))
        fail($sformatf("bvalid %0d, bresp %0d with bready low, expected 1, %0d", s_axi_bvalid, s_axi_bresp, response));
      if (!write && (!s_axi_rvalid || s_axi_rresp != response || s_axi_rdata != data))
        fail($sformatf("rvalid %0d, rdata 0x%08x with rready low, expected 1, 0x%08x", s_axi_rvalid, s_axi_rdata,
                       data));
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_tick();
    #1;
    if (write ? s_axi_bvalid : s_axi_rvalid)
      fail($sformatf("%s response still valid after its handshake", write ? "write" : "read"));
    axi_tick();
  endtask

  // a read and a write waiting in the same cycle, where the read goes first
  task automatic axi_race(input logic [11:0] read_address, input logic [11:0] write_address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit read_first);
    bit read_accepted;
    bit write_accepted;
    bit read_done;
    bit write_done;
    read_accepted = 1'b0;
    write_accepted = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    read_first = 1'b0;
    axi_tick();
    s_axi_araddr = read_address;
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(read_done && write_done)) begin
      #1;
      if (s_axi_arvalid && s_axi_arready) begin
        read_accepted = 1'b1;
        read_first = !write_accepted;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wready)
        write_accepted = 1'b1;
      if (s_axi_rvalid && !read_done) begin
        read_data = s_axi_rdata;
        read_done = 1'b1;
      end
      if (s_axi_bvalid)
        write_done = 1'b1;
      axi_tick();
      if (read_accepted)
        s_axi_arvalid = 1'b0;
      if (write_accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  // axi_aresetn low from the middle of an axi_aclk cycle across the given number of
  // edges, or for part of the cycle with none; the master drops its valids with it
  task automatic axi_reset_pulse(int edges);
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    #1;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI ready or response valid still high after axi_aresetn fell");
    if (edges == 0)
      #2;
    repeat (edges)
      axi_tick();
    axi_aresetn = 1'b1;
  endtask

  // the first access after the reset is served, and nothing else is answered
  task automatic first_access(input logic [11:0] address, input logic [31:0] expected, input int writes,
                              input int reads, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00 || data != expected)
      fail($sformatf("%s: first read of 0x%03x gives 0x%08x, response %0d, expected 0x%08x", what, address, data,
                     response, expected));
    repeat (8)
      axi_tick();
    if (write_beats != writes || read_beats != reads + 1)
      fail($sformatf("%s: %0d write and %0d read responses where the first read alone is answered", what,
                     write_beats - writes, read_beats - reads));
  endtask

  // a write of LOOP of branch 3 shown from this cycle on
  task automatic show_loop_write(input logic [31:0] data);
    s_axi_awaddr = pair_address(3, 0);
    s_axi_wdata = data;
    s_axi_wstrb = 4'h3;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  // a write shown with the ready low at the given number of edges, withdrawn as axi_aresetn falls
  task automatic withdrawn_write(input int shown, input int edges);
    int writes;
    int reads;
    bit taken;
    string what;
    what = $sformatf("write withdrawn after %0d edges, reset across %0d", shown, edges);
    writes = write_beats;
    reads = read_beats;
    taken = 1'b0;
    axi_tick();
    show_loop_write(32'h16);
    repeat (shown) begin
      #1;
      if (s_axi_awready && s_axi_wready)
        taken = 1'b1;
      axi_tick();
    end
    axi_reset_pulse(edges);
    if (taken)
      fail($sformatf("%s: accepted before the withdrawal, so the case was not reached", what));
    first_access(pair_address(3, 0), 32'h22, writes, reads, what);
  endtask

  // a transaction accepted at edge A, with axi_aresetn falling after edge A + after
  task automatic dropped_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int after,
                                input int edges);
    int writes;
    int reads;
    int waited;
    writes = write_beats;
    reads = read_beats;
    if (write)
      axi_write_accept(address, data, waited);
    else
      axi_read_accept(address, waited);
    repeat (after)
      axi_tick();
    axi_reset_pulse(edges);
    first_access(address, data, writes, reads, $sformatf("%s of 0x%03x, reset from edge A + %0d across %0d edges",
                                                         write ? "write" : "read", address, after + 1, edges));
  endtask

  // A response held by low readies across an AXI reset must not come back. The
  // readies stay low well past the release, because a response left in the slave
  // reaches the pins only once the port copies are out of reset.
  task automatic held_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int edges);
    int writes;
    int reads;
    int waited;
    string what;
    what = $sformatf("%s of 0x%03x held across an AXI reset of %0d edges", write ? "write" : "read", address, edges);
    writes = write_beats;
    reads = read_beats;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write)
      axi_write_accept(address, data, waited);
    else
      axi_read_accept(address, waited);
    while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (!(write ? s_axi_bvalid : s_axi_rvalid))
      fail($sformatf("%s: never answered", what));
    axi_tick();
    axi_reset_pulse(edges);
    for (int i = 1; i <= 16; i++) begin
      axi_tick();
      if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("%s: bvalid %0d, rvalid %0d, awready %0d, arready %0d %0d axi_clk edges after axi_aresetn rose",
                       what, s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_arready, i));
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    first_access(address, data, writes, reads, what);
  endtask

  // A write shown at edge A with its ready low and withdrawn as axi_aresetn
  // pulses between A and A + 1, which no edge samples. From A + 1 the master
  // shows new requests, which may be taken only at edges at which the pins
  // show their readies high.
  task automatic shown_before_pulse();
    axi_tick();
    show_loop_write(32'h16);
    #1;
    if (s_axi_awready || s_axi_wready)
      fail("write shown before a short AXI reset: ready already high, so the case was not reached");
    axi_tick();
    axi_reset_pulse(0);
  endtask

  // a new write after the pulse, withdrawn in a second AXI reset
  task automatic write_between_pulses();
    int writes;
    int reads;
    string what;
    what = "write shown between two AXI resets";
    writes = write_beats;
    reads = read_beats;
    shown_before_pulse();
    axi_tick();
    show_loop_write(32'h74);
    repeat (2) begin
      #1;
      if (s_axi_awready || s_axi_wready)
        fail($sformatf("%s: ready high in the short reset", what));
      axi_tick();
    end
    axi_reset_pulse(12);
    first_access(pair_address(3, 0), 32'h22, writes, reads, what);
  endtask

  // a read and a write of CTRL shown together after an AXI reset, where the
  // read goes first and returns the old value
  task automatic ctrl_race_after_reset(input int k, input int margin, input string what);
    logic [31:0] value;
    logic [31:0] data;
    bit read_first;
    value = 32'(cfg_k | (cfg_margin << 8));
    axi_race(A_CTRL, A_CTRL, 32'(k | (margin << 8)), data, read_first);
    cfg_k = k;
    cfg_margin = margin;
    model.write_ctrl(k, margin);
    if (!read_first || data != value)
      fail($sformatf("%s: read first %0d, read 0x%08x, expected 1, 0x%08x", what, read_first, data, value));
  endtask

  // requests withdrawn in an AXI reset, and accepted ones whose response it drops
  task automatic axi_withdraw();
    int lengths [3] = '{0, 1, 6};
    int k;
    int margin;
    wait_quiet();
    set_loop(3, 2, 2);
    for (int shown = 1; shown <= 2; shown++)
      foreach (lengths[i])
        withdrawn_write(shown, lengths[i]);

    // the write is performed, its response is lost
    lengths = '{0, 1, 3};
    k = 7;
    margin = 15;
    for (int after = 0; after <= 1; after++)
      foreach (lengths[i]) begin
        wait_quiet();
        dropped_access(1'b1, A_CTRL, 32'(k | (margin << 8)), after, lengths[i]);
        cfg_k = k;
        cfg_margin = margin;
        model.write_ctrl(k, margin);
        k--;
        margin--;
      end
    for (int after = 0; after <= 1; after++)
      foreach (lengths[i]) begin
        dropped_access(1'b0, A_ID, 32'h44434201, after, lengths[i]);
        dropped_access(1'b0, pair_address(3, 0), 32'h22, after, lengths[i]);
      end

    // responses held by the master across the reset and after it
    lengths = '{0, 1, 6};
    k = 4;
    foreach (lengths[i]) begin
      held_across_reset(1'b0, A_ID, 32'h44434201, lengths[i]);
      held_across_reset(1'b0, pair_address(3, 0), 32'h22, lengths[i]);
      wait_quiet();
      held_across_reset(1'b1, A_CTRL, 32'(k | (k << 8)), lengths[i]);
      cfg_k = k;
      cfg_margin = k;
      model.write_ctrl(k, k);
      k--;
    end

    // a read served last, and a pulse that misses every edge
    wait_quiet();
    axi_tick();
    axi_reset_pulse(0);
    ctrl_race_after_reset(5, 1, "read and write together after an AXI reset");

    // requests shown after a pulse that no edge sees, with a write waiting before it
    write_between_pulses();
    wait_quiet();
    shown_before_pulse();
    ctrl_race_after_reset(5, 8, "read and write shown after a short AXI reset");
    expect_register(A_CTRL, 32'hffffffff, 32'h805, "CTRL written after a short AXI reset");
    expect_register(pair_address(3, 0), 32'hffff, 32'h22, "LOOP after a write withdrawn in a short AXI reset");
    set_ctrl(5, 1);
    set_loop(3, 1, 3);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response != 2'b00)
      fail($sformatf("write of 0x%03x answered %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read of 0x%03x answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data & mask, value & mask));
  endtask

  function automatic logic [11:0] pair_address(int b, int index);
    return 12'(12'h400 + 12'h100 * (b / 2) + 4 * (32 * (b % 2) + index));
  endfunction

  // configuration writes, given to the model in the slot in which they are in effect

  task automatic set_loop(int b, int kt, int kp);
    write_register(pair_address(b, 0), 32'(kt | (kp << 4)));
    cfg_kt[b] = kt;
    cfg_kp[b] = kp;
    if (model != null)
      model.write_loop(b, kt, kp);
  endtask

  task automatic set_all_loops(int kt, int kp);
    for (int b = 0; b < BRANCHES; b++)
      set_loop(b, kt, kp);
  endtask

  task automatic set_ctrl(int k, int margin);
    write_register(A_CTRL, 32'(k | (margin << 8)));
    cfg_k = k;
    cfg_margin = margin;
    if (model != null)
      model.write_ctrl(k, margin);
  endtask

  task automatic set_delay(int value);
    write_register(A_DELAY, 32'(value));
    cfg_delay = value;
    if (model != null)
      model.write_delay(value);
  endtask

  function automatic void reset_config();
    cfg_k = 8;
    cfg_margin = 2;
    cfg_delay = DELAY_RESET;
    for (int b = 0; b < BRANCHES; b++) begin
      cfg_kt[b] = 2;
      cfg_kp[b] = 2;
    end
  endfunction

  // waits

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_slot(longint slot);
    while (!(counting && counter_slot >= slot))
      @(negedge clk);
  endtask

  // away from boundaries, window ends and phase updates, so that a register access is unambiguous
  task automatic wait_quiet();
    forever begin
      @(negedge clk);
      if (counting && model != null && model.t - model.last_boundary > 40 && model.slots_to_boundary() > 80 &&
          model.t % SYMBOL_LEN > 24 && model.t % SYMBOL_LEN < SYMBOL_LEN - 80)
        break;
    end
  endtask

  // bring-up and traffic

  // power-up: the resets are asserted a few cycles in, so that every
  // asynchronously reset register sees an active edge
  task automatic bring_up();
    reset_config();
    wait_cycles(3);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(6);
    axi_aresetn = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(6);
    dcb_macro_pkg::checking = 1'b1;
    monitoring = 1'b1;
  endtask

  task automatic start_traffic();
    grid_origin = cycle + 2;
    start_cycle = grid_origin;
    traffic = 1'b1;
    wait_slot(0);
  endtask

  // core reset pin low for some cycles, released so that the first valid after the
  // synchronized release starts slot 0, or comes late cycles after the earliest
  // cycle in which it could; in test mode the synchronizer is bypassed
  task automatic core_reset(int length, int late = 0);
    longint asserted;
    longint released;
    int lag;
    lag = test_mode ? 0 : 4;
    asserted = cycle;
    rst_n = 1'b0;
    counting = 1'b0;
    start_cycle = -1;
    model = null;
    shadow = null;
    while (expected.size() > 0 && expected[$].cycle >= asserted + (test_mode ? 1 : lag))
      void'(expected.pop_back());
    wait_cycles(5);
    outputs_must_be_low = 1'b1;
    last_valid_cycle = -1;
    reset_config();
    repeat (length) begin
      @(negedge clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high during core reset");
    end
    while ((cycle - grid_origin) % 4 != ((test_mode ? 1 : 0) + 4 - late) % 4)
      @(negedge clk);
    released = cycle;
    rst_n = 1'b1;
    start_cycle = released + (test_mode ? 3 : lag);
    wait_cycles(4);
    outputs_must_be_low = 1'b0;
    $display("core reset from cycle %0d, released in cycle %0d", asserted, released);
  endtask

  // the stuck bit goes into the history macro of a partition unless the delay-line names are found
  function automatic int pick_macro(int pair, output int fail_bit);
    int fallback;
    fallback = -1;
    fail_bit = -1;
    foreach (dcb_macro_pkg::paths[i]) begin
      string path;
      path = dcb_macro_pkg::paths[i];
      if (!contains(path, $sformatf("u_pair%0d", pair)) && !contains(path, $sformatf("u_pair[%0d]", pair)))
        continue;
      if (contains(path, "dl1_odd")) begin
        fail_bit = 5 * pair + 3;
        return i;
      end
      if (dcb_macro_pkg::words[i] == 256)
        fallback = i;
    end
    fail_bit = 5 * pair + 4;
    return fallback;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // BIST run from the start write to DONE, polled over AXI, with one read placed so that it is
  // accepted probe cycles after the start write
  task automatic run_bist(input bit poke, input bit follow, input int probe, output longint start,
                          output longint done, output logic [31:0] status);
    logic [31:0] data;
    bit running_seen;
    bit probed;
    longint taken;
    running_seen = 1'b0;
    probed = 1'b0;
    start = cycle;
    freeze_cycle = cycle - 4 * 8;
    write_register(A_BISTCTL, 32'h1);
    taken = write_taken;

    // the hold begins within 8 cycles of the response, so a few slots go unchecked
    if (follow) begin
      model.hold();
      thaw_cycle = cycle + 64;
      wait_cycles(10);
      dcb_macro_pkg::quiet = 1'b1;
    end
    forever begin
      bit placed;
      bit done_due;
      placed = 1'b0;

      // The read is shown one tick after this wait, and an idle slave samples it, raises ready and
      // accepts it at the next three axi_aclk edges, so the wait ends eight cycles before the target.
      if (!probed && cycle + 32 >= taken + probe) begin
        while (cycle < taken + probe - 8)
          @(negedge clk);
        probed = 1'b1;
        placed = 1'b1;
      end

      read_register(A_BISTSTA, data);
      if (placed && read_taken != taken + probe)
        fail($sformatf("BISTSTA read accepted %0d cycles after the start write, placed for %0d",
                       read_taken - taken, probe));

      // the value returned is that of the second core cycle after the accepting edge
      done_due = read_taken + 1 >= taken + BIST_DONE_EDGE;
      if (done_due && data[1:0] != 2'b01)
        fail($sformatf("BISTSTA reads 0x%08x when accepted %0d cycles after the start write, expected DONE",
                       data, read_taken - taken));
      if (!done_due && data[1:0] != 2'b10)
        fail($sformatf("BISTSTA reads 0x%08x when accepted %0d cycles after the start write, expected RUNNING",
                       data, read_taken - taken));
      if (data[1])
        running_seen = 1'b1;

      // a second start in mid-run must be ignored
      if (poke && data[1] && cycle - start > 2000) begin
        write_register(A_BISTCTL, 32'h1);
        poke = 1'b0;
      end
      if (data[0])
        break;
      if (cycle - start > 60000) begin
        fail("BIST never finished");
        break;
      end
    end
    done = cycle;
    status = data;
    if (!running_seen)
      fail("BISTSTA.RUNNING never seen");
    if (data[1])
      fail("RUNNING still set with DONE");
  endtask

  // output analysis against the transmitted stream

  task automatic check_correlation(longint first, longint last, real threshold, string what);
    real best;
    int best_lag;
    real gain_sum;
    real weight_sum;
    real level;
    real energy;
    real acc_r;
    real acc_i;
    best = 0.0;
    best_lag = 0;
    for (int lag = model.delay - 48; lag <= model.delay + 48; lag++) begin
      real c;
      c = correlation(record_i, record_q, stim, int'(first), int'(last), segment_offset + LEAD, lag);
      if (c > best) begin
        best = c;
        best_lag = lag;
      end
    end

    // coherent gain against the weighted mean of the kept branches
    acc_r = 0.0;
    acc_i = 0.0;
    energy = 0.0;
    for (longint t = first; t <= last; t++) begin
      longint m;
      m = t + segment_offset + LEAD - best_lag;
      acc_r += real'(record_i[t]) * stim.tx_i[m] + real'(record_q[t]) * stim.tx_q[m];
      acc_i += real'(record_q[t]) * stim.tx_i[m] - real'(record_i[t]) * stim.tx_q[m];
      energy += real'(stim.tx_i[m]) * stim.tx_i[m] + real'(stim.tx_q[m]) * stim.tx_q[m];
    end
    level = energy > 0.0 ? $sqrt(acc_r * acc_r + acc_i * acc_i) / energy : 0.0;
    gain_sum = 0.0;
    weight_sum = 0.0;
    for (int b = 0; b < BRANCHES; b++) begin
      gain_sum += model.weight[b] * stim.gain[b];
      weight_sum += model.weight[b];
    end
    gain_sum = weight_sum > 0.0 ? gain_sum / weight_sum : 0.0;
    $display("%s: correlation %0.3f at lag %0d, coherent gain %0.3f of %0.3f", what, best, best_lag, level, gain_sum);
    if (best < threshold)
      fail($sformatf("%s: output correlates %0.3f with the transmitted signal, below %0.2f", what, best, threshold));
    if (level < 0.9 * gain_sum)
      fail($sformatf("%s: coherent gain %0.3f below 90%% of %0.3f", what, level, gain_sum));

    // every tag in the range marks the first body sample of a symbol
    foreach (tag_slots[i]) begin
      longint m;
      bit near;
      if (tag_slots[i] < first || tag_slots[i] > last)
        continue;
      m = tag_slots[i] + segment_offset + LEAD - best_lag;
      near = 1'b0;
      for (longint k = m - 2; k <= m + 2; k++)
        if (k >= 0 && k < stim.body_start.size() && stim.body_start[k])
          near = 1'b1;
      if (!near)
        fail($sformatf("%s: tag at slot %0d is not at a symbol body start", what, tag_slots[i]));
    end
  endtask

  task automatic check_tag_spacing(longint from_slot);
    longint previous;
    int count;
    previous = -1;
    count = 0;
    // the first lock moves P by up to 576, so spacing counts from the second tag on
    foreach (tag_slots[i]) begin
      if (tag_slots[i] < from_slot)
        continue;
      if (previous >= 0 && count >= 2) begin
        longint gap;
        gap = tag_slots[i] - previous;
        if (gap < SYMBOL_LEN - 1 || gap > SYMBOL_LEN + 1)
          fail($sformatf("tags at slots %0d and %0d are %0d apart", previous, tag_slots[i], gap));
      end
      previous = tag_slots[i];
      count++;
    end
    if (count < 4)
      fail($sformatf("only %0d tags after slot %0d", count, from_slot));
  endtask

  // normalized correlation of 16 output samples from slot t onwards (or back) with the
  // branch 0 input that a delay of D slots would have made them from
  function automatic real delay_match(longint t, int delay, bit backward, longint last);
    real acc_r;
    real acc_i;
    real power_out;
    real power_tx;
    acc_r = 0.0;
    acc_i = 0.0;
    power_out = 0.0;
    power_tx = 0.0;
    for (int j = 0; j < 16; j++) begin
      longint u;
      longint m;
      real oi;
      real oq;
      real ti;
      real tq;
      u = backward ? t - j : t + j;
      if (u < 0 || u > last || u - delay < 0)
        return 0.0;
      m = record_source[u - delay];
      if (m < 0 || m >= stim.tx_i.size())
        return 0.0;
      oi = real'(record_i[u]);
      oq = real'(record_q[u]);
      ti = real'(stim.tx_i[m]);
      tq = real'(stim.tx_q[m]);
      acc_r += oi * ti + oq * tq;
      acc_i += oq * ti - oi * tq;
      power_out += oi * oi + oq * oq;
      power_tx += ti * ti + tq * tq;
    end
    if (power_out == 0.0 || power_tx == 0.0)
      return 0.0;
    return $sqrt((acc_r * acc_r + acc_i * acc_i) / (power_out * power_tx));
  endfunction

  // symbol position of transmit sample m, for messages
  function automatic int tx_position(longint m);
    for (longint k = m; k >= 0 && k > m - SYMBOL_LEN; k--)
      if (stim.body_start[k])
        return m - k < DELAY_LINE_LEN ? int'(m - k) + CP_LEN : int'(m - k) - DELAY_LINE_LEN;
    return -1;
  endfunction

  // Every tag must open a symbol body of the reference that the output carries whole while
  // locked, and every such body must have its tag. The delay of each output sample is found
  // from the data, against the stimulus, among the delays that the test wrote. This needs
  // every branch on one lag.
  task automatic check_windows(longint first, longint last, int delays [$], output int bodies);
    int delay_of [];
    int candidates [$];
    int filled;
    longint previous;

    foreach (delays[i])
      for (int k = -2; k <= 2; k++)
        candidates.push_back(delays[i] + k);
    delay_of = new[last + 1];
    for (longint t = 0; t <= last; t++) begin
      delay_of[t] = -1;
      if (t < first || (record_i[t] == 0 && record_q[t] == 0))
        continue;
      if (t > first && delay_of[t - 1] >= 0 &&
          (delay_match(t, delay_of[t - 1], 1'b0, last) > 0.9 || delay_match(t, delay_of[t - 1], 1'b1, last) > 0.9)) begin
        delay_of[t] = delay_of[t - 1];
        continue;
      end
      foreach (candidates[i])
        if (delay_match(t, candidates[i], 1'b0, last) > 0.9 || delay_match(t, candidates[i], 1'b1, last) > 0.9)
          delay_of[t] = candidates[i];
    end

    // the zero samples after a reload belong to the new delay
    filled = 0;
    for (longint t = last - 1; t >= first; t--) begin
      if (delay_of[t] < 0 && record_i[t] == 0 && record_q[t] == 0 && delay_of[t + 1] >= 0 && filled < TAPS) begin
        delay_of[t] = delay_of[t + 1];
        filled++;
      end else if (delay_of[t] >= 0) begin
        filled = 0;
      end
    end

    bodies = 0;
    previous = -1;
    for (longint s = first; s <= last; s++) begin
      bit whole;
      longint m;
      m = delay_of[s] >= 0 ? record_source[s - delay_of[s]] : -1;
      whole = m >= 0 && stim.body_start[m] && s + DELAY_LINE_LEN - 1 <= last;
      for (int j = 0; whole && j < DELAY_LINE_LEN; j++)
        whole = delay_of[s + j] == delay_of[s] && record_source[s + j - delay_of[s]] == m + j && record_lock[s + j];
      if (whole)
        bodies++;
      if (record_tag[s] && !whole) begin
        if (m < 0)
          fail($sformatf("tag at slot %0d on a sample that matches no written D", s));
        else
          fail($sformatf("tag at slot %0d on symbol position %0d (D = %0d), not on a body start carried whole while locked",
                         s, tx_position(m), delay_of[s]));
      end
      if (whole && !record_tag[s])
        fail($sformatf("no tag at slot %0d, where a body starts that the output carries whole while locked (D = %0d)",
                       s, delay_of[s]));

      // spacing of successive tags while the lock holds
      if (record_tag[s]) begin
        bit locked;
        bit same_delay;
        longint gap;
        locked = previous >= 0;
        same_delay = previous >= 0;
        for (longint u = previous; locked && u <= s; u++) begin
          locked = record_lock[u];
          if (delay_of[u] >= 0 && delay_of[u] != delay_of[s])
            same_delay = 1'b0;
        end
        gap = s - previous;
        if (locked && (gap < DELAY_LINE_LEN || gap > TAG_GAP_MAX))
          fail($sformatf("tags at slots %0d and %0d are %0d apart", previous, s, gap));
        if (locked && same_delay && (gap < SYMBOL_LEN - 1 || gap > SYMBOL_LEN + 1))
          fail($sformatf("tags at slots %0d and %0d are %0d apart with D unchanged", previous, s, gap));
        previous = s;
      end
    end
  endtask

  task automatic check_top_registers();
    wait_quiet();
    expect_register(A_STATUS, 32'h0000ff00 | (1 << 16) | (1 << 17) | (model.lock ? 7 << 18 : 0),
                    32'((model.eligible << 8) | (model.lock << 17) | ((model.reference < 0 ? 0 : model.reference) << 18) |
                        ((model.weight[0] | model.weight[1] | model.weight[2] | model.weight[3] | model.weight[4] |
                          model.weight[5] | model.weight[6] | model.weight[7]) == 0 ? (1 << 16) : 0)),
                    "STATUS");
    expect_register(A_REFPEAK, 32'h7ff, 32'(model.ref_peak), "REFPEAK");
    for (int b = 0; b < BRANCHES; b++) begin
      expect_register(A_WEIGHT + 4 * b, 32'hffff, 32'(model.weight[b]), $sformatf("WEIGHT%0d", b));
      expect_register(A_QUAL + 4 * b, 32'h7fffffff, 32'(model.quality_used[b]), $sformatf("QUAL%0d", b));
    end
    expect_register(A_RECIP, 32'h7ffff, 32'(model.recip), "RECIP");
    check_pair_registers(1);
    check_pair_registers(6);
  endtask

  // partition registers of one branch, read well after the latest window became ready
  task automatic check_pair_registers(int b);
    longint window;
    int w;
    logic [15:0] expected_value [9];
    logic [31:0] data;
    forever begin
      wait_quiet();
      if (model.t % SYMBOL_LEN > READY_SLOTS + 40)
        break;
    end
    window = (model.t - (SYMBOL_LEN - 1 + READY_SLOTS)) / SYMBOL_LEN;
    w = int'(window % 4);
    expected_value[0] = 16'(cfg_kt[b] | (cfg_kp[b] << 4));
    expected_value[1] = 16'(model.report_peak[w][b]);
    expected_value[2] = 16'(model.report_q[w][b] >> 16);
    expected_value[3] = 16'(model.report_q[w][b]);
    expected_value[4] = 16'(model.report_angle[w][b]);
    expected_value[5] = 16'(model.delta[b]);
    expected_value[6] = 16'(model.theta[b]);
    expected_value[7] = 16'(model.increment[b]);
    expected_value[8] = 16'({model.t - 1 - model.tap_n(b) - OLDEST_TAP >= model.restart_slot &&
                             model.t - 1 - model.reload_slot >= TAPS && !model.held, model.report_valid[w][b]});
    for (int index = 0; index < 9; index++) begin
      if (index == 1 && !model.report_valid[w][b])
        continue;
      read_register(pair_address(b, index), data);
      if (data[15:0] != expected_value[index])
        fail($sformatf("branch %0d register %0d reads 0x%04x, expected 0x%04x", b, index, data[15:0],
                       expected_value[index]));
    end
  endtask

  // peak, quality and angle of every branch for the latest ready window, also of invalid ones
  task automatic check_reports(string what);
    longint window;
    int w;
    logic [31:0] data;
    logic [15:0] expected_value [4];
    forever begin
      @(negedge clk);
      if (counting && model != null && model.t % SYMBOL_LEN > READY_SLOTS + 8 &&
          model.t % SYMBOL_LEN < SYMBOL_LEN - 400 && model.t >= SYMBOL_LEN - 1 + READY_SLOTS)
        break;
    end
    window = (model.t - (SYMBOL_LEN - 1 + READY_SLOTS)) / SYMBOL_LEN;
    w = int'(window % 4);
    if (model.report_window[w] != window)
      fail($sformatf("%s: model has no report of window %0d", what, window));
    for (int b = 0; b < BRANCHES; b++) begin
      longint quality;
      quality = model.search_q[w][b];
      expected_value[0] = 16'(model.report_peak[w][b]);
      expected_value[1] = 16'(quality >> 16);
      expected_value[2] = 16'(quality);
      expected_value[3] = 16'(model.report_angle[w][b]);
      for (int index = 1; index <= 4; index++) begin
        read_register(pair_address(b, index), data);
        if (data[15:0] != expected_value[index - 1])
          fail($sformatf("%s: window %0d branch %0d register %0d reads 0x%04x, expected 0x%04x", what, window, b,
                         index, data[15:0], expected_value[index - 1]));
      end
    end
  endtask

  // PEAK of every branch once per window, against the symbol ends of the stimulus
  int peak_end [BRANCHES];
  longint peak_window = -1;

  // OFDM samples vary in amplitude, so the last few of a prefix can add less to q than the unmatched
  // products next to the peak. The largest q then lies up to 7 samples from the symbol end in ofdm_edge.
  localparam int PEAK_SPREAD = 8;

  task automatic check_peaks(string what);
    longint window;
    string line;
    if (peak_window < 0 || !counting || model == null ||
        model.t < SYMBOL_LEN * (peak_window + 1) + READY_SLOTS + 40)
      return;

    window = (model.t - (SYMBOL_LEN - 1 + READY_SLOTS)) / SYMBOL_LEN;
    if (window != peak_window || model.t % SYMBOL_LEN >= SYMBOL_LEN - 400) begin
      fail($sformatf("%s: PEAK of window %0d not read before slot %0d", what, peak_window, model.t));
      peak_window = window + 1;
      return;
    end

    line = "";
    for (int b = 0; b < BRANCHES; b++) begin
      logic [31:0] data;
      int value;
      int miss;
      read_register(pair_address(b, 1), data);
      value = int'(data[10:0]);
      miss = (value - peak_end[b] + SYMBOL_LEN + SYMBOL_LEN / 2) % SYMBOL_LEN - SYMBOL_LEN / 2;
      if (miss < -PEAK_SPREAD || miss > PEAK_SPREAD)
        fail($sformatf("%s: window %0d branch %0d PEAK reads %0d, expected the symbol end %0d +- %0d", what, window,
                       b, value, peak_end[b], PEAK_SPREAD));
      line = {line, $sformatf(" %0d", value)};
    end
    $display("%s: window %0d PEAK of branches 0 to 7:%s", what, window, line);
    peak_window++;
  endtask

  task automatic wait_peaks(longint slot, string what);
    while (!(counting && counter_slot >= slot)) begin
      @(negedge clk);
      check_peaks(what);
    end
  endtask

  // latency per branch: a spike on one branch at a time, against a spike-free copy of the model
  task automatic measure_latency(output int latency);
    longint first;
    int found [BRANCHES];
    int n_min;
    int n_max;
    int spacing;
    latency = -1;

    // the spikes must reach the output before the next boundary, where the copy parts from the model
    forever begin
      @(negedge clk);
      if (!counting)
        continue;
      n_min = model.tap_n(0);
      n_max = n_min;
      for (int b = 1; b < BRANCHES; b++) begin
        n_min = model.tap_n(b) < n_min ? model.tap_n(b) : n_min;
        n_max = model.tap_n(b) > n_max ? model.tap_n(b) : n_max;
      end
      spacing = n_max - n_min + 12;
      if (model.t - model.last_boundary >= THETA_SLOTS + 8 &&
          model.slots_to_boundary() >= n_max + spacing * BRANCHES + 16)
        break;
    end
    deviation_slot.delete();
    deviation_cycle.delete();
    deviation_size.delete();
    shadow = new model;
    first = counter_slot + 2;
    for (int b = 0; b < BRANCHES; b++) begin
      spike_slot[b] = first + spacing * b;
      spike_cycle[b] = -1;
    end
    wait_slot(first + spacing * BRANCHES + n_max + 8);
    wait_cycles(4 * 10);
    shadow = null;
    // the largest change near the expected slot marks the spike
    for (int b = 0; b < BRANCHES; b++) begin
      longint target;
      int largest;
      spike_slot[b] = -1;
      found[b] = -1;
      largest = 0;
      target = first + spacing * b + spike_taps[b];
      foreach (deviation_slot[i])
        if (deviation_slot[i] >= target - 5 && deviation_slot[i] <= target + 5 && deviation_size[i] > largest) begin
          largest = deviation_size[i];
          found[b] = int'(deviation_cycle[i] - spike_cycle[b] - 4 * spike_taps[b]);
        end
      $display("branch %0d: spike in cycle %0d, fixed latency %0d cycles (N = %0d)", b, spike_cycle[b], found[b],
               spike_taps[b]);
      if (found[b] < 0)
        fail($sformatf("spike on branch %0d never reached the output", b));
      else if (latency < 0)
        latency = found[b];
      else if (found[b] != latency)
        fail($sformatf("branch %0d latency %0d differs from %0d", b, found[b], latency));
    end
  endtask

  // stimulus sets

  function automatic void spread_branches(int lag_set [BRANCHES]);
    real phases [BRANCHES];
    phases = '{0.0, 50.0, 100.0, 150.0, 200.0, 250.0, 300.0, 350.0};
    for (int b = 0; b < BRANCHES; b++) begin
      stim.lag[b] = lag_set[b];
      stim.phase_deg[b] = phases[b] + 7.0 * b;
      stim.gain[b] = 1.0 - 0.03 * b;
    end
  endfunction

  // runs

  task automatic run_workload();
    int latency;
    spread_branches('{0, 3, -5, 7, -2, 11, -9, 4});
    stim.frequency = 2.0e-5;
    stim.transmit(60000, 500);
    bring_up();
    set_all_loops(0, 1);
    start_traffic();
    wait_slot(5 * SYMBOL_LEN);
    check_top_registers();
    measure_latency(latency);
    $display("FIGURE fixed_latency_cycles %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("fixed latency %0d, specified %0d", latency, LATENCY));
    expect_register(A_ID, 32'hffffffff, 32'h44434201, "ID");
    expect_register(A_STATUS, 32'hff, 32'h0, "STATUS.ERR");
    wait_slot(7 * SYMBOL_LEN);
    $display("FIGURE output_interval_cycles %0d", interval_max);
    if (interval_min != 4 || interval_max != 4)
      fail($sformatf("out_valid intervals from %0d to %0d", interval_min, interval_max));
    if (!model.lock)
      fail("never locked");
  endtask

  task automatic run_bist_stuck();
    longint start;
    longint done;
    logic [31:0] status;
    int target;
    int fail_bit;
    spread_branches('{0, 1, -1, 2, -2, 0, 1, -1});
    stim.transmit(30000, 500);
    bring_up();
    target = pick_macro(2, fail_bit);
    if (dcb_macro_pkg::paths.size() != 20)
      fail($sformatf("%0d macros enrolled, expected 20", dcb_macro_pkg::paths.size()));
    if (target < 0) begin
      fail("no macro of partition 2 found");
      return;
    end
    $display("stuck bit in %s, fail bit %0d", dcb_macro_pkg::paths[target], fail_bit);
    dcb_macro_pkg::fault_instance = target;
    dcb_macro_pkg::fault_address = 77;
    dcb_macro_pkg::fault_bit = 13;
    dcb_macro_pkg::fault_value = 1'b1;
    start_traffic();
    wait_slot(600);
    run_bist(1'b1, 1'b0, BIST_DONE_EDGE - 3, start, done, status);
    $display("FIGURE bist_cycles %0d", done - start);
    if (done - start > 5120 + 40 + 64)
      fail($sformatf("BIST took %0d cycles from the start write to DONE", done - start));
    if (!status[2])
      fail("BISTSTA.FAIL clear with a stuck bit");
    expect_register(A_BISTFAIL, 32'hfffff, 32'(1 << fail_bit), "BISTFAIL");
    if (done - start >= 40000)
      fail("BIST takes 40,000 cycles or more");

    // a clean run clears the fail bits
    dcb_macro_pkg::fault_instance = -1;
    run_bist(1'b0, 1'b0, BIST_DONE_EDGE - 1, start, done, status);
    if (status[2])
      fail("BISTSTA.FAIL set after a clean run");
    expect_register(A_BISTFAIL, 32'hfffff, 32'h0, "BISTFAIL after a clean run");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int beats;
    int waited;
    spread_branches('{0, 1, -1, 2, -2, 0, 1, -1});
    stim.transmit(60000, 500);
    bring_up();
    set_ctrl(6, 1);
    set_delay(90);
    start_traffic();
    wait_slot(3 * SYMBOL_LEN + 300);
    if (!model.lock)
      fail("not locked before the reset");
    wait_cycles(int'($urandom_range(0, 3)));
    core_reset(13);

    // a read in the first cycle after the reset
    axi_read(A_ID, data, response);
    if (response != 2'b00 || data != 32'h44434201)
      fail($sformatf("first read after core reset: 0x%08x, response %0d", data, response));
    expect_register(A_CTRL, 32'hffffffff, 32'h208, "CTRL after core reset");
    expect_register(A_DELAY, 32'hffffffff, 32'h40, "DELAY after core reset");
    expect_register(pair_address(5, 0), 32'hffff, 32'h22, "LOOP after core reset");

    // no window is used before the first one ends, so the status keeps its reset value
    wait_slot(200);
    expect_register(A_STATUS, 32'h01ffffff, 32'h0, "STATUS before the first update");
    expect_register(A_RECIP, 32'h7ffff, 32'h0, "RECIP before the first update");
    wait_slot(3 * SYMBOL_LEN);
    if (!model.lock)
      fail("not locked after the reset");
    check_top_registers();

    // in test mode both reset pins act at once, and a read in flight ends with SLVERR
    wait_quiet();
    test_mode = 1'b1;
    wait_cycles(4);
    expect_register(A_ID, 32'hffffffff, 32'h44434201, "ID in test mode");
    axi_tick();
    axi_aresetn = 1'b0;
    axi_tick();
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI handshake signals high during AXI reset in test mode");
    axi_aresetn = 1'b1;
    expect_register(A_CTRL, 32'hffffffff, 32'h208, "CTRL after an AXI reset in test mode");
    beats = read_beats;
    axi_read_accept(pair_address(5, 4), waited);
    core_reset(9);
    repeat (8)
      axi_tick();
    if (read_beats != beats + 1 || last_rresp != 2'b10 || last_rdata != 0)
      fail($sformatf("read in flight at a core reset: %0d beats, response %0d, data 0x%08x", read_beats - beats,
                     last_rresp, last_rdata));
    beats = write_beats;
    axi_write_accept(pair_address(5, 0), 32'h0000_0077, waited);
    core_reset(9);
    repeat (8)
      axi_tick();
    if (write_beats != beats + 1 || last_bresp != 2'b10)
      fail($sformatf("write in flight at a core reset: %0d beats, response %0d, expected 1 beat, response 2",
                     write_beats - beats, last_bresp));
    expect_register(pair_address(5, 0), 32'hffff, 32'h22, "LOOP after a write cut by a core reset");
    test_mode = 1'b0;
    axi_read(A_ID, data, response);
    if (response != 2'b00 || data != 32'h44434201)
      fail($sformatf("first read after test mode: 0x%08x, response %0d", data, response));
    wait_slot(3 * SYMBOL_LEN);
    if (!model.lock)
      fail("not locked after the reset in test mode");
    check_top_registers();

    // The first-slot resets run here too, because the sign-off takes at most
    // twelve runs of the bench.
    first_slot_resets();
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    bit read_first;
    logic [1:0] response;
    int waited;
    int beats;
    spread_branches('{0, 1, -1, 2, -2, 0, 1, -1});
    stim.transmit(40000, 500);
    bring_up();
    set_ctrl(5, 1);
    set_delay(120);
    set_loop(3, 1, 3);
    start_traffic();
    wait_slot(2 * SYMBOL_LEN + 500);
    wait_quiet();
    axi_tick();
    axi_aresetn = 1'b0;
    for (int i = 0; i < 6; i++) begin
      axi_tick();
      if (i >= 2 && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI handshake signals high during AXI reset");
    end
    axi_aresetn = 1'b1;

    // an access in the first cycle after the reset
    axi_read(A_CTRL, data, response);
    if (response != 2'b00 || data != 32'h105)
      fail($sformatf("first read after AXI reset: 0x%08x, response %0d", data, response));
    expect_register(A_DELAY, 32'h3ff, 32'd120, "DELAY after AXI reset");
    expect_register(pair_address(3, 0), 32'hffff, 32'h31, "LOOP after AXI reset");
    axi_write(A_CTRL, 32'h0000_0f08, 4'b0001, response);
    if (response != 2'b00)
      fail("write after AXI reset not OKAY");
    cfg_k = 8;
    model.write_ctrl(8, 1);
    expect_register(A_CTRL, 32'hffffffff, 32'h108, "CTRL after a write of byte 0");

    // byte 1 alone sets MARGIN and keeps K
    wait_quiet();
    axi_write(A_CTRL, 32'h0000_0305, 4'b0010, response);
    cfg_margin = 3;
    model.write_ctrl(8, 3);
    expect_register(A_CTRL, 32'hffffffff, 32'h308, "CTRL after a write of byte 1");

    // partition registers are 16 bits wide, so byte 0 alone is merged with the rest
    wait_quiet();
    axi_write(pair_address(3, 0), 32'h0000_ab52, 4'b0001, response);
    cfg_kt[3] = 2;
    cfg_kp[3] = 5;
    model.write_loop(3, 2, 5);
    expect_register(pair_address(3, 0), 32'hffff, 32'h52, "LOOP after a write of byte 0");
    axi_write(pair_address(3, 0), 32'h0000_0031, 4'b0010, response);
    axi_write(pair_address(3, 0), 32'h0031_0031, 4'b1100, response);
    if (response != 2'b00)
      fail("write of bytes 2 and 3 of a partition register not OKAY");
    expect_register(pair_address(3, 0), 32'hffff, 32'h52, "LOOP after writes of bytes 1 to 3");
    set_loop(3, 1, 3);
    expect_register(pair_address(3, 0), 32'hffff, 32'h31, "LOOP restored");

    // a read and a write waiting together: the kind not served last goes first
    axi_race(A_CTRL, A_CTRL, 32'h106, data, read_first);
    cfg_k = 6;
    cfg_margin = 1;
    model.write_ctrl(6, 1);
    if (read_first || data != 32'h106)
      fail($sformatf("read and write together after a read: read first %0d, read 0x%08x", read_first, data));
    set_ctrl(7, 1);
    axi_race(A_CTRL, A_CTRL, 32'h105, data, read_first);
    cfg_k = 5;
    model.write_ctrl(5, 1);
    if (!read_first || data != 32'h107)
      fail($sformatf("read and write together after a write: read first %0d, read 0x%08x", read_first, data));
    expect_register(A_CTRL, 32'hffffffff, 32'h105, "CTRL after the races");

    // responses held by the master
    wait_quiet();
    s_axi_bready = 1'b0;
    axi_write_accept(pair_address(3, 0), 32'h0000_0031, waited);
    hold_response(1'b1, 5, data, response);
    if (response != 2'b00)
      fail($sformatf("held write answered %0d", response));
    s_axi_rready = 1'b0;
    axi_read_accept(A_CTRL, waited);
    hold_response(1'b0, 5, data, response);
    if (response != 2'b00 || data != 32'h105)
      fail($sformatf("held read: 0x%08x, response %0d, expected 0x00000105, response 0", data, response));

    // a write response held by the master is dropped by an AXI reset, and the write is still performed
    wait_quiet();
    s_axi_bready = 1'b0;
    beats = write_beats;
    axi_write_accept(pair_address(3, 0), 32'h0000_0052, waited);
    while (!s_axi_bvalid && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (!s_axi_bvalid)
      fail("write held before an AXI reset never answered");
    cfg_kt[3] = 2;
    cfg_kp[3] = 5;
    model.write_loop(3, 2, 5);
    axi_aresetn = 1'b0;
    #1;
    if (s_axi_bvalid)
      fail("write response held across an AXI reset still valid after axi_aresetn fell");
    for (int i = 0; i < 8; i++) begin
      axi_tick();
      if (i >= 3 && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI handshake signals high %0d axi_clk edges into an AXI reset with a response held", i + 1));
    end
    axi_aresetn = 1'b1;
    s_axi_bready = 1'b1;
    repeat (8) begin
      axi_tick();
      if (s_axi_bvalid)
        fail("write response held across an AXI reset still valid");
    end
    if (write_beats != beats)
      fail($sformatf("%0d write responses after an AXI reset dropped the only one", write_beats - beats));
    expect_register(pair_address(3, 0), 32'hffff, 32'h52, "LOOP written before an AXI reset");
    set_loop(3, 1, 3);

    axi_withdraw();

    // addresses without a register read zero and ignore writes
    write_register(12'h064, 32'hffffffff);
    expect_register(12'h064, 32'hffffffff, 32'h0, "top address 0x064");
    write_register(pair_address(3, 9), 32'hffffffff);
    write_register(pair_address(2, 31), 32'hffffffff);
    expect_register(pair_address(3, 9), 32'hffffffff, 32'h0, "partition index 9");
    expect_register(pair_address(2, 31), 32'hffffffff, 32'h0, "partition index 31");
    expect_register(pair_address(3, 0), 32'hffff, 32'h31, "LOOP after writes to unused indices");
    expect_register(A_CTRL, 32'hffffffff, 32'h105, "CTRL after writes to unused addresses");
    wait_slot(4 * SYMBOL_LEN);
    check_top_registers();
  endtask

  task automatic run_carrier_phase();
    spread_branches('{0, -1, 0, 0, 0, 0, 0, 0});
    stim.phase_deg = '{10.0, 190.0, 60.0, 120.0, 250.0, 300.0, 90.0, 330.0};
    stim.frequency = 1.0e-4;
    stim.transmit(60000, 500);
    bring_up();
    set_all_loops(2, 1);
    set_loop(1, 0, 1);
    start_traffic();

    // branch 1 is one sample early, and its first correction comes with a new D, so d jumps by 32
    wait_slot(2000);
    set_delay(70);
    wait_slot(8 * SYMBOL_LEN);
    check_correlation(6 * SYMBOL_LEN, 8 * SYMBOL_LEN - 1, 0.95, "carrier_phase");
  endtask

  task automatic run_rank_swap();
    int changes;
    spread_branches('{0, 1, 0, -1, 1, 2, 0, -1});
    for (int b = 0; b < BRANCHES; b++)
      stim.gain[b] = 0.6;
    stim.gain[2] = 1.0;
    stim.gain[5] = 1.0;
    stim.swing[2] = 0.05;
    stim.swing[5] = -0.05;
    stim.swing_period = 2.5 * SYMBOL_LEN;
    stim.transmit(60000, 500);
    bring_up();
    set_ctrl(8, 0);
    set_all_loops(1, 1);
    start_traffic();
    wait_slot(4 * SYMBOL_LEN);
    check_top_registers();
    check_reports("rank_swap");
    wait_slot(9 * SYMBOL_LEN);
    changes = model.reference_changes;
    $display("reference changes %0d", changes);
    if (changes < 3)
      fail($sformatf("the reference changed %0d times", changes));
    check_tag_spacing(0);
  endtask

  task automatic run_window_edge();
    int up;
    int down;
    int previous;
    spread_branches('{0, 0, 0, 0, 0, 0, 0, 0});
    stim.cp_length = '{128, 128, 129, 128, 129, 128, 127, 128, 127, 128, 127};

    // the peak starts at slot 1,151 of the window, crosses to 1 and comes back
    stim.transmit(60000, 65);
    bring_up();
    set_all_loops(1, 1);

    // with D = 62 the boundaries fall one slot before, at and after the slot at which a window is ready
    set_delay(62);
    start_traffic();
    up = 0;
    down = 0;
    previous = -1;
    while (counter_slot < 12 * SYMBOL_LEN) begin
      @(negedge clk);
      if (model.lock && previous >= 0) begin
        if (previous == SYMBOL_LEN - 1 && model.ref_peak == 0)
          up++;
        if (previous == 0 && model.ref_peak == SYMBOL_LEN - 1)
          down++;
      end
      previous = model.lock ? model.ref_peak : -1;
    end
    $display("reference peak crossed the window edge %0d times upwards and %0d times downwards", up, down);
    if (up == 0 || down == 0)
      fail("the reference peak did not cross the window edge both ways");
    check_tag_spacing(0);
  endtask

  task automatic run_ofdm_edge();
    int late [3] = '{4, 6, 7};
    int first;
    longint body;
    int edge_slot [BRANCHES];
    longint lock_slot;
    longint boundary;
    int offset_min;
    int offset_max;
    real energy [2];

    if (traffic) begin
      core_reset(9);
    end else begin
      bring_up();
      start_traffic();
    end
    wait_slot(0);

    // branches 4, 6 and 7 ten samples late, so that their symbols end just past the window edge
    stim = new(31);
    stim.ofdm = 1'b1;
    stim.noise = 60.0;
    stim.frequency = 3.0e-5;
    spread_branches('{0, 0, 0, 0, 10, 0, 10, 10});
    stim.gain = '{1.0, 0.95, 0.92, 0.9, 0.86, 0.88, 0.83, 0.8};

    // Window 1 is the first valid one, so no head verdict drops the fall of the peak at slot 1,150 from
    // its head. The symbol ending in window 1 is made weaker, so that this fall is window 1's largest q.
    stim.weak_symbol = 1;
    stim.weak_ratio = 0.8;

    // Slot t of branch b carries tx[segment_offset + t - lag + LEAD], and a symbol ends 1,151 samples
    // after its prefix starts, so the first group's symbols end at window index 1,150.
    first = int'(segment_offset) + LEAD + (SYMBOL_LEN - 2) - (SYMBOL_LEN - 1);
    stim.transmit(int'(segment_offset) + 56 * SYMBOL_LEN, first);
    $display("ofdm_edge: OFDM body RMS %0.1f (I) and %0.1f (Q) per component", stim.ofdm_rms_i, stim.ofdm_rms_q);
    if (stim.ofdm_rms_i < 2450.0 || stim.ofdm_rms_i > 2550.0 || stim.ofdm_rms_q < 2450.0 || stim.ofdm_rms_q > 2550.0)
      fail($sformatf("ofdm_edge: OFDM body RMS %0.1f, %0.1f, expected 2,500", stim.ofdm_rms_i, stim.ofdm_rms_q));

    // symbol ends as the branches see them, from the first body start
    body = first;
    while (!stim.body_start[body])
      body++;
    for (int b = 0; b < BRANCHES; b++)
      edge_slot[b] = int'((body + DELAY_LINE_LEN - 1 - LEAD + stim.lag[b] - segment_offset) % SYMBOL_LEN);
    $display("ofdm_edge: symbols end at window index %0d on branch 0 and %0d on branch 4", edge_slot[0], edge_slot[4]);
    if (edge_slot[0] != SYMBOL_LEN - 2 || edge_slot[4] != 8)
      fail($sformatf("ofdm_edge: symbols end at %0d and %0d, expected 1150 and 8", edge_slot[0], edge_slot[4]));

    // prefix energy of branch 0's symbols ending at slots 1,150 and 2,302
    foreach (energy[k]) begin
      longint start;
      start = segment_offset + LEAD - stim.lag[0] + edge_slot[0] + k * SYMBOL_LEN - (SYMBOL_LEN - 1);
      energy[k] = 0.0;
      for (longint m = start; m < start + CP_LEN; m++)
        energy[k] += real'(stim.tx_i[m]) * real'(stim.tx_i[m]) + real'(stim.tx_q[m]) * real'(stim.tx_q[m]);
    end
    $display("ofdm_edge: prefix energy %0.4g of the symbol ending at slot %0d, %0.4g of the one ending at slot %0d",
             energy[0], edge_slot[0], energy[1], edge_slot[0] + SYMBOL_LEN);
    if (energy[1] > 0.85 * energy[0])
      fail($sformatf("ofdm_edge: prefix energy %0.4g of the symbol ending in window 1, expected at most 85%% of %0.4g",
                     energy[1], energy[0]));

    // PEAK from window 1, the first valid one, to the last read
    peak_end = edge_slot;
    peak_window = 1;

    set_delay(500);
    set_ctrl(8, 2);
    set_all_loops(1, 1);

    while (!model.lock && counter_slot < 6 * SYMBOL_LEN) begin
      @(negedge clk);
      check_peaks("ofdm_edge");
    end
    if (!model.lock) begin
      fail("ofdm_edge: no lock");
      peak_window = -1;
      return;
    end
    lock_slot = counter_slot;
    $display("ofdm_edge: locked at slot %0d", lock_slot);

    wait_peaks(lock_slot + 4 * SYMBOL_LEN, "ofdm_edge");
    wait_quiet();
    set_all_loops(4, 2);
    wait_peaks(counter_slot + 24 * SYMBOL_LEN, "ofdm_edge");

    // delay of the late branches against the reference, 300 slots after each boundary
    offset_min = 1 << 20;
    offset_max = -(1 << 20);
    for (int i = 0; i < 16; i++) begin
      logic [31:0] status;
      logic [31:0] data;
      int delta [BRANCHES];
      string line;
      bit wrong;
      boundary = model.last_boundary;
      while (model.last_boundary == boundary) begin
        @(negedge clk);
        check_peaks("ofdm_edge");
      end
      boundary = model.last_boundary;
      wait_peaks(boundary + 300, "ofdm_edge");

      read_register(A_STATUS, status);
      if (!status[17] || status[20:18] != 0)
        fail($sformatf("ofdm_edge: read %0d after the boundary at slot %0d: STATUS 0x%08x, expected LOCK with REF = 0",
                       i, boundary, status));
      for (int b = 0; b < BRANCHES; b++) begin
        read_register(pair_address(b, 5), data);
        delta[b] = int'($signed(data[15:0]));
        if (data[15:0] != 16'(model.delta[b]))
          fail($sformatf("ofdm_edge: branch %0d DELTA reads %0d, expected %0d", b, delta[b], model.delta[b]));
      end

      line = "";
      wrong = 1'b0;
      foreach (late[j]) begin
        int offset;
        offset = delta[late[j]] - delta[0];
        offset_min = offset < offset_min ? offset : offset_min;
        offset_max = offset > offset_max ? offset : offset_max;
        if (offset < -320 - 32 || offset > -320 + 32)
          wrong = 1'b1;
        line = {line, $sformatf(" %0d", delta[late[j]])};
      end
      $display("ofdm_edge: boundary at slot %0d, DELTA of branch 0 %0d, of branches 4, 6 and 7%s", boundary, delta[0],
               line);
      if (wrong)
        fail($sformatf("ofdm_edge: read %0d after the boundary at slot %0d: DELTA of branches 4, 6 and 7 is%s, expected %0d +- 32",
                       i, boundary, line, delta[0] - 320));
    end
    $display("ofdm_edge: late branches %0d to %0d against branch 0, specified -320 +- 32", offset_min, offset_max);
    $display("ofdm_edge: PEAK read in windows 1 to %0d", peak_window - 1);
    peak_window = -1;
  endtask

  // q of branch b from the captured samples, with the restart at slot 0
  function automatic void trace_quality(int b, output longint quality []);
    longint product_r [];
    longint product_i [];
    longint sum_r;
    longint sum_i;
    int slots;
    slots = trace_i.size() / BRANCHES;
    quality = new[slots];
    product_r = new[slots];
    product_i = new[slots];
    sum_r = 0;
    sum_i = 0;
    for (int t = 0; t < slots; t++) begin
      product_r[t] = 0;
      product_i[t] = 0;
      if (t >= DELAY_LINE_LEN) begin
        longint xi;
        longint xq;
        longint yi;
        longint yq;
        xi = trace_i[t * BRANCHES + b];
        xq = trace_q[t * BRANCHES + b];
        yi = trace_i[(t - DELAY_LINE_LEN) * BRANCHES + b];
        yq = trace_q[(t - DELAY_LINE_LEN) * BRANCHES + b];
        product_r[t] = (xi * yi + xq * yq + 256) >>> 9;
        product_i[t] = (xq * yi - xi * yq + 256) >>> 9;
      end
      sum_r += product_r[t] - (t >= CP_LEN ? product_r[t - CP_LEN] : 0);
      sum_i += product_i[t] - (t >= CP_LEN ? product_i[t - CP_LEN] : 0);
      quality[t] = (sum_r < 0 ? -sum_r : sum_r) + (sum_i < 0 ? -sum_i : sum_i);
    end
  endfunction

  // Every symbol ends at window index 1,130, so that window 1, the first valid one after the reset,
  // opens with the fall of window 0's last peak and has no valid window before it.
  task automatic run_ofdm_restart();
    int first;
    int body;
    int edge_slot [BRANCHES];
    real energy [2];

    trace_i = new[5 * SYMBOL_LEN * BRANCHES];
    trace_q = new[5 * SYMBOL_LEN * BRANCHES];
    if (traffic) begin
      core_reset(9);
    end else begin
      bring_up();
      start_traffic();
    end
    wait_slot(0);

    // The stream is indexed from slot 0, so that it is the same after any earlier test. Slot 0 itself
    // still carries the stream before, one of the 107 samples of window 0's last prefix.
    stim = new(31);
    stim.origin = segment_offset;
    stim.ofdm = 1'b1;
    stim.noise = 60.0;
    stim.frequency = 3.0e-5;
    spread_branches('{0, 0, 0, 0, 0, 0, 0, 0});
    stim.gain = '{1.0, 0.95, 0.92, 0.9, 0.86, 0.88, 0.83, 0.8};
    stim.weak_symbol = 1;
    stim.weak_ratio = 0.8;
    first = LEAD + 1130 - (SYMBOL_LEN - 1);
    stim.transmit(6 * SYMBOL_LEN, first);

    // symbol ends from the first body start
    body = first;
    while (!stim.body_start[body])
      body++;
    for (int b = 0; b < BRANCHES; b++) begin
      edge_slot[b] = (body + DELAY_LINE_LEN - 1 - LEAD + stim.lag[b]) % SYMBOL_LEN;
      if (edge_slot[b] != 1130)
        fail($sformatf("ofdm_restart: branch %0d symbols end at window index %0d, expected 1130", b, edge_slot[b]));
    end
    $display("ofdm_restart: symbols end at window index %0d on every branch", edge_slot[0]);

    // prefix energy of the symbols ending in windows 0 and 1
    foreach (energy[k]) begin
      int start;
      start = LEAD + edge_slot[0] + k * SYMBOL_LEN - (SYMBOL_LEN - 1);
      energy[k] = 0.0;
      for (int m = start; m < start + CP_LEN; m++)
        energy[k] += real'(stim.tx_i[m]) * real'(stim.tx_i[m]) + real'(stim.tx_q[m]) * real'(stim.tx_q[m]);
    end
    $display("ofdm_restart: prefix energy %0.4g of the symbol ending at slot %0d, %0.4g of the one ending at slot %0d",
             energy[0], edge_slot[0], energy[1], edge_slot[0] + SYMBOL_LEN);
    if (energy[1] > 0.85 * energy[0])
      fail($sformatf("ofdm_restart: prefix energy %0.4g in window 1, expected at most 85%% of %0.4g", energy[1],
                     energy[0]));

    // PEAK of window 1, then QUALH and QUALL against the tail's q while window 1 is the latest ready
    peak_end = edge_slot;
    peak_window = 1;
    wait_peaks(2 * SYMBOL_LEN + SYMBOL_LEN / 2, "ofdm_restart");

    // window 1 must hold the case: the fall as the main search's maximum and an owned tail
    for (int b = 0; b < BRANCHES; b++) begin
      logic [31:0] high;
      logic [31:0] low;
      longint quality [];
      longint main_q;
      longint tail_q;
      longint next_q;
      int main_slot;
      int tail_slot;
      trace_quality(b, quality);
      main_q = -1;
      tail_q = -1;
      next_q = -1;
      main_slot = -1;
      tail_slot = -1;
      for (int i = 0; i < SYMBOL_LEN; i++) begin
        if (i < DELAY_LINE_LEN && quality[SYMBOL_LEN + i] > main_q) begin
          main_q = quality[SYMBOL_LEN + i];
          main_slot = i;
        end
        if (i >= DELAY_LINE_LEN && quality[SYMBOL_LEN + i] > tail_q) begin
          tail_q = quality[SYMBOL_LEN + i];
          tail_slot = i;
        end
        if (i < 20 && quality[2 * SYMBOL_LEN + i] > next_q)
          next_q = quality[2 * SYMBOL_LEN + i];
      end
      $display("ofdm_restart: window 1 branch %0d main search q %0d at slot %0d, tail q %0d at slot %0d, %0d next",
               b, main_q, main_slot, tail_q, tail_slot, next_q);
      if (main_q <= tail_q || main_q >= 2 * tail_q || main_slot >= tail_slot - DELAY_LINE_LEN || next_q > tail_q)
        fail($sformatf("ofdm_restart: window 1 branch %0d does not open with a larger fall before an owned tail", b));
      read_register(pair_address(b, 2), high);
      read_register(pair_address(b, 3), low);
      if ({high[14:0], low[15:0]} != 31'(tail_q))
        fail($sformatf("ofdm_restart: window 1 branch %0d QUALH and QUALL read %0d, expected the tail's q %0d", b,
                       {high[14:0], low[15:0]}, tail_q));
    end
    trace_i.delete();
    trace_q.delete();

    // PEAK of windows 2 and 3
    wait_peaks(4 * SYMBOL_LEN + SYMBOL_LEN / 2, "ofdm_restart");
    if (peak_window != 4)
      fail($sformatf("ofdm_restart: PEAK read in windows 1 to %0d, expected 1 to 3", peak_window - 1));
    peak_window = -1;
  endtask

  task automatic run_valid_slip();
    logic [1:0] response;
    spread_branches('{0, 2, -3, 1, -1, 3, -2, 2});

    // branch 1 carries weak noise alone, so that its sums stay below 64, and branch 7 has half gain
    stim.gain[1] = 0.0;
    stim.noise_gain[1] = 0.5;
    stim.gain[7] = 0.5;

    // branches 2 and 5 clip at the pins, so the interpolator and rotator saturate
    stim.gain[2] = 12.0;
    stim.gain[5] = 12.0;
    stim.transmit(40000, 500);
    bring_up();
    start_traffic();
    wait_slot(3 * SYMBOL_LEN + 200);
    expect_register(A_STATUS, 32'hff, 32'h0, "STATUS.ERR before the slip");
    slip[6] = 1'b1;
    wait_slot(counter_slot + 10);
    expect_register(A_STATUS, 32'hff, 32'h40, "STATUS.ERR after the slip");
    write_register(A_STATUS, 32'h40);
    wait_slot(counter_slot + 4);
    expect_register(A_STATUS, 32'hff, 32'h40, "STATUS.ERR while still slipping");
    wait_slot(5 * SYMBOL_LEN);
    check_top_registers();
    if (model.eligible[6] || model.weight[6] != 0)
      fail("model kept branch 6");
    for (int i = 0; i < 3; i++) begin
      check_reports("valid_slip");
      wait_slot(counter_slot + SYMBOL_LEN / 2);
    end

    // the second branch of a partition out of step for three slots
    stop[3] = 1'b1;
    wait_slot(counter_slot + 3);
    stop[3] = 1'b0;
    wait_slot(counter_slot + 4);
    expect_register(A_STATUS, 32'hff, 32'h48, "STATUS.ERR after branch 3 stopped");

    // ERR bits clear only by a write of 1 to STATUS with byte 0 enabled
    write_register(A_ID, 32'hffffffff);
    expect_register(A_STATUS, 32'hff, 32'h48, "STATUS.ERR after a write of ID");
    set_ctrl(cfg_k, cfg_margin);
    expect_register(A_STATUS, 32'hff, 32'h48, "STATUS.ERR after a write of CTRL");
    axi_write(A_STATUS, 32'h000000ff, 4'b1110, response);
    if (response != 2'b00)
      fail($sformatf("write of STATUS without byte 0 answered %0d", response));
    expect_register(A_STATUS, 32'hff, 32'h48, "STATUS.ERR after a write of STATUS without byte 0");
    write_register(A_STATUS, 32'h00000008);
    expect_register(A_STATUS, 32'hff, 32'h40, "STATUS.ERR after bit 3 was written with 1");
    wait_slot(counter_slot + 300);
  endtask

  task automatic run_delay_limits();
    logic [1:0] response;
    int latency;
    spread_branches('{0, 0, 0, 0, 0, 0, 0, 0});
    stim.transmit(40000, 500);
    bring_up();

    // limits of D and K
    axi_write(A_DELAY, DELAY_MIN - 1, 4'hf, response);
    expect_register(A_DELAY, 32'h3ff, DELAY_RESET, "DELAY after a write below the range");
    expect_register(A_STATUS, 1 << 24, 1 << 24, "CFG_ERR");
    write_register(A_STATUS, 1 << 24);
    expect_register(A_STATUS, 1 << 24, 0, "CFG_ERR after clearing");
    set_delay(DELAY_MIN);
    expect_register(A_DELAY, 32'h3ff, DELAY_MIN, "DELAY at the minimum");
    set_delay(DELAY_MIN + 1);
    expect_register(A_DELAY, 32'h3ff, DELAY_MIN + 1, "DELAY inside the minimum");
    expect_register(A_STATUS, 1 << 24, 0, "CFG_ERR after good writes");
    axi_write(A_DELAY, DELAY_MAX + 1, 4'hf, response);
    expect_register(A_DELAY, 32'h3ff, DELAY_MIN + 1, "DELAY after a write above the range");
    expect_register(A_STATUS, 1 << 24, 1 << 24, "CFG_ERR above the range");
    write_register(A_STATUS, 1 << 24);
    set_delay(DELAY_MAX);
    expect_register(A_DELAY, 32'h3ff, DELAY_MAX, "DELAY at the maximum");
    set_delay(DELAY_MAX - 1);
    expect_register(A_DELAY, 32'h3ff, DELAY_MAX - 1, "DELAY inside the maximum");
    axi_write(A_CTRL, 32'h0000_0500, 4'hf, response);
    axi_write(A_CTRL, 32'h0000_0309, 4'hf, response);
    expect_register(A_CTRL, 32'hffffffff, 32'h208, "CTRL after writes of K = 0 and 9");
    expect_register(A_STATUS, 1 << 24, 1 << 24, "CFG_ERR after bad K");
    write_register(A_STATUS, 1 << 24);

    // the range applies to the value after the byte strobes
    axi_write(A_DELAY, 32'h0000_0100, 4'b0010, response);
    expect_register(A_DELAY, 32'h3ff, 32'h100 | ((DELAY_MAX - 1) & 8'hff), "DELAY after a write of byte 1");
    set_delay(224);
    axi_write(A_DELAY, 32'h0000_0300, 4'b0010, response);
    expect_register(A_DELAY, 32'h3ff, 224, "DELAY after a byte write giving 992");
    expect_register(A_STATUS, 1 << 24, 1 << 24, "CFG_ERR after a byte write giving 992");
    write_register(A_STATUS, 1 << 24);
    set_delay(DELAY_MIN);
    set_all_loops(0, 1);

    start_traffic();
    wait_slot(4 * SYMBOL_LEN);
    if (!model.lock)
      fail("not locked at the smallest D");
    measure_latency(latency);
    $display("fixed latency at D = %0d: %0d cycles", DELAY_MIN, latency);
    if (latency != LATENCY)
      fail($sformatf("fixed latency %0d at the smallest D", latency));

    // a write after slot B - 2 waits for the boundary after B
    while (model.slots_to_boundary() != 1)
      @(negedge clk);
    wait_cycles(2);
    set_delay(DELAY_MAX);
    wait_slot(model.last_boundary + 8);
    if (model.delay != DELAY_MIN)
      fail("model took D at the boundary right after a late write");
    while (model.delay != DELAY_MAX)
      @(negedge clk);
    wait_slot(counter_slot + 40);
    measure_latency(latency);
    $display("fixed latency at D = %0d: %0d cycles", DELAY_MAX, latency);
    if (latency != LATENCY)
      fail($sformatf("fixed latency %0d at the largest D", latency));
    expect_register(A_STATUS, 1 << 24, 0, "CFG_ERR at the end");
  endtask

  task automatic run_bist_traffic();
    longint start;
    longint done;
    longint release_slot;
    longint restart;
    logic [31:0] status;
    spread_branches('{0, 1, -1, 2, -2, 0, 1, -1});
    stim.transmit(60000, 500);
    bring_up();
    set_all_loops(1, 1);
    start_traffic();

    // the hold is released about 5,200 cycles after the start, placed mid-window
    wait_slot(3 * SYMBOL_LEN + 200);
    run_bist(1'b0, 1'b1, BIST_DONE_EDGE - 1, start, done, status);
    $display("FIGURE bist_cycles %0d", done - start);
    release_slot = (done - c0) / 4;
    restart = (release_slot / SYMBOL_LEN + 1) * SYMBOL_LEN;
    if (restart * 4 + c0 - done < 80 || release_slot % SYMBOL_LEN < 20)
      fail("BIST release too close to a window start");
    pending_restart = restart;
    $display("BIST from cycle %0d to %0d, restart at slot %0d", start, done, restart);
    if (status[2])
      fail("BISTSTA.FAIL set");
    expect_register(A_BISTFAIL, 32'hfffff, 32'h0, "BISTFAIL");
    wait_slot(restart + SYMBOL_LEN + READY_SLOTS);
    check_reports("first window after the restart");
    wait_slot(restart + 3 * SYMBOL_LEN);
    if (!model.lock)
      fail("not locked after the restart");
    check_top_registers();
    if (dcb_macro_pkg::switches != 2 * 20)
      fail($sformatf("macros saw %0d changes of A_BIST_EN, expected 40", dcb_macro_pkg::switches));
  endtask

  task automatic run_late_early();
    spread_branches('{0, -25, 20, -12, 30, 5, -31, 9});
    stim.frequency = 5.0e-5;
    stim.transmit(60000, 500);
    bring_up();
    set_all_loops(0, 1);
    start_traffic();

    // the new D takes effect at the first lock, so d jumps the whole first correction
    wait_slot(2000);
    set_delay(80);
    wait_slot(7 * SYMBOL_LEN);
    check_correlation(5 * SYMBOL_LEN, 7 * SYMBOL_LEN - 1, 0.95, "late_early");
  endtask

  task automatic run_ref_loss();
    spread_branches('{0, 1, -2, 2, -1, 1, 0, -1});
    stim.gain = '{1.0, 0.85, 0.86, 0.95, 0.84, 0.83, 0.87, 0.82};
    stim.transmit(60000, 500);
    bring_up();
    set_all_loops(0, 1);
    start_traffic();
    wait_slot(4 * SYMBOL_LEN + 300);
    if (model.reference != 0)
      fail($sformatf("reference is branch %0d before the loss", model.reference));
    stop[0] = 1'b1;
    wait_slot(6 * SYMBOL_LEN);
    if (model.reference != 3)
      fail($sformatf("model took branch %0d as the new reference", model.reference));
    check_top_registers();
    check_reports("ref_loss");
    wait_slot(9 * SYMBOL_LEN);
    check_correlation(8 * SYMBOL_LEN, 9 * SYMBOL_LEN - 1, 0.95, "ref_loss");
  endtask

  // window 0 after core resets whose first valid falls in each phase of a slot
  // counted from the release
  task automatic first_slot_resets();
    for (int late = 0; late < 4; late++) begin
      core_reset(9, late);
      wait_slot(0);
      $display("slot 0 in cycle %0d", c0);
      check_reports($sformatf("first valid %0d cycles late", late));
    end
  endtask

  task automatic run_first_slot();
    spread_branches('{0, 1, -1, 2, -2, 0, 1, -1});
    stim.transmit(8000, 500);
    bring_up();
    start_traffic();
    wait_slot(8);
    first_slot_resets();
  endtask

  task automatic run_tag_jump();
    int bodies;
    int tags;

    // after another test the core is reset and the counter starts again at slot 0
    if (traffic) begin
      core_reset(9);
    end else begin
      bring_up();
      start_traffic();
    end
    wait_slot(0);

    // every branch the same, symbols ending at slot 653 of the window
    stim = new(23);
    stim.sharp = 1'b1;
    stim.transmit(int'(segment_offset) + 17000, int'((segment_offset + LEAD + 654) % SYMBOL_LEN));

    // first lock at 2,941 moves P from 0 to 653: a period of 653, so no tag
    set_delay(636);

    // D from 636 to 49 at 4,746: a period of 1,717, tag at 5,439
    wait_slot(4000);
    wait_quiet();
    set_delay(49);

    // D back to 636 at 7,615: a period of 587, so no tag
    wait_slot(6700);
    wait_quiet();
    set_delay(636);

    // A short gap out of step on every branch clears the lock at 10,506. The symbols move
    // 300 slots later at the same time, so P moves from 653 to 953 at the lock at
    // 11,658, a period of 1,452 with its tag at 12,086.
    wait_slot(10000);
    for (int b = 0; b < BRANCHES; b++) begin
      stop[b] = 1'b1;
      stim.lag[b] = 300;
    end
    wait_slot(counter_slot + 4);
    for (int b = 0; b < BRANCHES; b++)
      stop[b] = 1'b0;

    // D from 636 to 508 at 13,110: a period of exactly 1,024, tagged in the boundary slot
    wait_slot(12000);
    wait_quiet();
    set_delay(508);

    wait_slot(15320);
    check_windows(0, 15300, '{636, 49, 508}, bodies);
    tags = 0;
    for (int t = 0; t <= 15300; t++)
      if (record_tag[t]) begin
        $display("tag_jump: tag at slot %0d", t);
        tags++;
      end
    $display("tag_jump: %0d tags, %0d bodies carried whole while locked", tags, bodies);
    if (bodies != 8)
      fail($sformatf("%0d symbol bodies carried whole while locked, expected 8", bodies));
  endtask

  // test selection, watchdog and verdict

  function automatic void verdict();
    if (model != null)
      $display("model: %0d boundaries, %0d updates, %0d reference changes", model.boundaries, model.updates,
               model.reference_changes);
    if (dcb_macro_pkg::violations != 0)
      fail($sformatf("%0d SRAM idle-rule violations", dcb_macro_pkg::violations));
    if (dcb_macro_pkg::quiet_accesses != 0)
      fail($sformatf("%0d functional SRAM accesses between a BIST start and the restart",
                     dcb_macro_pkg::quiet_accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, %0d output mismatches", test, errors, mismatches);
    $finish;
  endfunction

  // each test of a run gets its own allowance
  longint watchdog_cycle = 16 * SYMBOL_LEN * 4;

  initial begin
    while (cycle < watchdog_cycle)
      @(negedge clk);
    fail("watchdog");
    verdict();
  end

  initial begin
    for (int b = 0; b < BRANCHES; b++) begin
      br_i[b] = '0;
      br_q[b] = '0;
      br_valid[b] = 1'b0;
      slip[b] = 1'b0;
      late_valid[b] = 1'b0;
      stop[b] = 1'b0;
      spike_slot[b] = -1;
      spike_cycle[b] = -1;
      spike_taps[b] = 0;
      sample_i[b] = 0;
      sample_q[b] = 0;
    end
    reset_config();
    stim = new(11);
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // a run may name several tests, separated by commas
    begin
      string name;
      name = "";
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          tests.push_back(name);
          name = "";
        end else begin
          name = {name, test.substr(i, i)};
        end
      end
    end

    foreach (tests[i]) begin
      watchdog_cycle = cycle + 16 * SYMBOL_LEN * 4;

      // ofdm_edge settles its timing loops over about 47 windows
      if (tests[i] == "ofdm_edge")
        watchdog_cycle = cycle + 56 * SYMBOL_LEN * 4;
      run_test(tests[i]);
    end
    verdict();
  end

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "bist_stuck": run_bist_stuck();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "carrier_phase": run_carrier_phase();
      "rank_swap": run_rank_swap();
      "window_edge": run_window_edge();
      "ofdm_edge": run_ofdm_edge();
      "ofdm_restart": run_ofdm_restart();
      "valid_slip": run_valid_slip();
      "delay_limits": run_delay_limits();
      "bist_traffic": run_bist_traffic();
      "late_early": run_late_early();
      "ref_loss": run_ref_loss();
      "first_slot": run_first_slot();
      "tag_jump": run_tag_jump();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
