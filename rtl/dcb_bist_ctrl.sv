module dcb_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        bist_active,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clear,
  output logic        done,
  output logic        running
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTRY,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  address;
  logic        descending;
  logic        paired;
  logic        op_read;
  logic        op_data;
  logic        element_end;
  logic        run_clk;

  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign op_read = element == LAST_ELEMENT || (paired && !second);
  assign op_data = element == 3'd0 || element == LAST_ELEMENT ? 1'b0
                 : second ^ (element == 3'd2 || element == 3'd4);
  assign element_end = (!paired || second) && address == (descending ? 9'd0 : 9'd511);

  // Two idle cycles separate the hold from A_BIST_EN on entry and exit, and
  // no operation is issued in the cycle next to an A_BIST_EN change.
  dcb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (start || state != IDLE || bist_clear),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      done <= 1'b0;
      running <= 1'b0;
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            wait_count <= 3'd3;
            done <= 1'b0;
            running <= 1'b1;
            bist_active <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
        HOLD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            bist_en <= 1'b1;
            state <= ENTRY;
          end
        end
        ENTRY: begin
          element <= '0;
          second <= 1'b0;
          address <= '0;
          state <= MARCH;
        end
        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                wait_count <= 3'd4;
              end
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            bist_en <= 1'b0;
            state <= LEAVE;
            wait_count <= 3'd3;
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            bist_active <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command bus, one operation per cycle, registered
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_cmp <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men <= state == MARCH;
      bist_wen <= state == MARCH && !op_read;
      bist_ren <= state == MARCH && op_read;
      bist_cmp <= state == MARCH && op_read;
      bist_addr <= address;
      bist_data <= op_data;
    end
  end

endmodule
