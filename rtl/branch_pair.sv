module branch_pair
  import dcb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,

  input  logic        in_slot,
  input  logic [15:0] in0_i,
  input  logic [15:0] in0_q,
  input  logic        in0_valid,
  input  logic [15:0] in1_i,
  input  logic [15:0] in1_q,
  input  logic        in1_valid,

  output logic [15:0] aln0_i,
  output logic [15:0] aln0_q,
  output logic [15:0] aln1_i,
  output logic [15:0] aln1_q,
  output logic        aln_valid,

  output logic        rep_stb,
  output logic [1:0]  rep_valid,
  output logic [30:0] rep_q0,
  output logic [30:0] rep_q1,
  output logic [10:0] rep_peak0,
  output logic [10:0] rep_peak1,

  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        ref_sym,
  input  logic        ref_upd,
  input  logic        ref_lock,
  input  logic [10:0] ref_peak,
  input  logic [9:0]  ref_delay,

  input  logic        reg_sel,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_wr,
  input  logic        reg_rd,
  output logic [15:0] reg_rdata,

  input  logic       bist_active,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_cmp,
  input  logic       bist_clear,
  output logic [4:0] bist_fail
);

  // chains are stitched by the flow
  assign scan_out = 3'b000;

  // slot timing
  logic [1:0]  cycle_phase;
  logic [1:0]  phase_next;
  logic [9:0]  slot_w;
  logic [9:0]  slot_w_next;
  logic [10:0] slot_pos;
  logic [10:0] slot_fill;
  logic        slot_run;
  logic        slot_restart;
  logic        slot_boundary;
  logic        slot_reload_zero;
  logic [9:0]  slot_delay;
  logic        slot_next_jump;
  logic [9:0]  slot_next_delay;
  logic        slot_theta_apply;
  logic        slot_win_valid;
  logic        running;
  logic [4:1]  calc_step;
  logic        calc_use_done;
  logic        rep_load;
  logic        ready_load;

  bp_slot_control u_slot (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_slot          (in_slot),
    .bist_active      (bist_active),
    .ref_sym          (ref_sym),
    .ref_delay        (ref_delay),
    .cycle_phase      (cycle_phase),
    .phase_next       (phase_next),
    .slot_w           (slot_w),
    .slot_w_next      (slot_w_next),
    .slot_pos         (slot_pos),
    .slot_fill        (slot_fill),
    .slot_run         (slot_run),
    .slot_restart     (slot_restart),
    .slot_boundary    (slot_boundary),
    .slot_reload_zero (slot_reload_zero),
    .slot_delay       (slot_delay),
    .slot_next_jump   (slot_next_jump),
    .slot_next_delay  (slot_next_delay),
    .slot_theta_apply (slot_theta_apply),
    .slot_win_valid   (slot_win_valid),
    .running          (running),
    .calc_step        (calc_step),
    .calc_use_done    (calc_use_done),
    .rep_load         (rep_load),
    .rep_stb          (rep_stb),
    .ready_load       (ready_load),
    .aln_valid        (aln_valid)
  );

  // input capture
  logic [31:0] sample0;
  logic [31:0] sample1;

  bp_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_slot     (in_slot),
    .cycle_phase (cycle_phase),
    .in0_i       (in0_i),
    .in0_q       (in0_q),
    .in0_valid   (in0_valid),
    .in1_i       (in1_i),
    .in1_q       (in1_q),
    .in1_valid   (in1_valid),
    .sample0     (sample0),
    .sample1     (sample1)
  );

  // memory BIST interface
  logic             hold;
  logic             mem_bist_en;
  logic             mem_bist_men;
  logic             hist_bist_men;
  logic             mem_bist_wen;
  logic             mem_bist_ren;
  logic [8:0]       mem_bist_addr;
  logic             mem_bist_data;
  logic [1:0][31:0] capture_even;
  logic [1:0][31:0] capture_odd;
  logic [47:0]      hist_capture;

  bp_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_cmp         (bist_cmp),
    .bist_clear       (bist_clear),
    .capture_dl0_even (capture_even[0]),
    .capture_dl0_odd  (capture_odd[0]),
    .capture_dl1_even (capture_even[1]),
    .capture_dl1_odd  (capture_odd[1]),
    .capture_hist     (hist_capture),
    .hold             (hold),
    .mem_bist_en      (mem_bist_en),
    .mem_bist_men     (mem_bist_men),
    .hist_bist_men    (hist_bist_men),
    .mem_bist_wen     (mem_bist_wen),
    .mem_bist_ren     (mem_bist_ren),
    .mem_bist_addr    (mem_bist_addr),
    .mem_bist_data    (mem_bist_data),
    .bist_fail        (bist_fail)
  );

  // window results and the shared angle unit
  logic [1:0]       angle_request;
  logic [1:0][31:0] done_re;
  logic [1:0][31:0] done_im;
  logic [1:0][10:0] done_peak;
  logic [1:0][15:0] done_angle;
  logic [1:0]       done_valid;
  logic [1:0][30:0] ready_q;
  logic [1:0][10:0] ready_peak;
  logic [1:0][15:0] ready_angle;
  logic [1:0]       ready_valid;
  logic [1:0]       theta_request;
  logic [1:0][26:0] theta_re;
  logic [1:0][26:0] theta_im;
  logic             result_valid;
  logic             result_theta;
  logic             result_branch;
  logic [15:0]      result;

  bp_cordic u_cordic (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .theta_request  (theta_request),
    .theta_re       (theta_re),
    .theta_im       (theta_im),
    .window_request (angle_request),
    .window_re      (done_re),
    .window_im      (done_im),
    .result_valid   (result_valid),
    .result_theta   (result_theta),
    .result_branch  (result_branch),
    .result         (result)
  );

  // per-branch lanes, branch 1 two cycles behind branch 0
  logic [1:0][2:0]            kt;
  logic [1:0][2:0]            kp;
  logic [1:0][9:0]            lane_w;
  logic [1:0][31:0]           far_sample;
  logic [1:0][TAPS-1:0][31:0] tap_next;
  logic [1:0][TAPS-1:0][31:0] taps;
  logic [1:0][9:0]            s1_delay;
  logic [1:0][11:0]           s1_delta;
  logic [1:0]                 s1_run;
  logic [1:0]                 s1_y0_ok;
  logic [1:0]                 s1_read_one;
  logic [1:0]                 s1_read_two;
  logic [1:0]                 s1_zero;
  logic [1:0]                 s2_run;
  logic [1:0]                 s2_restart;
  logic [1:0]                 s2_h_ok;
  logic [1:0][4:0]            s2_mu;
  logic [1:0]                 s2_read_one;
  logic [1:0]                 s2_read_two;
  logic [1:0]                 s3_zero;
  logic [1:0][9:0]            rom_index;
  logic [1:0][15:0]           theta;
  logic [1:0][16:0]           increment;
  logic [1:0]                 output_live;
  logic [1:0][31:0]           dout_even;
  logic [1:0][31:0]           dout_odd;
  logic [1:0][8:0]            mem_addr;
  logic [1:0]                 mem_wen;
  logic [1:0]                 mem_ren;
  logic [1:0]                 men_even;
  logic [1:0]                 men_odd;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic [1:0] lane_phase;
    logic       lane_load;

    assign lane_phase = cycle_phase - 2'(1 + 2 * b);
    assign lane_load = (lane_phase == 2'd0);
    assign output_live[b] = !s1_zero[b];

    bp_track u_track (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .lane_load        (lane_load),
      .lane_phase       (lane_phase),
      .slot_run         (slot_run),
      .slot_restart     (slot_restart),
      .slot_fill        (slot_fill),
      .slot_reload_zero (slot_reload_zero),
      .slot_boundary    (slot_boundary),
      .slot_delay       (slot_delay),
      .slot_next_jump   (slot_next_jump),
      .slot_next_delay  (slot_next_delay),
      .slot_theta_apply (slot_theta_apply),
      .calc_step        (calc_step),
      .calc_use_done    (calc_use_done),
      .ref_peak         (ref_peak),
      .ref_upd          (ref_upd),
      .ref_lock         (ref_lock),
      .done_peak        (done_peak[b]),
      .done_angle       (done_angle[b]),
      .done_valid       (done_valid[b]),
      .ready_peak       (ready_peak[b]),
      .ready_angle      (ready_angle[b]),
      .ready_valid      (ready_valid[b]),
      .kt               (kt[b]),
      .kp               (kp[b]),
      .theta_done       (result_valid && result_theta && (result_branch == 1'(b))),
      .theta_angle      (result),
      .s1_delay         (s1_delay[b]),
      .s1_delta         (s1_delta[b]),
      .s1_run           (s1_run[b]),
      .s1_y0_ok         (s1_y0_ok[b]),
      .s1_read_one      (s1_read_one[b]),
      .s1_read_two      (s1_read_two[b]),
      .s1_zero          (s1_zero[b]),
      .s2_run           (s2_run[b]),
      .s2_restart       (s2_restart[b]),
      .s2_h_ok          (s2_h_ok[b]),
      .s2_mu            (s2_mu[b]),
      .s2_read_one      (s2_read_one[b]),
      .s2_read_two      (s2_read_two[b]),
      .s3_zero          (s3_zero[b]),
      .rom_index        (rom_index[b]),
      .theta            (theta[b]),
      .increment        (increment[b])
    );

    bp_delay_line u_delay (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_phase   (lane_phase),
      .w_next       ((b == 0) ? slot_w_next : slot_w),
      .slot_run     (slot_run),
      .s1_delay     (s1_delay[b]),
      .s1_y0_ok     (s1_y0_ok[b]),
      .s1_read_one  (s1_read_one[b]),
      .s1_read_two  (s1_read_two[b]),
      .s2_read_one  (s2_read_one[b]),
      .s2_read_two  (s2_read_two[b]),
      .dout_even    (dout_even[b]),
      .dout_odd     (dout_odd[b]),
      .mem_addr     (mem_addr[b]),
      .mem_wen      (mem_wen[b]),
      .mem_ren      (mem_ren[b]),
      .men_even     (men_even[b]),
      .men_odd      (men_odd[b]),
      .capture_even (capture_even[b]),
      .capture_odd  (capture_odd[b]),
      .lane_w       (lane_w[b]),
      .far_sample   (far_sample[b]),
      .tap_next     (tap_next[b]),
      .taps         (taps[b])
    );
  end

  // delay-line macros, written from the input registers
  dcb_sram_512x32 u_dl0_even (
    .clk       (clk),
    .hold      (hold),
    .men       (men_even[0]),
    .wen       (mem_wen[0]),
    .ren       (mem_ren[0]),
    .addr      (mem_addr[0]),
    .din       (sample0),
    .dout      (dout_even[0]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_data (mem_bist_data)
  );

  dcb_sram_512x32 u_dl0_odd (
    .clk       (clk),
    .hold      (hold),
    .men       (men_odd[0]),
    .wen       (mem_wen[0]),
    .ren       (mem_ren[0]),
    .addr      (mem_addr[0]),
    .din       (sample0),
    .dout      (dout_odd[0]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_data (mem_bist_data)
  );

  dcb_sram_512x32 u_dl1_even (
    .clk       (clk),
    .hold      (hold),
    .men       (men_even[1]),
    .wen       (mem_wen[1]),
    .ren       (mem_ren[1]),
    .addr      (mem_addr[1]),
    .din       (sample1),
    .dout      (dout_even[1]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_data (mem_bist_data)
  );

  dcb_sram_512x32 u_dl1_odd (
    .clk       (clk),
    .hold      (hold),
    .men       (men_odd[1]),
    .wen       (mem_wen[1]),
    .ren       (mem_ren[1]),
    .addr      (mem_addr[1]),
    .din       (sample1),
    .dout      (dout_odd[1]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_data (mem_bist_data)
  );

  // correlator and its history macro
  logic [7:0]  hist_addr;
  logic [47:0] hist_din;
  logic [47:0] hist_dout;
  logic        hist_men;
  logic        hist_wen;
  logic        hist_ren;
  logic [31:0] sum0_re;
  logic [31:0] sum0_im;
  logic [31:0] sum1_re;
  logic [31:0] sum1_im;

  bp_correlator u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase_next   (phase_next),
    .sample0      (sample0),
    .sample1      (sample1),
    .far_sample0  (far_sample[0]),
    .far_sample1  (far_sample[1]),
    .lane_w0      (lane_w[0][6:0]),
    .lane_w1      (lane_w[1][6:0]),
    .s1_run0      (s1_run[0]),
    .s1_run1      (s1_run[1]),
    .s2_run0      (s2_run[0]),
    .s2_run1      (s2_run[1]),
    .s2_restart0  (s2_restart[0]),
    .s2_restart1  (s2_restart[1]),
    .s2_h_ok0     (s2_h_ok[0]),
    .s2_h_ok1     (s2_h_ok[1]),
    .hist_dout    (hist_dout),
    .hist_addr    (hist_addr),
    .hist_din     (hist_din),
    .hist_men     (hist_men),
    .hist_wen     (hist_wen),
    .hist_ren     (hist_ren),
    .hist_capture (hist_capture),
    .sum0_re      (sum0_re),
    .sum0_im      (sum0_im),
    .sum1_re      (sum1_re),
    .sum1_im      (sum1_im)
  );

  dcb_sram_256x48 u_hist (
    .clk       (clk),
    .hold      (hold),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .dout      (hist_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (hist_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[7:0]),
    .bist_data (mem_bist_data)
  );

  // peak search and report
  bp_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_slot        (in_slot),
    .phase_next     (phase_next),
    .slot_pos       (slot_pos),
    .slot_win_valid (slot_win_valid),
    .sum0_re        (sum0_re),
    .sum0_im        (sum0_im),
    .sum1_re        (sum1_re),
    .sum1_im        (sum1_im),
    .angle_done     (result_valid && !result_theta),
    .angle_branch   (result_branch),
    .angle          (result),
    .angle_request  (angle_request),
    .done_re        (done_re),
    .done_im        (done_im),
    .done_peak      (done_peak),
    .done_angle     (done_angle),
    .done_valid     (done_valid),
    .rep_load       (rep_load),
    .rep_valid      (rep_valid),
    .rep_q0         (rep_q0),
    .rep_q1         (rep_q1),
    .rep_peak0      (rep_peak0),
    .rep_peak1      (rep_peak1),
    .ready_load     (ready_load),
    .ready_q        (ready_q),
    .ready_peak     (ready_peak),
    .ready_angle    (ready_angle),
    .ready_valid    (ready_valid)
  );

  // interpolator and rotator
  logic signed [15:0] interpolated;

  bp_interpolator u_interpolator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cycle_phase (cycle_phase),
    .tap_next0   (tap_next[0]),
    .taps0       (taps[0]),
    .mu0         (s2_mu[0]),
    .tap_next1   (tap_next[1]),
    .taps1       (taps[1]),
    .mu1         (s2_mu[1]),
    .y_next      (interpolated)
  );

  bp_rotator u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cycle_phase (cycle_phase),
    .rom_index0  (rom_index[0]),
    .rom_index1  (rom_index[1]),
    .y_next      (interpolated),
    .zero0       (s3_zero[0]),
    .zero1       (s3_zero[1]),
    .running     (running),
    .aln0_i      (aln0_i),
    .aln0_q      (aln0_q),
    .aln1_i      (aln1_i),
    .aln1_q      (aln1_q)
  );

  // phase offset against the reference stream
  bp_phase_corr u_phase_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_slot       (in_slot),
    .phase_next    (phase_next),
    .slot_boundary (slot_boundary),
    .slot_restart  (slot_restart),
    .aln0_top_i    (aln0_i[15:8]),
    .aln0_top_q    (aln0_q[15:8]),
    .aln1_top_i    (aln1_i[15:8]),
    .aln1_top_q    (aln1_q[15:8]),
    .ref_top_i     (ref_i[15:8]),
    .ref_top_q     (ref_q[15:8]),
    .theta_request (theta_request),
    .theta_re      (theta_re),
    .theta_im      (theta_im)
  );

  // register bus
  bp_registers u_registers (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reg_sel     (reg_sel),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata),
    .kt          (kt),
    .kp          (kp),
    .ready_peak  (ready_peak),
    .ready_q     (ready_q),
    .ready_angle (ready_angle),
    .ready_valid (ready_valid),
    .delta       (s1_delta),
    .theta       (theta),
    .increment   (increment),
    .output_live (output_live)
  );

endmodule
