package dcb_model_pkg;

  import dcb_pkg::*;
  import dcb_tables_pkg::*;

  localparam int ANGLE_STEP [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
  localparam int HISTORY = 2048;
  localparam int OLDEST_TAP = TAPS - TAPS_HALF;

  // arithmetic of the specification

  function automatic longint rnd(longint x, int s);
    return (x + (64'sd1 << (s - 1))) >>> s;
  endfunction

  function automatic longint sat16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic longint clamp(longint x, longint low, longint high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  function automatic int modulo(longint x, int m);
    longint r;
    r = x % m;
    if (r < 0)
      r += m;
    return int'(r);
  endfunction

  function automatic int fold(longint x);
    int r;
    r = modulo(x, SYMBOL_LEN);
    if (r >= SYMBOL_LEN / 2)
      r -= SYMBOL_LEN;
    return r;
  endfunction

  function automatic longint wrap(longint x, int bits);
    longint m;
    m = x & ((64'sd1 << bits) - 1);
    if (m >= (64'sd1 << (bits - 1)))
      m -= (64'sd1 << bits);
    return m;
  endfunction

  function automatic longint magnitude(longint re, longint im);
    return (re < 0 ? -re : re) + (im < 0 ? -im : im);
  endfunction

  function automatic int angle(longint x_in, longint y_in);
    longint x;
    longint y;
    longint x_next;
    longint largest;
    int shift;
    int z;
    x = x_in;
    y = y_in;
    if (y == 0 && x >= 0)
      return 0;

    // common left shift to full scale
    largest = x < 0 ? -x : x;
    if ((y < 0 ? -y : y) > largest)
      largest = y < 0 ? -y : y;
    shift = 0;
    for (int s = 30; s >= 0; s--)
      if ((largest << s) < (64'sd1 << 31)) begin
        shift = s;
        break;
      end
    x = wrap(x << shift, 36);
    y = wrap(y << shift, 36);

    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLE_STEP[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLE_STEP[i];
      end
      x = x_next;
    end
    return int'(wrap(z, 16));
  endfunction

  function automatic longint square_root(longint x);
    longint r;
    r = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      if ((r + (64'sd1 << bit_index)) * (r + (64'sd1 << bit_index)) <= x)
        r += 64'sd1 << bit_index;
    return r;
  endfunction

  function automatic int coefficient(int mu, int index);
    if (TAPS == 4)
      return COEF4[mu][index];
    if (TAPS == 5)
      return COEF5[mu][index];
    return COEF6[mu][index];
  endfunction

  function automatic int highest_bit(longint x);
    for (int i = 62; i >= 0; i--)
      if (x[i])
        return i;
    return 0;
  endfunction

  // slot-level model of the whole datapath from a core reset, slot 0 being the first valid
  class dcb_model;

    // configuration registers, and their values in the last four slots
    int ctrl_k;
    int ctrl_margin;
    int delay_reg;
    int loop_kt [BRANCHES];
    int loop_kp [BRANCHES];
    int delay_taken [4];
    int kt_taken [4][BRANCHES];
    int kp_taken [4][BRANCHES];

    longint t;

    // partition restart and BIST hold
    longint restart_slot;
    bit held;
    bit window_held;

    // delay line, correlator and peak search
    int line_i [BRANCHES][HISTORY];
    int line_q [BRANCHES][HISTORY];
    longint product_r [BRANCHES][CP_LEN];
    longint product_i [BRANCHES][CP_LEN];
    longint sum_r [BRANCHES];
    longint sum_i [BRANCHES];
    longint peak_q [BRANCHES];
    longint peak_slot [BRANCHES];
    longint peak_r [BRANCHES];
    longint peak_i [BRANCHES];
    longint tail_q [BRANCHES];
    longint tail_slot [BRANCHES];
    longint tail_r [BRANCHES];
    longint tail_i [BRANCHES];
    bit head_owned [BRANCHES];
    bit last_window_valid;
    int in_step_count [BRANCHES];

    // window reports, four windows deep
    longint report_window [4];
    longint report_q [4][BRANCHES];
    longint search_q [4][BRANCHES];
    int report_peak [4][BRANCHES];
    bit report_valid [4][BRANCHES];
    int report_angle [4][BRANCHES];
    bit report_in_step [4][BRANCHES];
    int report_k [4];
    int report_margin [4];
    longint last_window_used;

    // tracking loops
    int delta_acc [BRANCHES];
    int delta [BRANCHES];
    int delta_target [BRANCHES];
    int increment [BRANCHES];
    longint phase [BRANCHES];
    int theta [BRANCHES];
    int theta_next [BRANCHES];
    longint theta_slot;
    longint corr_r [BRANCHES];
    longint corr_i [BRANCHES];

    // top state in effect
    int delay;
    int ref_peak;
    bit lock;
    int reference;
    int weight [BRANCHES];
    longint recip;
    int eligible;
    longint quality_used [BRANCHES];
    longint last_boundary;
    longint next_boundary;
    longint reload_slot;
    int boundaries;
    int updates;
    int reference_changes;

    // results of the last slot
    int z_i [BRANCHES];
    int z_q [BRANCHES];
    int out_i;
    int out_q;
    bit out_tag;
    bit at_boundary;
    bit at_update;

    function new();
      ctrl_k = 8;
      ctrl_margin = 2;
      delay_reg = DELAY_RESET;
      for (int b = 0; b < BRANCHES; b++) begin
        loop_kt[b] = 2;
        loop_kp[b] = 2;
      end
      reset();
    endfunction

    // state after a core reset, with the configuration as set
    function void reset();
      t = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        in_step_count[b] = 0;
        weight[b] = 0;
        quality_used[b] = 0;
      end
      for (int w = 0; w < 4; w++)
        report_window[w] = -1;
      last_window_used = -1;
      delay = delay_reg;
      ref_peak = 0;
      lock = 0;
      reference = -1;
      recip = 0;
      eligible = 0;
      last_boundary = -SYMBOL_LEN;
      next_boundary = 1 + delay;
      boundaries = 0;
      updates = 0;
      reference_changes = 0;
      out_i = 0;
      out_q = 0;
      out_tag = 0;
      held = 0;
      window_held = 0;
      last_window_valid = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        tail_q[b] = 0;
        tail_slot[b] = 0;
        tail_r[b] = 0;
        tail_i[b] = 0;
        head_owned[b] = 1;
      end
      partition_restart();
    endfunction

    // partition restart at slot f = t, which leaves the top's state alone
    function void partition_restart();
      restart_slot = t;
      reload_slot = t;
      held = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        for (int a = 0; a < HISTORY; a++) begin
          line_i[b][a] = 0;
          line_q[b][a] = 0;
        end
        for (int a = 0; a < CP_LEN; a++) begin
          product_r[b][a] = 0;
          product_i[b][a] = 0;
        end
        sum_r[b] = 0;
        sum_i[b] = 0;
        peak_q[b] = 0;
        peak_slot[b] = t;
        peak_r[b] = 0;
        peak_i[b] = 0;
        delta_acc[b] = 0;
        delta[b] = 0;
        delta_target[b] = 0;
        increment[b] = 0;
        phase[b] = 0;
        theta[b] = 0;
        theta_next[b] = 0;
        corr_r[b] = 0;
        corr_i[b] = 0;
        z_i[b] = 0;
        z_q[b] = 0;
      end
      theta_slot = -1;
    endfunction

    // functional hold of BIST, from the next slot until the restart
    function void hold();
      held = 1;
    endfunction

    // register writes, in effect from the next slot
    function void write_ctrl(int k, int margin);
      ctrl_k = k;
      ctrl_margin = margin;
    endfunction

    function void write_delay(int value);
      delay_reg = value;
    endfunction

    function void write_loop(int b, int kt, int kp);
      loop_kt[b] = kt;
      loop_kp[b] = kp;
    endfunction

    function int tap_n(int b);
      return delay + (delta[b] >>> 5);
    endfunction

    function int slots_to_boundary();
      return int'(next_boundary - t);
    endfunction

    function void top_update(int w);
      int order [BRANCHES];
      longint root [BRANCHES];
      int count;
      int kept;
      int best;
      int top_bit;
      longint total;
      longint q_ref;
      longint threshold;

      count = 0;
      eligible = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        quality_used[b] = report_q[w][b];
        if (report_valid[w][b] && report_q[w][b] > 0 && report_in_step[w][b]) begin
          eligible |= 1 << b;
          order[count] = b;
          count++;
        end
      end

      // rank by quality, lower branch first on a tie
      for (int i = 0; i < count; i++)
        for (int j = i + 1; j < count; j++)
          if (report_q[w][order[j]] > report_q[w][order[i]] ||
              (report_q[w][order[j]] == report_q[w][order[i]] && order[j] < order[i])) begin
            int swap;
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end

      for (int b = 0; b < BRANCHES; b++)
        weight[b] = 0;

      if (count == 0) begin
        reference = -1;
        lock = 0;
        recip = 0;
        return;
      end

      kept = count < report_k[w] ? count : report_k[w];
      for (int i = 0; i < kept; i++)
        root[i] = square_root(report_q[w][order[i]]);
      top_bit = highest_bit(root[0]);
      total = 0;
      for (int i = 0; i < kept; i++) begin
        weight[order[i]] = int'(((root[i] << 15) >> top_bit) & 16'hffff);
        total += weight[order[i]];
      end
      recip = ((64'sd1 << 33) / total) & 19'h7ffff;

      best = order[0];
      if (reference < 0 || !eligible[reference]) begin
        if (reference != best)
          reference_changes++;
        reference = best;
      end else begin
        q_ref = report_q[w][reference];
        threshold = report_margin[w] == 0 ? q_ref : q_ref + (q_ref >> report_margin[w]);
        if (best != reference && report_q[w][best] > threshold) begin
          reference = best;
          reference_changes++;
        end
      end

      if (!lock) begin
        ref_peak = report_peak[w][reference];
        lock = 1;
      end else begin
        int step;
        step = fold(report_peak[w][reference] - ref_peak);
        step = step > 0 ? 1 : (step < 0 ? -1 : 0);
        ref_peak = modulo(ref_peak + step, SYMBOL_LEN);
      end
    endfunction

    function void boundary();
      longint window;
      bit fresh;
      bit jump;
      int w;
      int taken;
      int residue;

      at_boundary = 1;
      boundaries++;
      taken = int'((t - 2) % 4);
      window = t >= SYMBOL_LEN - 1 + READY_SLOTS ? (t - (SYMBOL_LEN - 1 + READY_SLOTS)) / SYMBOL_LEN : -1;
      fresh = window >= 0 && window > last_window_used;
      w = int'(window % 4);
      if (fresh) begin
        if (report_window[w] != window)
          $error("model: report of window %0d missing at slot %0d", window, t);
        last_window_used = window;
        at_update = 1;
        updates++;
        top_update(w);
      end

      jump = delay_taken[taken] != delay;
      if (jump) begin
        delay = delay_taken[taken];
        reload_slot = t;
      end

      for (int b = 0; b < BRANCHES; b++) begin
        if (fresh && lock && report_valid[w][b]) begin
          int e;
          e = int'(clamp(fold(ref_peak - report_peak[w][b]), -32, 32));
          delta_acc[b] = delta_acc[b] + ((8192 * e - delta_acc[b]) >>> kt_taken[taken][b]);
          delta_target[b] = int'(rnd(delta_acc[b], 8));
          increment[b] = int'(wrap(-report_angle[w][b], 17));
        end
        if (jump)
          delta[b] = delta_target[b];
        theta_next[b] = int'(wrap(theta[b] - (angle(corr_r[b], corr_i[b]) >>> kp_taken[taken][b]), 16));
        corr_r[b] = 0;
        corr_i[b] = 0;
      end
      theta_slot = t + THETA_SLOTS;

      // the next boundary is the first later than t + 575 on the rule
      last_boundary = t;
      residue = modulo(1 + delay + ref_peak, SYMBOL_LEN);
      next_boundary = t + SYMBOL_LEN / 2 + modulo(residue - (t + SYMBOL_LEN / 2), SYMBOL_LEN);
    endfunction

    function void step(input int in_i [BRANCHES], input int in_q [BRANCHES], input bit in_step [BRANCHES]);
      int position;
      int product_index;
      bit jumped;
      longint acc_i;
      longint acc_q;
      int ref_i;
      int ref_q;
      bit any_weight;
      longint since;

      at_boundary = 0;
      at_update = 0;
      position = int'(t % HISTORY);
      product_index = int'(t % CP_LEN);
      since = t - restart_slot;
      delay_taken[t % 4] = delay_reg;
      kt_taken[t % 4] = loop_kt;
      kp_taken[t % 4] = loop_kp;
      if (t % SYMBOL_LEN == 0)
        window_held = 0;
      if (held)
        window_held = 1;

      // input, delay line and correlator
      for (int b = 0; b < BRANCHES; b++) begin
        int xi;
        int xq;
        longint y0i;
        longint y0q;
        longint pr;
        longint pi;
        longint hr;
        longint hi;
        longint q;

        xi = in_step[b] ? in_i[b] : 0;
        xq = in_step[b] ? in_q[b] : 0;
        line_i[b][position] = xi;
        line_q[b][position] = xq;
        if (!in_step[b])
          in_step_count[b] = 0;
        else if (in_step_count[b] < SYMBOL_LEN)
          in_step_count[b]++;

        y0i = since >= DELAY_LINE_LEN ? line_i[b][(t - DELAY_LINE_LEN) % HISTORY] : 0;
        y0q = since >= DELAY_LINE_LEN ? line_q[b][(t - DELAY_LINE_LEN) % HISTORY] : 0;
        pr = rnd(xi * y0i + xq * y0q, 9);
        pi = rnd(xq * y0i - xi * y0q, 9);
        hr = since >= CP_LEN ? product_r[b][product_index] : 0;
        hi = since >= CP_LEN ? product_i[b][product_index] : 0;
        product_r[b][product_index] = pr;
        product_i[b][product_index] = pi;
        sum_r[b] = wrap(sum_r[b] + pr - hr, 32);
        sum_i[b] = wrap(sum_i[b] + pi - hi, 32);

        q = magnitude(sum_r[b], sum_i[b]) & 31'h7fffffff;
        if (t % SYMBOL_LEN == CP_LEN)
          head_owned[b] = !last_window_valid || peak_q[b] > tail_q[b];
        if (t % SYMBOL_LEN < SYMBOL_LEN - CP_LEN) begin
          if (t % SYMBOL_LEN == 0 || (t % SYMBOL_LEN == CP_LEN && !head_owned[b]) || q > peak_q[b]) begin
            peak_q[b] = q;
            peak_slot[b] = t;
            peak_r[b] = sum_r[b];
            peak_i[b] = sum_i[b];
          end
        end else if (t % SYMBOL_LEN == SYMBOL_LEN - CP_LEN || q > tail_q[b]) begin
          tail_q[b] = q;
          tail_slot[b] = t;
          tail_r[b] = sum_r[b];
          tail_i[b] = sum_i[b];
        end
      end

      // the previous window's tail replaces its report when the slots after it hold no larger value
      if (t % SYMBOL_LEN == AHEAD_SLOTS - 1 && t >= SYMBOL_LEN) begin
        int w;
        bit ahead_exact;
        w = int'((t / SYMBOL_LEN - 1) % 4);
        ahead_exact = t - (AHEAD_SLOTS - 1) >= restart_slot + SYMBOL_LEN && !window_held;
        for (int b = 0; b < BRANCHES; b++) begin
          bit tail_owned;
          bit main_is_fall;
          bit take_tail;
          tail_owned = !ahead_exact || tail_q[b] >= peak_q[b];
          main_is_fall = tail_owned && report_peak[w][b] + (SYMBOL_LEN - CP_LEN) < tail_slot[b] % SYMBOL_LEN &&
                         search_q[w][b] < 2 * tail_q[b];
          take_tail = (tail_owned || !head_owned[b]) && tail_q[b] > search_q[w][b] || main_is_fall;
          if (take_tail) begin
            search_q[w][b] = tail_q[b];
            report_q[w][b] = report_valid[w][b] ? tail_q[b] : 0;
            report_peak[w][b] = int'(tail_slot[b] % SYMBOL_LEN);
            report_angle[w][b] = angle(tail_r[b], tail_i[b]);
          end
        end
      end

      // end of a window
      if (t % SYMBOL_LEN == SYMBOL_LEN - 1) begin
        int w;
        bit valid;
        w = int'((t / SYMBOL_LEN) % 4);
        valid = t - (SYMBOL_LEN - 1) >= restart_slot + SYMBOL_LEN && !window_held;
        report_window[w] = t / SYMBOL_LEN;
        report_k[w] = ctrl_k;
        report_margin[w] = ctrl_margin;
        last_window_valid = valid;
        for (int b = 0; b < BRANCHES; b++) begin
          report_valid[w][b] = valid;
          search_q[w][b] = peak_q[b];
          report_q[w][b] = valid ? peak_q[b] : 0;
          report_peak[w][b] = int'(peak_slot[b] % SYMBOL_LEN);
          report_angle[w][b] = angle(peak_r[b], peak_i[b]);
          report_in_step[w][b] = in_step_count[b] >= SYMBOL_LEN;
        end
      end

      jumped = 0;
      if (t == next_boundary) begin
        jumped = delay_taken[(t - 2) % 4] != delay;
        boundary();
      end

      if (t == theta_slot)
        theta = theta_next;

      // interpolator and rotator
      for (int b = 0; b < BRANCHES; b++) begin
        int n;
        int mu;
        longint yi;
        longint yq;
        int r;
        longint c;
        longint s;

        if (!jumped)
          delta[b] = delta[b] + int'(clamp(delta_target[b] - delta[b], -32, 32));
        n = tap_n(b);
        mu = delta[b] & 31;
        yi = 0;
        yq = 0;
        for (int index = 0; index < TAPS; index++) begin
          longint tap;
          tap = t - n - (index - (TAPS_HALF - 1));
          if (tap >= 0) begin
            yi += coefficient(mu, index) * line_i[b][tap % HISTORY];
            yq += coefficient(mu, index) * line_q[b][tap % HISTORY];
          end
        end
        yi = sat16(rnd(yi, 14));
        yq = sat16(rnd(yq, 14));

        r = int'(((phase[b] >> 10) + theta[b]) & 16'hffff);
        c = COS_TABLE[r >> 6];
        s = SIN_TABLE[r >> 6];
        z_i[b] = int'(sat16(rnd(yi * c - yq * s, 15)));
        z_q[b] = int'(sat16(rnd(yi * s + yq * c, 15)));
        if (t - n - OLDEST_TAP < restart_slot || t - reload_slot < TAPS || held) begin
          z_i[b] = 0;
          z_q[b] = 0;
        end
        phase[b] = (phase[b] + increment[b]) & ((64'sd1 << 26) - 1);
      end

      // reference stream and phase correlation
      ref_i = reference >= 0 ? z_i[reference] : 0;
      ref_q = reference >= 0 ? z_q[reference] : 0;
      for (int b = 0; b < BRANCHES; b++) begin
        longint zi;
        longint zq;
        longint ri;
        longint rq;
        zi = z_i[b] >>> 8;
        zq = z_q[b] >>> 8;
        ri = ref_i >>> 8;
        rq = ref_q >>> 8;
        corr_r[b] += zi * ri + zq * rq;
        corr_i[b] += zq * ri - zi * rq;
      end

      // weighting and normalizer
      acc_i = 0;
      acc_q = 0;
      any_weight = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        acc_i += longint'(weight[b]) * z_i[b];
        acc_q += longint'(weight[b]) * z_q[b];
        if (weight[b] != 0)
          any_weight = 1;
      end
      out_i = any_weight ? int'(sat16(rnd(rnd(acc_i, 14) * recip, 19))) : 0;
      out_q = any_weight ? int'(sat16(rnd(rnd(acc_q, 14) * recip, 19))) : 0;
      out_tag = lock && next_boundary - t == DELAY_LINE_LEN;

      t++;
    endfunction

  endclass

endpackage
