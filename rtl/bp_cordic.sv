module bp_cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0]       theta_request,
  input  logic [1:0][26:0] theta_re,
  input  logic [1:0][26:0] theta_im,
  input  logic [1:0]       window_request,
  input  logic [1:0][31:0] window_re,
  input  logic [1:0][31:0] window_im,

  output logic        result_valid,
  output logic        result_theta,
  output logic        result_branch,
  output logic [15:0] result
);

  function automatic logic [15:0] atan_step(input logic [3:0] index);
    case (index)
      4'd0: atan_step = 16'd8192;
      4'd1: atan_step = 16'd4836;
      4'd2: atan_step = 16'd2555;
      4'd3: atan_step = 16'd1297;
      4'd4: atan_step = 16'd651;
      4'd5: atan_step = 16'd326;
      4'd6: atan_step = 16'd163;
      4'd7: atan_step = 16'd81;
      4'd8: atan_step = 16'd41;
      4'd9: atan_step = 16'd20;
      4'd10: atan_step = 16'd10;
      4'd11: atan_step = 16'd5;
      4'd12: atan_step = 16'd3;
      4'd13: atan_step = 16'd1;
      4'd14: atan_step = 16'd1;
      default: atan_step = 16'd0;
    endcase
  endfunction

  // waiting jobs, phase offsets first because they have the nearer deadline
  // the pick is registered from the next waiting set, so the start begins at flops
  logic [3:0] waiting;
  logic [3:0] waiting_next;
  logic [3:0] request;
  logic [3:0] pick;
  logic [3:0] pick_next;
  logic       busy;
  logic [1:0] job;
  logic [3:0] step;
  logic [3:0] step_down;
  logic       loading;
  logic       mirroring;
  logic       scaling;
  logic       rotating;
  logic       start;
  logic       finish;

  assign request = {window_request, theta_request};
  assign waiting_next = (waiting | request) & ~((finish ? 4'(1) << job : 4'd0));

  always_comb begin
    pick_next = 4'd0;
    if (waiting_next[0]) begin
      pick_next = 4'b0001;
    end else if (waiting_next[1]) begin
      pick_next = 4'b0010;
    end else if (waiting_next[2]) begin
      pick_next = 4'b0100;
    end else if (waiting_next[3]) begin
      pick_next = 4'b1000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      pick <= '0;
    end else begin
      waiting <= waiting_next;
      pick <= pick_next;
    end
  end

  // a phase-offset job preempts a window job, which is then run again
  logic [1:0] pick_job;
  assign pick_job = pick[0] ? 2'd0 : pick[1] ? 2'd1 : pick[2] ? 2'd2 : 2'd3;
  assign busy = loading || mirroring || scaling || rotating;
  assign start = (pick != 4'd0) && (!busy || (job[1] && (pick[1:0] != 2'd0)));
  assign finish = rotating && !start && (step == 4'd15);

  // operands load from the job register in the cycle after the start
  // the iterations never exceed 34 bits, so the 36-bit operands are kept in 34
  logic signed [31:0] start_x;
  logic signed [31:0] start_y;

  always_comb begin
    case (job)
      2'd0: begin
        start_x = 32'($signed(theta_re[0]));
        start_y = 32'($signed(theta_im[0]));
      end
      2'd1: begin
        start_x = 32'($signed(theta_re[1]));
        start_y = 32'($signed(theta_im[1]));
      end
      2'd2: begin
        start_x = window_re[0];
        start_y = window_im[0];
      end
      default: begin
        start_x = window_re[1];
        start_y = window_im[1];
      end
    endcase
  end

  logic signed [33:0] x;
  logic signed [33:0] y;
  logic        [15:0] z;
  logic               zero;
  logic        [4:0]  scale;

  // normalizing left shift from the larger magnitude
  logic [31:0]        x_abs;
  logic [31:0]        y_abs;
  logic [31:0]        either;
  logic [4:0]         lead;
  logic signed [33:0] x_scaled;
  logic signed [33:0] y_scaled;

  assign x_abs = x[33] ? -x[31:0] : x[31:0];
  assign y_abs = y[33] ? -y[31:0] : y[31:0];
  assign either = x_abs | y_abs;
  assign x_scaled = x <<< scale;
  assign y_scaled = y <<< scale;

  always_comb begin
    lead = 5'd30;
    for (int k = 0; k <= 30; k++) begin
      if (either[k]) begin
        lead = 5'(30 - k);
      end
    end
    if (either[31]) begin
      lead = 5'd0;
    end
  end

  // rotations, with the y shifter, the y adder and the angle steered by copies of step and of the sign of y
  // the copies hold inverted values (15 - step, y >= 0), so that synthesis keeps them apart
  logic               y_positive;
  logic signed [33:0] x_shift;
  logic signed [33:0] y_shift;
  logic        [33:0] x_rotated;
  logic        [33:0] y_rotated;
  logic signed [33:0] y_next;

  assign x_shift = x >>> step;
  assign y_shift = y >>> (4'd15 - step_down);
  assign x_rotated = x + (y[33] ? ~y_shift : y_shift) + 34'(y[33]);
  assign y_rotated = y + (y_positive ? ~x_shift : x_shift) + 34'(y_positive);

  // data registers follow the one-hot state alone
  // in a start cycle they may still move, and the load that follows overwrites them
  logic signed [33:0] x_next;
  logic        [15:0] z_next;

  assign x_next = rotating ? x_rotated : loading ? 34'(start_x) : mirroring ? (x[33] ? -x : x) : scaling ? x_scaled : x;
  assign y_next = rotating ? y_rotated : loading ? 34'(start_y) : mirroring ? (x[33] ? -y : y) : scaling ? y_scaled : y;
  assign z_next = rotating ? (y_positive ? z + atan_step(step) : z - atan_step(step)) : mirroring ? (x[33] ? 16'h8000 : 16'h0000) : z;

  logic work_clk;
  dcb_clock_gate u_gate_work (.clk(clk), .enable(start || busy), .test_enable(scan_en), .gated_clk(work_clk));

  // start, load, measure and mirror, scale, then sixteen rotations
  // mirroring before the scale gives the same values as after it
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
      step <= '0;
      step_down <= 4'd15;
      loading <= 1'b0;
      mirroring <= 1'b0;
      scaling <= 1'b0;
      rotating <= 1'b0;
      scale <= '0;
      x <= '0;
      y <= '0;
      y_positive <= 1'b1;
      z <= '0;
      zero <= 1'b0;
    end else begin
      x <= x_next;
      y <= y_next;
      y_positive <= !y_next[33];
      z <= z_next;
      if (loading) begin
        zero <= (start_y == 32'sd0) && !start_x[31];
      end
      if (mirroring) begin
        scale <= lead;
      end
      if (start) begin
        job <= pick_job;
        step <= '0;
        step_down <= 4'd15;
        loading <= 1'b1;
        mirroring <= 1'b0;
        scaling <= 1'b0;
        rotating <= 1'b0;
      end else begin
        loading <= 1'b0;
        mirroring <= loading;
        scaling <= mirroring;
        rotating <= scaling || (rotating && (step != 4'd15));
        if (rotating) begin
          step <= step + 4'd1;
          step_down <= step_down - 4'd1;
        end
      end
    end
  end

  // result of the sixteenth step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_theta <= 1'b0;
      result_branch <= 1'b0;
    end else begin
      result_valid <= finish;
      result_theta <= !job[1];
      result_branch <= job[0];
    end
  end

  assign result = zero ? 16'd0 : z;

endmodule
