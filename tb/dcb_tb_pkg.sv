package dcb_tb_pkg;

  import dcb_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam int LEAD = 64;

  function automatic int round_real(real x);
    return x >= 0.0 ? $rtoi(x + 0.5) : -$rtoi(-x + 0.5);
  endfunction

  // transmitted OFDM-like stream and the eight received branches
  class dcb_stimulus;

    int tx_i [];
    int tx_q [];
    bit body_start [];
    int cp_length [$];
    int amplitude;
    real gain [BRANCHES];
    real phase_deg [BRANCHES];
    int lag [BRANCHES];
    real swing [BRANCHES];
    real swing_period;
    real noise;
    real frequency;
    bit [31:0] state;

    function new(int seed);
      state = seed * 2654435761 + 1;
      amplitude = 2500;
      noise = 40.0;
      frequency = 0.0;
      for (int b = 0; b < BRANCHES; b++) begin
        gain[b] = 1.0;
        phase_deg[b] = 0.0;
        lag[b] = 0;
        swing[b] = 0.0;
      end
      swing_period = 3.0 * SYMBOL_LEN;
    endfunction

    function bit [31:0] next_bits();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function real uniform();
      return real'(next_bits()) / 4294967296.0;
    endfunction

    function real gaussian();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    // constant envelope with a random phase, so that no two products of the correlator tie
    function void body_value(output int re, output int im);
      real angle;
      angle = 2.0 * PI * uniform();
      re = round_real(1.41421356 * real'(amplitude) * $cos(angle));
      im = round_real(1.41421356 * real'(amplitude) * $sin(angle));
    endfunction

    // cyclic prefix of symbol k, the standard 128 beyond the list
    function int prefix_of(int k);
      return k < cp_length.size() ? cp_length[k] : CP_LEN;
    endfunction

    // symbols begin at index first so that a branch peak can be placed at will
    function void transmit(int samples, int first);
      int body_i [DELAY_LINE_LEN];
      int body_q [DELAY_LINE_LEN];
      int n;
      int k;
      tx_i = new[samples];
      tx_q = new[samples];
      body_start = new[samples];
      for (int i = 0; i < samples; i++) begin
        body_value(tx_i[i], tx_q[i]);
        body_start[i] = 0;
      end
      n = first;
      k = 0;
      while (n < samples) begin
        int cp;
        cp = prefix_of(k);
        for (int i = 0; i < DELAY_LINE_LEN; i++) begin
          body_value(body_i[i], body_q[i]);
        end
        for (int i = 0; i < cp && n + i < samples; i++) begin
          tx_i[n + i] = body_i[DELAY_LINE_LEN - cp + i];
          tx_q[n + i] = body_q[DELAY_LINE_LEN - cp + i];
        end
        n += cp;
        if (n < samples)
          body_start[n] = 1;
        for (int i = 0; i < DELAY_LINE_LEN && n + i < samples; i++) begin
          tx_i[n + i] = body_i[i];
          tx_q[n + i] = body_q[i];
        end
        n += DELAY_LINE_LEN;
        k++;
      end
    endfunction

    // branch b at receive index n sees tx[n - lag + LEAD]
    function void branch_sample(int b, longint n, output int xi, output int xq);
      longint m;
      real si;
      real sq;
      real angle;
      real re;
      real im;
      real level;
      m = n - lag[b] + LEAD;
      si = 0.0;
      sq = 0.0;
      if (m >= 0 && m < tx_i.size()) begin
        si = real'(tx_i[m]);
        sq = real'(tx_q[m]);
      end
      angle = 2.0 * PI * (phase_deg[b] / 360.0 + frequency * real'(n));
      level = gain[b] * (1.0 + swing[b] * $sin(2.0 * PI * real'(n) / swing_period));
      re = level * (si * $cos(angle) - sq * $sin(angle)) + noise * gaussian();
      im = level * (si * $sin(angle) + sq * $cos(angle)) + noise * gaussian();
      xi = round_real(re);
      xq = round_real(im);
      if (xi > 32767) xi = 32767;
      if (xi < -32768) xi = -32768;
      if (xq > 32767) xq = 32767;
      if (xq < -32768) xq = -32768;
    endfunction

  endclass

  // normalized correlation of an output record with the transmitted stream,
  // where output slot t is compared with tx[t + offset - lag]
  function automatic real correlation(ref int out_i [], ref int out_q [], input dcb_stimulus s,
                                      int first, int last, longint offset, int lag);
    real acc_r;
    real acc_i;
    real power_out;
    real power_tx;
    acc_r = 0.0;
    acc_i = 0.0;
    power_out = 0.0;
    power_tx = 0.0;
    for (int t = first; t <= last; t++) begin
      longint m;
      real oi;
      real oq;
      real ti;
      real tq;
      m = t + offset - lag;
      if (m < 0 || m >= s.tx_i.size() || t >= out_i.size())
        continue;
      oi = real'(out_i[t]);
      oq = real'(out_q[t]);
      ti = real'(s.tx_i[m]);
      tq = real'(s.tx_q[m]);
      acc_r += oi * ti + oq * tq;
      acc_i += oq * ti - oi * tq;
      power_out += oi * oi + oq * oq;
      power_tx += ti * ti + tq * tq;
    end
    if (power_out == 0.0 || power_tx == 0.0)
      return 0.0;
    return $sqrt((acc_r * acc_r + acc_i * acc_i) / (power_out * power_tx));
  endfunction

endpackage
