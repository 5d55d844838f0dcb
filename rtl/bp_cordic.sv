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
  logic [3:0] waiting;
  logic [3:0] request;
  logic [3:0] pick;
  logic       busy;
  logic [1:0] job;
  logic [3:0] step;
  logic [1:0] prepare;
  logic       start;
  logic       finish;

  assign request = {window_request, theta_request};

  always_comb begin
    pick = 4'd0;
    if (waiting[0]) begin
      pick = 4'b0001;
    end else if (waiting[1]) begin
      pick = 4'b0010;
    end else if (waiting[2]) begin
      pick = 4'b0100;
    end else if (waiting[3]) begin
      pick = 4'b1000;
    end
  end

  // a phase-offset job preempts a window job, which is then run again
  assign start = (pick != 4'd0) && (!busy || (job[1] && (pick[1:0] != 2'd0)));
  assign finish = busy && !start && (prepare == 2'd0) && (step == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting | request) & ~((finish ? 4'(1) << job : 4'd0));
    end
  end

  logic [1:0] pick_job;
  assign pick_job = pick[0] ? 2'd0 : pick[1] ? 2'd1 : pick[2] ? 2'd2 : 2'd3;

  // the iterations never exceed 34 bits, so the 36-bit operands are kept in 34
  logic signed [31:0] start_x;
  logic signed [31:0] start_y;

  always_comb begin
    case (pick_job)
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
  logic signed [33:0] x_shift;
  logic signed [33:0] y_shift;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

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

  logic work_clk;
  dcb_clock_gate u_gate_work (.clk(clk), .enable(start || busy), .test_enable(scan_en), .gated_clk(work_clk));

  // start, measure, scale and mirror, then sixteen rotations
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job <= '0;
      step <= '0;
      prepare <= '0;
      scale <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      zero <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      job <= pick_job;
      step <= '0;
      prepare <= 2'd2;
      x <= 34'(start_x);
      y <= 34'(start_y);
      zero <= (start_y == 32'sd0) && !start_x[31];
    end else if (prepare == 2'd2) begin
      scale <= lead;
      prepare <= 2'd1;
    end else if (prepare == 2'd1) begin
      x <= x[33] ? -x_scaled : x_scaled;
      y <= x[33] ? -y_scaled : y_scaled;
      z <= x[33] ? 16'h8000 : 16'h0000;
      prepare <= 2'd0;
    end else if (busy) begin
      if (!y[33]) begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + atan_step(step);
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - atan_step(step);
      end
      step <= step + 4'd1;
      busy <= (step != 4'd15);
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
