package pru_ref_pkg;

  // LIMITS
  localparam int GATE_LIMIT = 512;
  localparam int BURST_LIMIT = 128;
  localparam int BURST_MIN = 4;
  localparam int PULSE_LIMIT = 128;
  localparam int COUNTER_MAX = 16'hFFFF;
  localparam int LANES = 6;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_GATES = 12'h008;
  localparam logic [11:0] REG_GATE_DELAY = 12'h00C;
  localparam logic [11:0] REG_GATE_SPACING = 12'h010;
  localparam logic [11:0] REG_K1 = 12'h014;
  localparam logic [11:0] REG_K2 = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_RX_OVERFLOW = 12'h020;
  localparam logic [11:0] REG_MO_DROP = 12'h024;
  localparam logic [11:0] REG_GATE_EXCESS = 12'h028;
  localparam logic [11:0] REG_PULSE_ERROR = 12'h02C;
  localparam logic [11:0] REG_TRACK_X1 = 12'h030;
  localparam logic [11:0] REG_TRACK_X2 = 12'h034;
  localparam logic [11:0] REG_DWELL = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h5052_5502;

  typedef struct {
    int hi;
    int hq;
    int vi;
    int vq;
  } sample_t;

  typedef struct {
    bit acquire;
    int gates;          // register value: gates per pulse minus one
    int delay;
    int spacing;
    int k1;
    int k2;
    bit bypass;         // CTRL[1] CORR_BYPASS
  } config_t;

  typedef struct {
    int gate;
    int data[LANES];
    bit ambiguous;      // the cut of an interrupted pulse is not known
    int alt[LANES];     // the word if the interrupted pulse reached this gate
    int group;
  } word_t;

  typedef struct {
    int theta_h;
    int theta_v;
    int alpha_h;
    int alpha_v;
    int samples;        // burst samples used
    longint s_re[2];
    longint s_im[2];
    longint l_re[2];
    longint l_im[2];
  } burst_result_t;

  function automatic config_t reset_config();
    config_t c;
    c.acquire = 1'b0;
    c.gates = 9'h1FF;
    c.delay = 25;
    c.spacing = 1;
    c.k1 = 16'h8000;
    c.k2 = 16'h199A;
    c.bypass = 1'b0;
    return c;
  endfunction

  // NUMBER HELPERS
  function automatic int wrap24(longint value);
    return int'(value & 64'hFF_FFFF);
  endfunction

  function automatic int signed24(int value);
    int v;
    v = value & 32'hFF_FFFF;
    if (v >= 32'h80_0000)
      v = v - 32'h100_0000;
    return v;
  endfunction

  function automatic int sign_extend14(int value);
    int v;
    v = value & 16'h3FFF;
    if (v >= 16'h2000)
      v = v - 16'h4000;
    return v;
  endfunction

  function automatic int saturate16(int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // VECTORING CORDIC
  localparam int CORDIC_ANGLE [16] = '{2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                                       10430, 5215, 2608, 1304, 652, 326, 163, 81};

  int cordic_overflows = 0;

  function automatic int vector_angle(longint x_in, longint y_in);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    if (x_in < 0) begin
      x = -x_in;
      y = -y_in;
      z = 64'd8388608;
    end else begin
      x = x_in;
      y = y_in;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end
      x = x_next;
      y = y_next;
      if (x >= 64'sd134217728 || x < -64'sd134217728 || y >= 64'sd134217728 || y < -64'sd134217728)
        cordic_overflows++;
    end
    return wrap24(z);
  endfunction

  // BURST ANALYZER
  function automatic burst_result_t analyze_burst(sample_t burst[$]);
    burst_result_t r;
    int n;
    longint i_now;
    longint q_now;
    longint i_old;
    longint q_old;
    n = (burst.size() > BURST_LIMIT) ? BURST_LIMIT : burst.size();
    r.samples = n;
    for (int c = 0; c < 2; c++) begin
      r.s_re[c] = 0;
      r.s_im[c] = 0;
      r.l_re[c] = 0;
      r.l_im[c] = 0;
      for (int k = 0; k < n; k++) begin
        i_now = (c == 0) ? burst[k].hi : burst[k].vi;
        q_now = (c == 0) ? burst[k].hq : burst[k].vq;
        r.s_re[c] += i_now;
        r.s_im[c] += q_now;
        if (k > 0) begin
          i_old = (c == 0) ? burst[k-1].hi : burst[k-1].vi;
          q_old = (c == 0) ? burst[k-1].hq : burst[k-1].vq;
          r.l_re[c] += i_now * i_old + q_now * q_old;
          r.l_im[c] += q_now * i_old - i_now * q_old;
        end
      end
    end
    r.theta_h = vector_angle(r.s_re[0] * 16, r.s_im[0] * 16);
    r.theta_v = vector_angle(r.s_re[1] * 16, r.s_im[1] * 16);
    r.alpha_h = vector_angle(r.l_re[0] >>> 10, r.l_im[0] >>> 10);
    r.alpha_v = vector_angle(r.l_re[1] >>> 10, r.l_im[1] >>> 10);
    return r;
  endfunction

  // TRACKER
  function automatic void tracker_update(input int alpha_h, input int alpha_v, input bit acquire,
                                         input int k1, input int k2, inout int x1, inout int x2);
    int z;
    int p;
    int e;
    longint product;
    z = signed24(alpha_v - alpha_h) * 256;
    if (acquire) begin
      x1 = z;
      x2 = 0;
    end else begin
      p = x1 + x2;
      e = z - p;
      product = longint'(k1) * longint'(e);
      x1 = p + int'(product >>> 16);
      product = longint'(k2) * longint'(e);
      x2 = x2 + int'(product >>> 16);
    end
  endfunction

  function automatic int nco_start(int x1, int delay, int samples);
    longint distance;
    distance = 2 * delay + samples - 1;
    return wrap24((longint'(x1) * distance) >>> 9);
  endfunction

  function automatic int nco_step(int x1, int spacing);
    return wrap24((longint'(x1) * longint'(spacing)) >>> 8);
  endfunction

  // PHASOR TABLE
  int table_width = 0;
  int table_cos [];
  int table_sin [];

  function automatic int phasor_amplitude(int width);
    return int'($floor(real'(1 << (width - 1)) / $sqrt(2.0))) - 1;
  endfunction

  function automatic void build_table(int width);
    int entries;
    real amplitude;
    real angle;
    entries = 1 << (width - 2);
    amplitude = real'(phasor_amplitude(width));
    table_cos = new[entries];
    table_sin = new[entries];
    for (int k = 0; k < entries; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(1 << width);
      table_cos[k] = int'($floor(amplitude * $cos(angle) + 0.5));
      table_sin[k] = int'($floor(amplitude * $sin(angle) + 0.5));
    end
    table_width = width;
  endfunction

  function automatic void phasor(input int phase, input int width, output int p_re, output int p_im);
    int index;
    int quadrant;
    int k;
    if (table_width != width)
      build_table(width);
    index = (((phase & 32'hFF_FFFF) + (1 << (23 - width))) >> (24 - width)) & ((1 << width) - 1);
    quadrant = index >> (width - 2);
    k = index & ((1 << (width - 2)) - 1);
    case (quadrant)
      0: begin p_re = table_cos[k];  p_im = table_sin[k];  end
      1: begin p_re = -table_sin[k]; p_im = table_cos[k];  end
      2: begin p_re = -table_cos[k]; p_im = -table_sin[k]; end
      default: begin p_re = table_sin[k]; p_im = -table_cos[k]; end
    endcase
  endfunction

  // COHERING ROTATOR
  int rotator_overflows = 0;

  function automatic void rotate(input int i_in, input int q_in, input int phase, input int width,
                                 output int i_out, output int q_out);
    int p_re;
    int p_im;
    phasor(phase, width, p_re, p_im);
    i_out = (i_in * p_re + q_in * p_im + (1 << width)) >>> (width + 1);
    q_out = (q_in * p_re - i_in * p_im + (1 << width)) >>> (width + 1);
    if (i_out > 2047 || i_out < -2048 || q_out > 2047 || q_out < -2048)
      rotator_overflows++;
  endfunction

  // LANE PRODUCTS
  function automatic void lane_products(input int hi, input int hq, input int vi, input int vq,
                                        input int pi, input int pq, output int product[LANES]);
    product[0] = hi * hi + hq * hq;
    product[1] = vi * vi + vq * vq;
    product[2] = hi * vi + hq * vq;
    product[3] = hq * vi - hi * vq;
    product[4] = hi * pi + hq * pq;
    product[5] = hq * pi - hi * pq;
  endfunction

  // RANDOM NUMBERS
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1234_5678_9ABC_DEF1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned bits32();
      longint unsigned v;
      v = next();
      return int'(v >> 32);
    endfunction

    // uniform in lo to hi, both included
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979323846 * u2);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CORE MODEL
  // The model follows the samples that the core accepts, in order, and gives the finished words that the
  // moment output must send, the counters and the tracker state.
  class pru_model;
    int width;
    config_t registers;
    config_t active;

    // sequencer
    int frontier;
    int finished;
    int reach;
    int pulses;
    int dwells;
    int finished_pulses;
    bit ignoring;
    bit acquire_next;
    bit in_pulse;
    int gate;
    int gate_count;

    // tracker and NCO
    int x1;
    int x2;
    int theta_h;
    int theta_v;
    int correction;
    int step;

    // memories
    int acc [LANES][GATE_LIMIT];
    bit known [GATE_LIMIT];
    int prev_i [GATE_LIMIT];
    int prev_q [GATE_LIMIT];
    bit ambiguous [GATE_LIMIT];
    int acc_alt [LANES][GATE_LIMIT];
    int group_of [GATE_LIMIT];
    int groups;

    // history of the pulse in progress, for a cut that is not known exactly
    int history_gate [$];
    realtime history_time [$];
    bit history_first [$];
    int history_old [$][LANES];

    // counters
    int rx_overflow;
    int mo_drop;
    int gate_excess;
    int pulse_error;

    // expected moment words
    word_t expected [$];
    int flushed;          // words of the last flush
    int burst_gap;        // core cycles the next burst must keep from the last gate sample, or 0

    int model_errors;

    // SRAM writes, one for each gate taken in every lane and in the previous-H store
    longint gate_writes;
    longint write_slack;           // gates a reset may have cut before their write
    realtime write_times [$];

    function new(int phasor_width);
      width = phasor_width;
      registers = reset_config();
      active = reset_config();
      for (int g = 0; g < GATE_LIMIT; g++) begin
        known[g] = 1'b0;
        ambiguous[g] = 1'b0;
        group_of[g] = 0;
        prev_i[g] = 0;
        prev_q[g] = 0;
        for (int l = 0; l < LANES; l++) begin
          acc[l][g] = 0;
          acc_alt[l][g] = 0;
        end
      end
      groups = 0;
      flushed = 0;
      burst_gap = 0;
      model_errors = 0;
      rx_overflow = 0;
      gate_writes = 0;
      write_slack = 0;
      core_reset();
    endfunction

    function void complain(string text);
      model_errors++;
      $display("MODEL ERROR %0t: %s", $realtime, text);
    endfunction

    // RESETS
    // A gate taken within the last microsecond may still wait in the input FIFO or the pipeline when a reset cuts it.
    function void fifo_reset();
      while (write_times.size() > 0 && write_times[0] < $realtime - 1000.0)
        void'(write_times.pop_front());
      write_slack += write_times.size();
      write_times.delete();
      in_pulse = 1'b0;
      ignoring = 1'b1;
      reach = 0;
      history_gate.delete();
      history_time.delete();
      history_first.delete();
      history_old.delete();
    endfunction

    function void core_reset();
      fifo_reset();
      burst_gap = 0;
      active = reset_config();
      frontier = 0;
      finished = 0;
      pulses = 0;
      dwells = 0;
      finished_pulses = 0;
      acquire_next = 1'b1;
      x1 = 0;
      x2 = 0;
      mo_drop = 0;
      gate_excess = 0;
      pulse_error = 0;
      expected.delete();
    endfunction

    function void rx_reset();
      fifo_reset();
      rx_overflow = 0;
    endfunction

    function void fab_reset();
      registers = reset_config();
    endfunction

    // A receive reset asserted at time t_reset cuts the pulse in progress somewhere among the gates accepted
    // after t_reset - window; those gates become ambiguous until they are sent.
    function void cut_uncertain(realtime t_reset, realtime window);
      int n;
      int g;
      n = history_gate.size();
      if (n > 0 && history_time[n-1] > t_reset - window)
        groups++;
      for (int k = n - 1; k >= 0; k--) begin
        if (history_time[k] <= t_reset - window)
          break;
        g = history_gate[k];
        if (history_first[k]) begin
          complain($sformatf("uncertain cut at gate %0d of a first pulse", g));
          continue;
        end
        for (int l = 0; l < LANES; l++) begin
          acc_alt[l][g] = acc[l][g];
          acc[l][g] = history_old[k][l];
        end
        ambiguous[g] = 1'b1;
        group_of[g] = groups;
      end
      fifo_reset();
    endfunction

    // PULSES
    function void end_pulse();
      if (in_pulse)
        reach = gate;
      in_pulse = 1'b0;
      history_gate.delete();
      history_time.delete();
      history_first.delete();
      history_old.delete();
    endfunction

    // A first pulse that lowers the gate count below the finished gates is followed by a flush, and the next
    // burst must keep G_old - G + 40 core cycles from its last gate sample.
    function void start_dwell();
      int gates_old;
      if (finished > frontier)
        mo_drop += finished - frontier;
      finished = frontier;
      frontier = 0;
      reach = 0;
      finished_pulses = pulses;
      pulses = 1;
      dwells++;
      gates_old = active.gates + 1;
      active = registers;
      if (finished > active.gates + 1)
        burst_gap = gates_old - (active.gates + 1) + 40;
    endfunction

    // A closed burst; dwell is the rx_dwell flag of its first sample.
    function void burst(sample_t samples[$], bit dwell);
      burst_result_t r;
      bit acquire;
      end_pulse();
      burst_gap = 0;
      if (ignoring && !dwell)
        return;
      if (samples.size() < BURST_MIN) begin
        pulse_error++;
        if (dwell)
          ignoring = 1'b1;
        return;
      end
      if (!dwell && pulses >= PULSE_LIMIT) begin
        pulse_error++;
        return;
      end
      if (samples.size() > BURST_LIMIT)
        pulse_error++;
      if (dwell) begin
        ignoring = 1'b0;
        start_dwell();
      end else begin
        pulses++;
      end
      r = analyze_burst(samples);
      acquire = acquire_next || (dwell && active.acquire);
      acquire_next = 1'b0;
      tracker_update(r.alpha_h, r.alpha_v, acquire, active.k1, active.k2, x1, x2);
      theta_h = r.theta_h;
      theta_v = r.theta_v;
      correction = nco_start(x1, active.delay, r.samples);
      step = nco_step(x1, active.spacing);
      if (active.bypass) begin
        correction = 0;
        step = 0;
      end
      gate_count = active.gates + 1;
      gate = 0;
      in_pulse = 1'b1;
    endfunction

    function void push_word(int g);
      word_t w;
      if (!known[g])
        complain($sformatf("gate %0d would send a word of unknown content", g));
      w.gate = g;
      w.ambiguous = ambiguous[g];
      w.group = group_of[g];
      for (int l = 0; l < LANES; l++) begin
        w.data[l] = acc[l][g];
        w.alt[l] = acc_alt[l][g];
      end
      expected.push_back(w);
    endfunction

    function void gate_sample(sample_t s, realtime t_accept);
      int hi;
      int hq;
      int vi;
      int vq;
      int pi;
      int pq;
      int product [LANES];
      int old [LANES];
      bit first;
      if (!in_pulse || gate >= gate_count) begin
        gate_excess++;
        return;
      end
      rotate(s.hi, s.hq, theta_h, width, hi, hq);
      rotate(s.vi, s.vq, wrap24(longint'(theta_v) + longint'(correction)), width, vi, vq);
      correction = wrap24(longint'(correction) + longint'(step));
      if (gate < reach) begin
        pi = prev_i[gate];
        pq = prev_q[gate];
      end else begin
        pi = 0;
        pq = 0;
      end
      lane_products(hi, hq, vi, vq, pi, pq, product);
      for (int l = 0; l < LANES; l++)
        old[l] = acc[l][gate];
      first = gate >= frontier;
      if (first) begin
        if (gate < finished)
          push_word(gate);
        for (int l = 0; l < LANES; l++)
          acc[l][gate] = product[l];
        known[gate] = 1'b1;
        ambiguous[gate] = 1'b0;
        frontier = gate + 1;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          acc[l][gate] = acc[l][gate] + product[l];
          acc_alt[l][gate] = acc_alt[l][gate] + product[l];
        end
      end
      prev_i[gate] = hi;
      prev_q[gate] = hq;
      gate_writes++;
      write_times.push_back(t_accept);
      if (write_times.size() > 64)
        void'(write_times.pop_front());
      history_gate.push_back(gate);
      history_time.push_back(t_accept);
      history_first.push_back(first);
      history_old.push_back(old);
      if (history_gate.size() > 64) begin
        void'(history_gate.pop_front());
        void'(history_time.pop_front());
        void'(history_first.pop_front());
        history_old.delete(0);
      end
      gate++;
      if (gate == gate_count && finished > gate_count) begin
        for (int g = gate_count; g < finished; g++)
          push_word(g);
        flushed = finished - gate_count;
        if (burst_gap < flushed + 40)
          burst_gap = flushed + 40;
        finished = frontier;
      end
    endfunction

    // REGISTERS
    static function bit address_valid(logic [11:0] address);
      return address[1:0] == 2'b00 && address <= REG_DWELL;
    endfunction

    static function bit address_writable(logic [11:0] address);
      return address inside {REG_CTRL, REG_GATES, REG_GATE_DELAY, REG_GATE_SPACING, REG_K1, REG_K2};
    endfunction

    static function bit access_error(logic [11:0] address, bit write, logic [2:0] size);
      return !address_valid(address) || size != 3'd2 || (write && !address_writable(address));
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_CTRL: registers.acquire = data[0];
        REG_GATES: registers.gates = int'(data[8:0]);
        REG_GATE_DELAY: registers.delay = int'(data[11:0]);
        REG_GATE_SPACING: registers.spacing = int'(data[7:0]);
        REG_K1: registers.k1 = int'(data[15:0]);
        REG_K2: registers.k2 = int'(data[15:0]);
        default: ;
      endcase
      if (address == REG_CTRL)
        registers.bypass = data[1];
    endfunction

    // Expected read value at a quiet time; checked is 0 where the model cannot know it.
    function logic [31:0] read_register(logic [11:0] address, output bit checked);
      checked = 1'b1;
      if (address == REG_CTRL)
        return {30'd0, registers.bypass, registers.acquire};
      case (address)
        REG_ID: return ID_VALUE;
        REG_CTRL: return {31'd0, registers.acquire};
        REG_GATES: return 32'(registers.gates);
        REG_GATE_DELAY: return 32'(registers.delay);
        REG_GATE_SPACING: return 32'(registers.spacing);
        REG_K1: return 32'(registers.k1);
        REG_K2: return 32'(registers.k2);
        REG_STATUS: return 32'd0;
        REG_RX_OVERFLOW: return 32'(saturate16(rx_overflow));
        REG_MO_DROP: return 32'(saturate16(mo_drop));
        REG_GATE_EXCESS: return 32'(saturate16(gate_excess));
        REG_PULSE_ERROR: return 32'(saturate16(pulse_error));
        REG_TRACK_X1: return 32'(x1);
        REG_TRACK_X2: return 32'(x2);
        REG_DWELL: return {8'd0, 8'((finished_pulses > 255) ? 255 : finished_pulses), 16'(dwells)};
        default: begin
          checked = 1'b0;
          return 32'd0;
        end
      endcase
    endfunction
  endclass

endpackage
