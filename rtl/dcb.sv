module dcb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output wire  [15:0]  scan_out,
  input  logic [15:0]  br0_i,
  input  logic [15:0]  br0_q,
  input  logic         br0_valid,
  input  logic [15:0]  br1_i,
  input  logic [15:0]  br1_q,
  input  logic         br1_valid,
  input  logic [15:0]  br2_i,
  input  logic [15:0]  br2_q,
  input  logic         br2_valid,
  input  logic [15:0]  br3_i,
  input  logic [15:0]  br3_q,
  input  logic         br3_valid,
  input  logic [15:0]  br4_i,
  input  logic [15:0]  br4_q,
  input  logic         br4_valid,
  input  logic [15:0]  br5_i,
  input  logic [15:0]  br5_q,
  input  logic         br5_valid,
  input  logic [15:0]  br6_i,
  input  logic [15:0]  br6_q,
  input  logic         br6_valid,
  input  logic [15:0]  br7_i,
  input  logic [15:0]  br7_q,
  input  logic         br7_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic         out_valid,
  output logic         out_sym_start,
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
  input  logic         s_axi_rready
);

  logic               core_rst_n;
  logic               core_early_n;
  logic               axi_rst_n;
  logic               axi_early_n;
  logic               axi_port_rst_n;

  wire  [7:0][15:0]   pin_i;
  wire  [7:0][15:0]   pin_q;
  wire  [7:0]         pin_valid;
  logic [7:0][15:0]   sample_i;
  logic [7:0][15:0]   sample_q;
  logic [7:0]         valid;
  logic               started;
  logic [1:0]         phase;
  logic [1:0]         phase_next;
  logic               in_slot;
  logic               slot_start;
  logic               slot_end;
  logic [10:0]        position;
  wire  [7:0]         in_step;
  logic [7:0]         miss;
  logic [7:0]         step_full;
  wire  [3:0]         pair_in_slot;
  wire  [3:0]         pair_rst_n;

  wire  [3:0]         aln_valid;
  wire  [3:0][1:0][15:0] aln_i;
  wire  [3:0][1:0][15:0] aln_q;
  wire  [3:0]         rep_stb;
  wire  [7:0]         rep_valid;
  wire  [7:0][30:0]   rep_q;
  wire  [7:0][10:0]   rep_peak;
  logic               report;

  wire  [3:0][1:0][15:0] weight;
  wire  [3:0][1:0][15:0] held_i;
  wire  [3:0][1:0][15:0] held_q;
  wire  [3:0][32:0]   pair_sum;
  logic [20:0]        rounded;
  logic [18:0]        recip;
  logic [15:0]        norm_i;
  logic [15:0]        norm_q;
  logic [15:0]        ref_i;
  logic [15:0]        ref_q;

  logic               rank_done;
  logic [7:0]         eligible;
  logic [2:0]         best;
  logic               nonempty;
  logic [3:0]         window_margin;
  logic [18:0]        rank_recip;
  logic [2:0]         weight_index;
  logic [15:0]        weight_value;
  logic               decide;
  logic               decide_upd;
  logic               decide_lock;
  logic [10:0]        decide_peak;
  logic               ref_lock;
  wire  [3:0]         pair_ref_sym;
  wire  [3:0]         pair_ref_upd;
  wire  [3:0]         pair_ref_lock;
  wire  [3:0][10:0]   pair_ref_peak;
  wire  [3:0][9:0]    pair_ref_delay;
  logic               weight_load;
  logic [7:0][15:0]   pend_weight;
  logic               recip_load;
  logic [18:0]        pend_recip;
  logic               select_load;
  logic [2:0]         select_branch;
  logic               tag;
  logic [2:0]         status_ref;
  logic               status_lock;
  logic [10:0]        status_peak;
  logic               status_none;
  logic [7:0]         status_eligible;
  logic [7:0][30:0]   status_q;

  logic               req_toggle;
  logic               req_write;
  logic [11:0]        req_addr;
  logic [31:0]        req_wdata;
  logic [3:0]         req_wstrb;
  logic               ack_toggle;
  logic               core_up;
  logic               core_busy;
  logic [31:0]        core_rdata;
  logic               top_access;
  logic               top_write;
  logic [31:0]        top_wdata;
  logic [3:0]         top_wstrb;
  logic [31:0]        top_rdata;
  logic [3:0]         reg_sel;
  logic [5:0]         reg_addr;
  logic [15:0]        reg_wdata;
  logic               reg_wr;
  logic               reg_rd;
  wire  [3:0][15:0]   reg_rdata;
  logic [3:0]         cfg_k;
  logic [3:0]         cfg_margin;
  logic [9:0]         cfg_delay;

  logic               bist_start;
  logic               bist_active;
  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic               bist_data;
  logic               bist_cmp;
  logic               bist_clear;
  logic               bist_done;
  logic               bist_running;
  wire  [3:0][4:0]    bist_fail;

  // reset synchronizers
  dcb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_early_n),
    .rst_sync_n  (core_rst_n),
    .rst_port_n  ()
  );

  dcb_reset_sync #(
    .PORT_CLEAR (1'b1)
  ) u_axi_reset_sync (
    .clk         (axi_aclk),
    .rst_pin_n   (axi_aresetn),
    .test_mode   (test_mode),
    .rst_early_n (axi_early_n),
    .rst_sync_n  (axi_rst_n),
    .rst_port_n  (axi_port_rst_n)
  );

  // west input strip
  assign pin_i[0] = br0_i;
  assign pin_q[0] = br0_q;
  assign pin_valid[0] = br0_valid;
  assign pin_i[1] = br1_i;
  assign pin_q[1] = br1_q;
  assign pin_valid[1] = br1_valid;
  assign pin_i[2] = br2_i;
  assign pin_q[2] = br2_q;
  assign pin_valid[2] = br2_valid;
  assign pin_i[3] = br3_i;
  assign pin_q[3] = br3_q;
  assign pin_valid[3] = br3_valid;
  assign pin_i[4] = br4_i;
  assign pin_q[4] = br4_q;
  assign pin_valid[4] = br4_valid;
  assign pin_i[5] = br5_i;
  assign pin_q[5] = br5_q;
  assign pin_valid[5] = br5_valid;
  assign pin_i[6] = br6_i;
  assign pin_q[6] = br6_q;
  assign pin_valid[6] = br6_valid;
  assign pin_i[7] = br7_i;
  assign pin_q[7] = br7_q;
  assign pin_valid[7] = br7_valid;

  dcb_input_strip u_input_strip (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .started   (started),
    .slot_end  (slot_end),
    .pin_i     (pin_i),
    .pin_q     (pin_q),
    .pin_valid (pin_valid),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .valid     (valid)
  );

  dcb_slot_counter u_slot_counter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .branch_valid (valid),
    .started      (started),
    .phase        (phase),
    .phase_next   (phase_next),
    .in_slot      (in_slot),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .position     (position)
  );

  dcb_valid_check u_valid_check (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_slot   (in_slot),
    .in_step   (in_step),
    .miss      (miss),
    .step_full (step_full)
  );

  // slot start and in-step flags for each partition
  for (genvar p = 0; p < 4; p++) begin : g_slot
    dcb_pair_slot u_pair_slot (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .valid      (valid),
      .pair_valid (valid[2*p+1:2*p]),
      .slot_end   (slot_end),
      .in_slot    (pair_in_slot[p]),
      .in_step    (in_step[2*p+1:2*p])
    );
  end

  // reset stage for each partition, left out of the weighting fences so that
  // it is placed at the partition's reset pin
  for (genvar p = 0; p < 4; p++) begin : g_reset
    dcb_pair_reset u_pair_reset (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .pair_rst_n (pair_rst_n[p])
    );
  end

  // partition 0, branches 0 and 1
  branch_pair u_pair0 (
    .clk         (clk),
    .rst_n       (pair_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2:0]),
    .scan_out    (scan_out[2:0]),
    .in_slot     (pair_in_slot[0]),
    .in0_i       (sample_i[0]),
    .in0_q       (sample_q[0]),
    .in0_valid   (in_step[0]),
    .in1_i       (sample_i[1]),
    .in1_q       (sample_q[1]),
    .in1_valid   (in_step[1]),
    .aln0_i      (aln_i[0][0]),
    .aln0_q      (aln_q[0][0]),
    .aln1_i      (aln_i[0][1]),
    .aln1_q      (aln_q[0][1]),
    .aln_valid   (aln_valid[0]),
    .rep_stb     (rep_stb[0]),
    .rep_valid   (rep_valid[1:0]),
    .rep_q0      (rep_q[0]),
    .rep_q1      (rep_q[1]),
    .rep_peak0   (rep_peak[0]),
    .rep_peak1   (rep_peak[1]),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .ref_sym     (pair_ref_sym[0]),
    .ref_upd     (pair_ref_upd[0]),
    .ref_lock    (pair_ref_lock[0]),
    .ref_peak    (pair_ref_peak[0]),
    .ref_delay   (pair_ref_delay[0]),
    .reg_sel     (reg_sel[0]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata[0]),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  // partition 1, branches 2 and 3
  branch_pair u_pair1 (
    .clk         (clk),
    .rst_n       (pair_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:3]),
    .scan_out    (scan_out[5:3]),
    .in_slot     (pair_in_slot[1]),
    .in0_i       (sample_i[2]),
    .in0_q       (sample_q[2]),
    .in0_valid   (in_step[2]),
    .in1_i       (sample_i[3]),
    .in1_q       (sample_q[3]),
    .in1_valid   (in_step[3]),
    .aln0_i      (aln_i[1][0]),
    .aln0_q      (aln_q[1][0]),
    .aln1_i      (aln_i[1][1]),
    .aln1_q      (aln_q[1][1]),
    .aln_valid   (aln_valid[1]),
    .rep_stb     (rep_stb[1]),
    .rep_valid   (rep_valid[3:2]),
    .rep_q0      (rep_q[2]),
    .rep_q1      (rep_q[3]),
    .rep_peak0   (rep_peak[2]),
    .rep_peak1   (rep_peak[3]),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .ref_sym     (pair_ref_sym[1]),
    .ref_upd     (pair_ref_upd[1]),
    .ref_lock    (pair_ref_lock[1]),
    .ref_peak    (pair_ref_peak[1]),
    .ref_delay   (pair_ref_delay[1]),
    .reg_sel     (reg_sel[1]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata[1]),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // partition 2, branches 4 and 5
  branch_pair u_pair2 (
    .clk         (clk),
    .rst_n       (pair_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8:6]),
    .scan_out    (scan_out[8:6]),
    .in_slot     (pair_in_slot[2]),
    .in0_i       (sample_i[4]),
    .in0_q       (sample_q[4]),
    .in0_valid   (in_step[4]),
    .in1_i       (sample_i[5]),
    .in1_q       (sample_q[5]),
    .in1_valid   (in_step[5]),
    .aln0_i      (aln_i[2][0]),
    .aln0_q      (aln_q[2][0]),
    .aln1_i      (aln_i[2][1]),
    .aln1_q      (aln_q[2][1]),
    .aln_valid   (aln_valid[2]),
    .rep_stb     (rep_stb[2]),
    .rep_valid   (rep_valid[5:4]),
    .rep_q0      (rep_q[4]),
    .rep_q1      (rep_q[5]),
    .rep_peak0   (rep_peak[4]),
    .rep_peak1   (rep_peak[5]),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .ref_sym     (pair_ref_sym[2]),
    .ref_upd     (pair_ref_upd[2]),
    .ref_lock    (pair_ref_lock[2]),
    .ref_peak    (pair_ref_peak[2]),
    .ref_delay   (pair_ref_delay[2]),
    .reg_sel     (reg_sel[2]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata[2]),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  // partition 3, branches 6 and 7
  branch_pair u_pair3 (
    .clk         (clk),
    .rst_n       (pair_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:9]),
    .scan_out    (scan_out[11:9]),
    .in_slot     (pair_in_slot[3]),
    .in0_i       (sample_i[6]),
    .in0_q       (sample_q[6]),
    .in0_valid   (in_step[6]),
    .in1_i       (sample_i[7]),
    .in1_q       (sample_q[7]),
    .in1_valid   (in_step[7]),
    .aln0_i      (aln_i[3][0]),
    .aln0_q      (aln_q[3][0]),
    .aln1_i      (aln_i[3][1]),
    .aln1_q      (aln_q[3][1]),
    .aln_valid   (aln_valid[3]),
    .rep_stb     (rep_stb[3]),
    .rep_valid   (rep_valid[7:6]),
    .rep_q0      (rep_q[6]),
    .rep_q1      (rep_q[7]),
    .rep_peak0   (rep_peak[6]),
    .rep_peak1   (rep_peak[7]),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .ref_sym     (pair_ref_sym[3]),
    .ref_upd     (pair_ref_upd[3]),
    .ref_lock    (pair_ref_lock[3]),
    .ref_peak    (pair_ref_peak[3]),
    .ref_delay   (pair_ref_delay[3]),
    .reg_sel     (reg_sel[3]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata[3]),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // the top chains are inserted by the flow
  assign scan_out[15:12] = 4'b0000;

  // weighting and the decision copies beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_weight
    dcb_pair_ref u_pair_ref (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .decide    (decide),
      .update    (decide_upd),
      .lock      (decide_lock),
      .peak      (decide_peak),
      .delay     (cfg_delay),
      .ref_sym   (pair_ref_sym[p]),
      .ref_upd   (pair_ref_upd[p]),
      .ref_lock  (pair_ref_lock[p]),
      .ref_peak  (pair_ref_peak[p]),
      .ref_delay (pair_ref_delay[p])
    );

    dcb_pair_weight u_pair_weight (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .odd_next    (phase_next[0]),
      .aln_valid   (aln_valid[p]),
      .aln_i       (aln_i[p]),
      .aln_q       (aln_q[p]),
      .weight_load (weight_load),
      .weight_next (pend_weight[2*p+1:2*p]),
      .weight      (weight[p]),
      .held_i      (held_i[p]),
      .held_q      (held_q[p]),
      .sum         (pair_sum[p])
    );
  end

  dcb_adder_tree u_adder_tree (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .phase   (phase),
    .sum     (pair_sum),
    .rounded (rounded)
  );

  dcb_normalizer u_normalizer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .rounded    (rounded),
    .recip_load (recip_load),
    .recip_next (pend_recip),
    .recip      (recip),
    .norm_i     (norm_i),
    .norm_q     (norm_q)
  );

  dcb_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .slot_start    (slot_start),
    .position      (position),
    .tag           (tag),
    .norm_i        (norm_i),
    .norm_q        (norm_q),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .out_sym_start (out_sym_start)
  );

  dcb_ref_select u_ref_select (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .held_i      (held_i),
    .held_q      (held_q),
    .select_load (select_load),
    .branch_next (select_branch),
    .enable_next (ref_lock),
    .ref_i       (ref_i),
    .ref_q       (ref_q)
  );

  // ranking, weights and reference
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      report <= 1'b0;
    end else begin
      report <= rep_stb[0];
    end
  end

  dcb_rank u_rank (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .position      (position),
    .cfg_k         (cfg_k),
    .cfg_margin    (cfg_margin),
    .step_full     (step_full),
    .report        (report),
    .rep_valid     (rep_valid),
    .rep_q         (rep_q),
    .weight_index  (weight_index),
    .weight_value  (weight_value),
    .done          (rank_done),
    .eligible      (eligible),
    .best          (best),
    .nonempty      (nonempty),
    .window_margin (window_margin),
    .recip         (rank_recip)
  );

  dcb_update u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .phase_next      (phase_next),
    .position        (position),
    .cfg_delay       (cfg_delay),
    .rank_done       (rank_done),
    .eligible        (eligible),
    .best            (best),
    .nonempty        (nonempty),
    .window_margin   (window_margin),
    .recip           (rank_recip),
    .weight_value    (weight_value),
    .weight_index    (weight_index),
    .rep_q           (rep_q),
    .rep_peak        (rep_peak),
    .decide          (decide),
    .decide_upd      (decide_upd),
    .decide_lock     (decide_lock),
    .decide_peak     (decide_peak),
    .ref_lock        (ref_lock),
    .weight_load     (weight_load),
    .pend_weight     (pend_weight),
    .recip_load      (recip_load),
    .pend_recip      (pend_recip),
    .select_load     (select_load),
    .select_branch   (select_branch),
    .tag             (tag),
    .status_ref      (status_ref),
    .status_lock     (status_lock),
    .status_peak     (status_peak),
    .status_none     (status_none),
    .status_eligible (status_eligible),
    .status_q        (status_q)
  );

  // AXI4-Lite slave and the bridge to the core domain
  dcb_axi_slave u_axi_slave (
    .axi_clk       (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .axi_early_n   (axi_early_n),
    .port_rst_n    (axi_port_rst_n),
    .core_early_n  (core_early_n),
    .scan_en       (scan_en),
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
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .core_up       (core_up),
    .core_busy     (core_busy),
    .core_rdata    (core_rdata)
  );

  dcb_reg_bridge u_reg_bridge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_wstrb  (req_wstrb),
    .ack_toggle (ack_toggle),
    .core_up    (core_up),
    .core_busy  (core_busy),
    .core_rdata (core_rdata),
    .top_access (top_access),
    .top_write  (top_write),
    .top_wdata  (top_wdata),
    .top_wstrb  (top_wstrb),
    .top_rdata  (top_rdata),
    .reg_sel    (reg_sel),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_rdata  (reg_rdata)
  );

  dcb_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (top_access),
    .write           (top_write),
    .busy            (core_busy),
    .request_word    (req_addr[11:2]),
    .wdata           (top_wdata),
    .wstrb           (top_wstrb),
    .rdata           (top_rdata),
    .miss            (miss),
    .status_eligible (status_eligible),
    .status_none     (status_none),
    .status_lock     (status_lock),
    .status_ref      (status_ref),
    .status_peak     (status_peak),
    .status_weight   (weight),
    .status_q        (status_q),
    .status_recip    (recip),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_fail       (bist_fail),
    .bist_start      (bist_start),
    .cfg_k           (cfg_k),
    .cfg_margin      (cfg_margin),
    .cfg_delay       (cfg_delay)
  );

  // memory BIST
  dcb_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start && !bist_running),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .done        (bist_done),
    .running     (bist_running)
  );

endmodule
