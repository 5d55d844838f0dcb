module bp_phase_corr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_slot,
  input  logic [1:0] phase_next,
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

  // own copy of the slot phase and the accumulator index one phase ahead,
  // both loaded from the slot counter's next value
  logic [1:0] phase;
  logic [1:0] acc_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      acc_index <= 2'd1;
    end else begin
      phase <= phase_next;
      acc_index <= phase_next + 2'd1;
    end
  end

  // top bytes of the reference and of each output
  // one pair holds branch 0 from phase 0 and branch 1 from phase 2
  logic signed [7:0] own_i;
  logic signed [7:0] own_q;
  logic signed [7:0] ref_own_i;
  logic signed [7:0] ref_own_q;
  logic              own_clk;
  logic              ref_clk;

  dcb_clock_gate u_gate_own (.clk(clk), .enable(!phase[0]), .test_enable(scan_en), .gated_clk(own_clk));
  dcb_clock_gate u_gate_ref (.clk(clk), .enable(phase == 2'd1), .test_enable(scan_en), .gated_clk(ref_clk));

  always_ff @(posedge own_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_i <= '0;
      own_q <= '0;
    end else begin
      own_i <= phase[1] ? aln1_top_i : aln0_top_i;
      own_q <= phase[1] ? aln1_top_q : aln0_top_q;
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

  // one term per phase: branch 0 real and imaginary in phases 2 and 3, branch 1 in 0 and 1
  // factors are picked one phase ahead, and the imaginary term subtracts through a negated factor
  logic signed [7:0]  factor_a;
  logic signed [8:0]  factor_b;
  logic signed [16:0] term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
      term <= '0;
    end else begin
      factor_a <= phase[0] ? own_i : own_q;
      factor_b <= phase[0] ? 9'(own_q) : -9'(own_i);
      term <= 17'(factor_a * ref_own_i) + 17'(factor_b * ref_own_q);
    end
  end

  // sums over the boundary period, restarted by the first slot after a boundary or a restart
  logic [4:0] boundary_delay;
  logic [4:0] restart_delay;
  logic       delay_clk;
  logic       period_end;
  logic       first;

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

  assign period_end = acc_index[1] ? boundary_delay[4] : boundary_delay[3];
  assign first = period_end || (acc_index[1] ? restart_delay[4] : restart_delay[3]);

  // accumulator k = 2 * branch + imaginary adds its lower 14 bits in phase k + 3
  // and its upper 13 bits with the saved carry one phase later, before any read
  logic [1:0]         upper_index;
  logic               upper_first;
  logic               upper_carry;
  logic signed [2:0]  upper_term;
  logic [3:0][26:0]   acc;
  logic [13:0]        lower_base;
  logic [12:0]        upper_base;
  logic [13:0]        lower_next;
  logic               lower_carry;
  logic [12:0]        upper_next;

  assign lower_base = first ? 14'd0 : acc[acc_index][13:0];
  assign upper_base = upper_first ? 13'd0 : acc[upper_index][26:14];
  assign {lower_carry, lower_next} = 15'(lower_base) + 15'(term[13:0]);
  assign upper_next = upper_base + 13'(upper_term) + 13'(upper_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_index <= '0;
      upper_first <= 1'b0;
      upper_carry <= 1'b0;
      upper_term <= '0;
    end else begin
      upper_index <= acc_index;
      upper_first <= first;
      upper_carry <= lower_carry;
      upper_term <= term[16:14];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_acc
    logic        lower_clk;
    logic        upper_clk;
    logic [13:0] lower;
    logic [12:0] upper;

    assign acc[k] = {upper, lower};
    dcb_clock_gate u_gate_lower (.clk(clk), .enable(acc_index == 2'(k)), .test_enable(scan_en), .gated_clk(lower_clk));
    dcb_clock_gate u_gate_upper (.clk(clk), .enable(upper_index == 2'(k)), .test_enable(scan_en), .gated_clk(upper_clk));

    always_ff @(posedge lower_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower <= '0;
      end else begin
        lower <= lower_next;
      end
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else begin
        upper <= upper_next;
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
