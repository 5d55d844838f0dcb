module dcb_rank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_start,
  input  logic [10:0]        position,
  input  logic [3:0]         cfg_k,
  input  logic [3:0]         cfg_margin,
  input  logic [7:0]         step_full,
  input  logic               report,
  input  logic [7:0]         rep_valid,
  input  logic [7:0][30:0]   rep_q,
  input  logic [2:0]         weight_index,
  output logic [15:0]        weight_value,
  output logic               done,
  output logic [7:0]         eligible,
  output logic [2:0]         best,
  output logic               nonempty,
  output logic [3:0]         window_margin,
  output logic [18:0]        recip
);

  import dcb_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    RANK,
    SHIFT,
    WEIGHT,
    TOTAL,
    DIVIDE,
    FINISH
  } state_t;

  state_t           state;
  logic             window_clk;
  logic [3:0]       window_k;
  logic [7:0]       step_at_end;
  logic [7:0]       nonzero;
  logic [2:0]       index;
  logic [2:0]       pass;
  logic [7:0]       kept;
  logic             found;
  logic [30:0]      run_q;
  logic [2:0]       run_index;
  logic [3:0]       shift;
  logic [18:0]      sum;
  logic [15:0]      term;
  logic [30:0]      q_rank;
  logic             candidate;
  logic             better;
  logic             pass_found;
  logic [2:0]       winner;
  logic [2:0]       root_select;
  logic [15:0]      root_value;
  logic             divide_start;
  logic             divide_busy;

  logic             root_active;
  logic [2:0]       root_index;
  logic [2:0]       root_step;
  logic [2:0]       root_next;
  logic [7:0]       pick;
  logic [30:0]      picked;
  logic [31:0]      operand;
  logic [17:0]      remainder;
  logic [15:0]      root;
  logic [17:0]      remainder_step;
  logic [15:0]      root_step_value;
  logic             root_clk;
  logic [7:0][15:0] roots;
  logic             engine_clk;
  logic             rank_clk;

  function automatic logic [3:0] top_bit(input logic [15:0] value);
    logic [3:0] found_bit;
    found_bit = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        found_bit = 4'(b);
      end
    end
    return found_bit;
  endfunction

  // K and MARGIN at the last slot of the window, in-step once the slot is counted
  dcb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_start && (position == 11'(SYMBOL_LEN - 1) || position == 11'd0)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_k <= 4'd8;
      window_margin <= 4'd2;
      step_at_end <= '0;
    end else if (position == 11'd0) begin
      step_at_end <= step_full;
    end else begin
      window_k <= cfg_k;
      window_margin <= cfg_margin;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      nonzero[b] = rep_q[b] != '0;
    end
  end

  // r = floor(sqrt(q)) of every branch, two root bits per cycle
  // The next quality is loaded in the cycle that finishes the previous one,
  // so the eight roots take 64 cycles and run beside the ranking.
  // The second bit's trial is formed for both outcomes of the first from the
  // cycle's own inputs, so that only one subtraction lies on the path. The
  // remainder stays below 2^18, so the sums need no wider bits.
  always_comb begin
    logic [19:0] partial;
    logic [20:0] trial;
    logic [19:0] partial_taken;
    logic [19:0] partial_kept;
    logic [21:0] trial_taken;
    logic [20:0] trial_kept;
    logic        first_set;
    partial = {remainder, operand[31:30]};
    trial = {1'b0, partial} - {3'b000, root, 2'b01};
    first_set = !trial[20];
    partial_taken = {trial[17:0], operand[29:28]};
    partial_kept = {partial[17:0], operand[29:28]};
    trial_taken = {partial, operand[29:28]} - {2'b00, root, 4'b0100} - {3'b000, root[14:0], 3'b101};
    trial_kept = {1'b0, partial_kept} - {3'b000, root[14:0], 3'b001};
    if (first_set) begin
      remainder_step = !trial_taken[21] ? trial_taken[17:0] : partial_taken[17:0];
      root_step_value = {root[13:0], 1'b1, !trial_taken[21]};
    end else begin
      remainder_step = !trial_kept[20] ? trial_kept[17:0] : partial_kept[17:0];
      root_step_value = {root[13:0], 1'b0, !trial_kept[20]};
    end
  end

  assign root_next = root_active ? root_index + 3'd1 : 3'd0;

  // The branch after root_index is held one-hot, so that the quality of the
  // next root comes through a plain AND-OR from the four partitions.
  always_comb begin
    picked = '0;
    for (int b = 0; b < 8; b++) begin
      picked = picked | (pick[b] ? rep_q[b] : 31'd0);
    end
  end

  dcb_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (report || root_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_active <= 1'b0;
      root_index <= '0;
      pick <= 8'b0000_0010;
      root_step <= '0;
      operand <= '0;
      remainder <= '0;
      root <= '0;
    end else if (report || (root_active && root_step == 3'd7 && root_index != 3'd7)) begin
      root_active <= 1'b1;
      root_index <= root_next;
      pick <= root_active ? {pick[6:0], pick[7]} : 8'b0000_0010;
      root_step <= '0;
      operand <= {1'b0, root_active ? picked : rep_q[0]};
      remainder <= '0;
      root <= '0;
    end else if (root_active) begin
      root_step <= root_step + 3'd1;
      operand <= {operand[27:0], 4'd0};
      remainder <= remainder_step;
      root <= root_step_value;
      if (root_step == 3'd7) begin
        root_active <= 1'b0;
      end
    end
  end

  dcb_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_active && root_step == 3'd7),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      roots <= '0;
    end else begin
      roots[root_index] <= root_step_value;
    end
  end

  // one root at a time for the weights
  always_comb begin
    case (state)
      SHIFT: root_select = best;
      WEIGHT: root_select = index;
      default: root_select = weight_index;
    endcase
  end

  assign root_value = roots[root_select];
  assign weight_value = kept[root_select] ? 16'(root_value << shift) : 16'd0;

  // selection of the best K, one pass of eight cycles per kept branch
  // Equal qualities keep the lower branch because only a larger q replaces.
  // The quality of the next index is fetched a cycle ahead, because the
  // reports come from all four partitions.
  assign candidate = eligible[index] && !kept[index];
  assign better = candidate && (!found || q_rank > run_q);
  assign pass_found = found || better;
  assign winner = better ? index : run_index;

  dcb_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (report || (state != IDLE && !done)),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      eligible <= '0;
      kept <= '0;
      index <= '0;
      pass <= '0;
      found <= 1'b0;
      run_q <= '0;
      run_index <= '0;
      best <= '0;
      nonempty <= 1'b0;
      shift <= '0;
      sum <= '0;
      term <= '0;
      q_rank <= '0;
    end else begin
      case (state)
        IDLE,
        FINISH: begin
          if (report) begin
            state <= RANK;
            done <= 1'b0;
            eligible <= rep_valid & step_at_end & nonzero;
            kept <= '0;
            index <= '0;
            q_rank <= rep_q[0];
            pass <= '0;
            found <= 1'b0;
            best <= '0;
            nonempty <= 1'b0;
            shift <= '0;
            sum <= '0;
            term <= '0;
          end else if (state == FINISH && !divide_busy && !divide_start) begin
            done <= 1'b1;
          end
        end
        RANK: begin
          index <= index + 3'd1;
          q_rank <= rep_q[index + 3'd1];
          if (better) begin
            run_q <= q_rank;
            run_index <= index;
            found <= 1'b1;
          end
          if (index == 3'd7) begin
            found <= 1'b0;
            pass <= pass + 3'd1;
            if (pass_found) begin
              kept[winner] <= 1'b1;
            end
            if (pass == 3'd0) begin
              best <= winner;
              nonempty <= pass_found;
            end
            if (!pass_found || {1'b0, pass} + 4'd1 >= window_k) begin
              state <= SHIFT;
            end
          end
        end
        SHIFT: begin
          if (!root_active) begin
            shift <= 4'd15 - top_bit(root_value);
            state <= WEIGHT;
          end
        end
        WEIGHT: begin
          index <= index + 3'd1;
          term <= weight_value;
          sum <= sum + 19'(term);
          if (index == 3'd7) begin
            state <= TOTAL;
          end
        end
        TOTAL: begin
          sum <= sum + 19'(term);
          state <= DIVIDE;
        end
        DIVIDE: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign divide_start = state == DIVIDE;

  // recip = floor(2^33 / sum(w)), zero when every weight is zero
  dcb_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .divisor  (sum),
    .busy     (divide_busy),
    .quotient (recip)
  );

endmodule
