module bp_phase_corr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] cycle_phase,
  input  logic       in_slot,
  input  logic       slot_boundary,
  input  logic       slot_restart,

  input  logic [7:0] aln0_top_i,
  input  logic [7:0] aln0_top_q,
  input  logic [7:0] aln1_top_i,
  input  logic [7:0] aln1_top_q,
  input  logic [7:0] ref_top_i,
  input  logic [7:0] ref_top_q,

  output logic [1:0]       theta_request,
  output logic [1:0][26:0] theta_re,
  output logic [1:0][26:0] theta_im
);

  // top bytes of each output and of the reference, aligned to one slot
  logic signed [7:0] own0_i;
  logic signed [7:0] own0_q;
  logic signed [7:0] own1_i;
  logic signed [7:0] own1_q;
  logic signed [7:0] ref_own_i;
  logic signed [7:0] ref_own_q;
  logic              own0_clk;
  logic              own1_clk;
  logic              ref_clk;

  dcb_clock_gate u_gate_own0 (.clk(clk), .enable(cycle_phase == 2'd0), .test_enable(scan_en), .gated_clk(own0_clk));
  dcb_clock_gate u_gate_own1 (.clk(clk), .enable(cycle_phase == 2'd2), .test_enable(scan_en), .gated_clk(own1_clk));
  dcb_clock_gate u_gate_ref (.clk(clk), .enable(cycle_phase == 2'd1), .test_enable(scan_en), .gated_clk(ref_clk));

  always_ff @(posedge own0_clk or negedge rst_n) begin
    if (!rst_n) begin
      own0_i <= '0;
      own0_q <= '0;
    end else begin
      own0_i <= aln0_top_i;
      own0_q <= aln0_top_q;
    end
  end

  always_ff @(posedge own1_clk or negedge rst_n) begin
    if (!rst_n) begin
      own1_i <= '0;
      own1_q <= '0;
    end else begin
      own1_i <= aln1_top_i;
      own1_q <= aln1_top_q;
    end
  end

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_own_i <= '0;
      ref_own_q <= '0;
    end else begin
      ref_own_i <= ref_top_i;
      ref_own_q <= ref_top_q;
    end
  end

  // products: branch 0 real and imaginary in phases 2 and 3, branch 1 in 0 and 1
  logic               second_branch;
  logic               imag_pair;
  logic signed [7:0]  own_i;
  logic signed [7:0]  own_q;
  logic signed [7:0]  factor_a;
  logic signed [7:0]  factor_b;
  logic signed [15:0] product_a;
  logic signed [15:0] product_b;

  assign second_branch = !cycle_phase[1];
  assign imag_pair = cycle_phase[0];
  assign own_i = second_branch ? own1_i : own0_i;
  assign own_q = second_branch ? own1_q : own0_q;
  assign factor_a = imag_pair ? own_q : own_i;
  assign factor_b = imag_pair ? own_i : own_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= factor_a * ref_own_i;
      product_b <= factor_b * ref_own_q;
    end
  end

  // sums over the boundary period, restarted by the first slot after a boundary or a restart
  logic [4:0]         boundary_delay;
  logic [4:0]         restart_delay;
  logic               delay_clk;
  logic               period_end;
  logic               first;
  logic signed [26:0] acc_base;
  logic signed [26:0] acc_next;
  logic [3:0][26:0]   acc;

  dcb_clock_gate u_gate_delay (.clk(clk), .enable(in_slot), .test_enable(scan_en), .gated_clk(delay_clk));

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_delay <= '0;
      restart_delay <= '0;
    end else begin
      boundary_delay <= {boundary_delay[3:0], slot_boundary};
      restart_delay <= {restart_delay[3:0], slot_restart};
    end
  end

  // accumulator k = 2 * branch + imaginary is written in phase k + 3
  logic [1:0] acc_index;
  assign acc_index = cycle_phase + 2'd1;
  assign period_end = acc_index[1] ? boundary_delay[4] : boundary_delay[3];
  assign first = period_end || (acc_index[1] ? restart_delay[4] : restart_delay[3]);
  assign acc_base = first ? 27'sd0 : $signed(acc[acc_index]);
  assign acc_next = acc_base + (acc_index[0] ? 27'(product_a) - 27'(product_b) : 27'(product_a) + 27'(product_b));

  for (genvar k = 0; k < 4; k++) begin : g_acc
    logic               acc_clk;
    logic signed [26:0] sum;

    assign acc[k] = sum;
    dcb_clock_gate u_gate_acc (.clk(clk), .enable(acc_index == 2'(k)), .test_enable(scan_en), .gated_clk(acc_clk));

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= acc_next;
      end
    end
  end

  // finished sums held for the shared angle unit
  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic        hold_clk;
    logic        take;
    logic        request;
    logic [26:0] held_re;
    logic [26:0] held_im;

    assign theta_request[b] = request;
    assign theta_re[b] = held_re;
    assign theta_im[b] = held_im;
    assign take = (acc_index == 2'(2 * b)) && period_end;

    dcb_clock_gate u_gate_hold (.clk(clk), .enable(take), .test_enable(scan_en), .gated_clk(hold_clk));

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_re <= '0;
        held_im <= '0;
      end else begin
        held_re <= acc[2 * b];
        held_im <= acc[2 * b + 1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request <= 1'b0;
      end else begin
        request <= take;
      end
    end
  end

endmodule
