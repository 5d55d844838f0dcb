package dcb_tb_pkg;

  import dcb_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam int LEAD = 64;
  localparam int SHARP_SPAN = 8;
  localparam int OFDM_BINS = 300;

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
    longint origin;
    real swing [BRANCHES];
    real swing_period;
    real noise;
    real noise_gain [BRANCHES];
    real frequency;
    bit sharp;
    bit ofdm;
    int weak_symbol;
    real weak_ratio;
    real ofdm_rms_i;
    real ofdm_rms_q;
    real cos_table [DELAY_LINE_LEN];
    real sin_table [DELAY_LINE_LEN];
    bit [31:0] state;

    function new(int seed);
      state = seed * 2654435761 + 1;
      amplitude = 2500;
      noise = 40.0;
      frequency = 0.0;
      origin = 0;
      sharp = 1'b0;
      ofdm = 1'b0;
      weak_symbol = -1;
      weak_ratio = 1.0;
      ofdm_rms_i = 0.0;
      ofdm_rms_q = 0.0;
      for (int k = 0; k < DELAY_LINE_LEN; k++) begin
        cos_table[k] = $cos(2.0 * PI * real'(k) / real'(DELAY_LINE_LEN));
        sin_table[k] = $sin(2.0 * PI * real'(k) / real'(DELAY_LINE_LEN));
      end
      for (int b = 0; b < BRANCHES; b++) begin
        gain[b] = 1.0;
        phase_deg[b] = 0.0;
        lag[b] = 0;
        swing[b] = 0.0;
        noise_gain[b] = 1.0;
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

    // qpsk on bins 1 to 300 and -300 to -1 by a direct inverse DFT, amplitude RMS per component
    function void ofdm_symbol(output int re [DELAY_LINE_LEN], output int im [DELAY_LINE_LEN]);
      int bin [2 * OFDM_BINS];
      real value_i [2 * OFDM_BINS];
      real value_q [2 * OFDM_BINS];
      real scale;
      for (int j = 0; j < 2 * OFDM_BINS; j++) begin
        bit [31:0] bits;
        bits = next_bits();
        bin[j] = j < OFDM_BINS ? j + 1 : DELAY_LINE_LEN - 2 * OFDM_BINS + j;
        value_i[j] = bits[31] ? 1.0 : -1.0;
        value_q[j] = bits[30] ? 1.0 : -1.0;
      end
      scale = real'(amplitude) / $sqrt(2.0 * OFDM_BINS);
      for (int n = 0; n < DELAY_LINE_LEN; n++) begin
        real sum_i;
        real sum_q;
        sum_i = 0.0;
        sum_q = 0.0;
        for (int j = 0; j < 2 * OFDM_BINS; j++) begin
          int k;
          k = (bin[j] * n) % DELAY_LINE_LEN;
          sum_i += value_i[j] * cos_table[k] - value_q[j] * sin_table[k];
          sum_q += value_i[j] * sin_table[k] + value_q[j] * cos_table[k];
        end
        re[n] = round_real(scale * sum_i);
        im[n] = round_real(scale * sum_q);
      end
    endfunction

    // cyclic prefix of symbol k, the standard 128 beyond the list
    function int prefix_of(int k);
      return k < cp_length.size() ? cp_length[k] : CP_LEN;
    endfunction

    // symbols begin at index first so that a branch peak can be placed at will
    function void transmit(int samples, int first);
      int body_i [DELAY_LINE_LEN];
      int body_q [DELAY_LINE_LEN];
      int last_i [DELAY_LINE_LEN];
      int last_q [DELAY_LINE_LEN];
      int n;
      int k;
      real energy_i;
      real energy_q;
      real prefix_energy;
      real previous_energy;
      tx_i = new[samples];
      tx_q = new[samples];
      body_start = new[samples];
      for (int i = 0; i < samples; i++) begin
        body_value(tx_i[i], tx_q[i]);
        body_start[i] = 0;
      end
      n = first;
      k = 0;
      energy_i = 0.0;
      energy_q = 0.0;
      previous_energy = 0.0;
      for (int i = 0; i < DELAY_LINE_LEN; i++) begin
        last_i[i] = first - DELAY_LINE_LEN + i >= 0 ? tx_i[first - DELAY_LINE_LEN + i] : 0;
        last_q[i] = first - DELAY_LINE_LEN + i >= 0 ? tx_q[first - DELAY_LINE_LEN + i] : 0;
      end
      while (n < samples) begin
        int cp;
        cp = prefix_of(k);
        if (ofdm) begin
          ofdm_symbol(body_i, body_q);

          // the weak symbol's prefix carries weak_ratio of the energy of the prefix before it
          prefix_energy = 0.0;
          for (int i = DELAY_LINE_LEN - cp; i < DELAY_LINE_LEN; i++)
            prefix_energy += real'(body_i[i]) * real'(body_i[i]) + real'(body_q[i]) * real'(body_q[i]);
          if (k == weak_symbol && k > 0) begin
            real scale;
            scale = $sqrt(weak_ratio * previous_energy / prefix_energy);
            for (int i = 0; i < DELAY_LINE_LEN; i++) begin
              body_i[i] = round_real(scale * real'(body_i[i]));
              body_q[i] = round_real(scale * real'(body_q[i]));
            end
            prefix_energy *= scale * scale;
          end
          previous_energy = prefix_energy;

          for (int i = 0; i < DELAY_LINE_LEN; i++) begin
            energy_i += real'(body_i[i]) * real'(body_i[i]);
            energy_q += real'(body_q[i]) * real'(body_q[i]);
          end
        end else begin
          for (int i = 0; i < DELAY_LINE_LEN; i++) begin
            body_value(body_i[i], body_q[i]);
          end
        end

        // With a magnitude of |re| + |im|, one unmatched product next to the 127 matched ones
        // can outweigh the peak itself. Sharp symbols negate the SHARP_SPAN products on either
        // side of the peak against the samples before them, so that the peak is unique and lies
        // on the symbol's last sample.
        if (sharp)
          for (int j = 0; j < SHARP_SPAN; j++) begin
            body_i[DELAY_LINE_LEN - CP_LEN + j] = -last_i[j];
            body_q[DELAY_LINE_LEN - CP_LEN + j] = -last_q[j];
            body_i[DELAY_LINE_LEN - CP_LEN - 1 - j] = -last_i[DELAY_LINE_LEN - 1 - j];
            body_q[DELAY_LINE_LEN - CP_LEN - 1 - j] = -last_q[DELAY_LINE_LEN - 1 - j];
          end
        last_i = body_i;
        last_q = body_q;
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
      if (ofdm && k > 0) begin
        ofdm_rms_i = $sqrt(energy_i / real'(k * DELAY_LINE_LEN));
        ofdm_rms_q = $sqrt(energy_q / real'(k * DELAY_LINE_LEN));
      end
    endfunction

    // branch b at receive index n sees tx[n - origin - lag + LEAD]
    function void branch_sample(int b, longint n, output int xi, output int xq);
      longint m;
      real si;
      real sq;
      real angle;
      real re;
      real im;
      real level;
      m = n - origin - lag[b] + LEAD;
      si = 0.0;
      sq = 0.0;
      if (m >= 0 && m < tx_i.size()) begin
        si = real'(tx_i[m]);
        sq = real'(tx_q[m]);
      end
      angle = 2.0 * PI * (phase_deg[b] / 360.0 + frequency * real'(n));
      level = gain[b] * (1.0 + swing[b] * $sin(2.0 * PI * real'(n) / swing_period));
      re = level * (si * $cos(angle) - sq * $sin(angle)) + noise * noise_gain[b] * gaussian();
      im = level * (si * $sin(angle) + sq * $cos(angle)) + noise * noise_gain[b] * gaussian();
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
