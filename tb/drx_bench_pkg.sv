// Testbench datapath model
package drx_bench_pkg;

  localparam int MAX_COILS = 128;
  localparam int TAPS = 8;
  localparam int HISTORY = 16;
  localparam int SETTLING = 11;
  localparam int EVENT_LATENCY = 7;
  localparam int SAMPLE_LATENCY = 22;
  localparam int CHECK_OFFSET = SAMPLE_LATENCY - EVENT_LATENCY;

  // event tables
  localparam int MAX_STROBES = 32;
  localparam int MAX_GATES = 64;
  localparam int MAX_RESETS = 64;

  localparam int ANGLE [18] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
    326, 163, 81, 41, 20, 10, 5, 3, 1
  };

  // saturation and rounding hits, counted over a run
  int unsigned count_horner_sat;
  int unsigned count_output_sat;
  int unsigned count_cic_sat;
  int unsigned count_cic_tie;
  int unsigned count_cic_near;

  // Rounding and saturation

  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic bit saturates(longint value, int bits);
    return value != sat(value, bits);
  endfunction

  // sign-extend the low bits of a value
  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field[bits - 1])
      field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic int clamp_rate(int value);
    if (value < 8)
      return 8;
    if (value > 64)
      return 64;
    return value;
  endfunction

  // s(R) = ceil(4 log2 R) - 2
  function automatic int cic_shift(int rate);
    longint power;
    int bits;
    power = longint'(rate) * rate * rate * rate;
    bits = 0;
    while ((64'sd1 <<< bits) < power)
      bits++;
    return bits - 2;
  endfunction

  // NCO angle of one sample, one turn is 2^20
  function automatic int nco_theta(bit [31:0] accumulator, bit [31:0] offset);
    bit [31:0] phase;
    phase = accumulator + offset;
    return int'(phase[31:12]);
  endfunction

  // CORDIC mixer

  function automatic void cordic(input int sample, input int theta, output int i_out, output int q_out);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    int quadrant;
    quadrant = (theta >> 18) & 3;
    case (quadrant)
      0: begin x = 8 * sample; y = 0; end
      1: begin x = 0; y = -8 * sample; end
      2: begin x = -8 * sample; y = 0; end
      default: begin x = 0; y = 8 * sample; end
    endcase
    z = theta & 'h3FFFF;
    for (int stage = 0; stage < 18; stage++) begin
      if (z >= 0) begin
        x_next = x + (y >>> stage);
        y_next = y - (x >>> stage);
        z = z - ANGLE[stage];
      end else begin
        x_next = x - (y >>> stage);
        y_next = y + (x >>> stage);
        z = z + ANGLE[stage];
      end
      x = wrap(x_next, 21);
      y = wrap(y_next, 21);
      z = wrap(z, 20);
    end
    i_out = int'(rhe(x, 3));
    q_out = int'(rhe(y, 3));
  endfunction

  // CIC output of one rail from its combed value
  function automatic int cic_output(longint combed, int shift);
    longint rounded;
    longint below;
    longint half;

    // count exact ties, and ties that only bits above the low nine break
    below = combed & ((64'sd1 <<< shift) - 1);
    half = 64'sd1 <<< (shift - 1);
    if (below == half)
      count_cic_tie++;
    else if (below > half && below[8:0] == 0)
      count_cic_near++;

    rounded = rhe(wrap(combed, 42), shift);
    if (saturates(rounded, 20))
      count_cic_sat++;
    return int'(sat(rounded, 20));
  endfunction

  // Farrow resampler, one rail of one coil; window[0] is the newest output
  function automatic int farrow(input int window [TAPS], input bit [63:0] words [TAPS], input int fraction);
    longint sums [4];
    longint terms [4];
    longint value;
    longint raw;
    longint mu;
    mu = longint'(fraction & 'hFFFF);
    for (int term = 0; term < 4; term++) begin
      sums[term] = 0;
      for (int tap = 0; tap < TAPS; tap++)
        sums[term] += longint'($signed(words[tap][16 * term +: 16])) * window[tap];
      terms[term] = sat(sums[term] >>> 10, 27);
    end
    value = terms[3];
    for (int term = 2; term >= 0; term--) begin
      raw = terms[term] + ((value * mu) >>> 16);
      if (saturates(raw, 27))
        count_horner_sat++;
      value = sat(raw, 27);
    end
    raw = rhe(value, 1);
    if (saturates(raw, 24))
      count_output_sat++;
    return int'(sat(raw, 24));
  endfunction

  // Events seen at the ports, shared by every hypothesis
  class drx_events;
    // strobes: port cycle and the shadow words they copy
    int strobe_count;
    longint strobe_cycle [MAX_STROBES];
    bit [31:0] strobe_freq [MAX_STROBES][MAX_COILS];
    bit [31:0] strobe_phase [MAX_STROBES][MAX_COILS];

    // gate rising edges with the settings they apply
    int gate_count;
    longint gate_cycle [MAX_GATES];
    longint gate_fall [MAX_GATES];
    int gate_tag [MAX_GATES];
    int gate_rate [MAX_GATES];
    bit [31:0] gate_step [MAX_GATES];
    bit gate_swap [MAX_GATES];
    bit gate_bank [MAX_GATES];

    // core resets: first cycle low and first cycle high again
    int reset_count;
    longint reset_start [MAX_RESETS];
    longint reset_end [MAX_RESETS];

    function new();
      strobe_count = 0;
      gate_count = 0;
      reset_count = 0;
    endfunction

    // the last swap gate at or before a cycle
    function automatic int swap_gate_before(longint cycle);
      for (int gate = gate_count - 1; gate >= 0; gate--)
        if (gate_swap[gate] && gate_cycle[gate] <= cycle)
          return gate;
      return -1;
    endfunction

    function automatic bit reset_between(longint first, longint last);
      for (int index = 0; index < reset_count; index++)
        if (reset_start[index] >= first && reset_start[index] <= last)
          return 1;
      return 0;
    endfunction
  endclass

  // One hypothesis of the port-visible latencies, with its model state and
  // its expected output stream
  class drx_model;
    int coils;
    bit alive;
    string failure;

    // latency hypotheses: switch frame at t_e + E + 2 or later, gate frame at
    // t_g + D or later, and a coefficient write after a swap gate going to the
    // new standby bank when its handshake is at t_g + Z or later
    int event_low;
    int event_high;
    int gate_low;
    int gate_high;
    int swap_low;
    int swap_high;

    // NCO contexts
    bit [31:0] accumulator [MAX_COILS];
    bit [31:0] frequency [MAX_COILS];
    bit [31:0] phase [MAX_COILS];
    int strobe_next;
    int reset_next;

    // CIC state, [coil][rail][stage]
    longint integrator [MAX_COILS][2][4];
    longint comb [MAX_COILS][2][4];
    int history [MAX_COILS][2][HISTORY];
    int history_count;

    // readout
    int gate_next;
    int readout;
    int rate;
    int shift;
    longint step;
    longint tau;
    int period;
    int frame_in_period;
    int instant;

    // coefficient banks
    bit [63:0] bank [2][256];
    bit written [2][256];
    bit unwritten_use;

    // instants computed and waiting for their gate check
    longint pending_check [$];
    int pending_readout [$];
    int pending_branch [$];
    bit pending_unwritten [$];
    bit [47:0] pending_values [$];

    // issued instants, in order
    int issued;
    int expect_readout [$];
    bit [47:0] expect_values [$];
    longint expect_check [$];

    // checker position
    int received;
    int word;
    int consumed;
    int skipped;
    int first_lost;
    longint lost_checks [$];
    bit loss_mark;
    bit readout_seen [MAX_GATES];

    function new(int coil_count);
      coils = coil_count;
      alive = 1;
      failure = "";
      event_low = EVENT_LATENCY;
      event_high = EVENT_LATENCY;
      gate_low = -CHECK_OFFSET;
      gate_high = -CHECK_OFFSET;
      swap_low = 0;
      swap_high = 0;
      strobe_next = 0;
      reset_next = 0;
      gate_next = 0;
      readout = -1;
      history_count = 0;
      issued = 0;
      received = 0;
      word = 0;
      consumed = 0;
      skipped = 0;
      first_lost = -1;
      loss_mark = 0;
      unwritten_use = 0;
      for (int coil = 0; coil < MAX_COILS; coil++) begin
        accumulator[coil] = 0;
        frequency[coil] = 0;
        phase[coil] = 0;
        for (int rail = 0; rail < 2; rail++)
          for (int stage = 0; stage < 4; stage++) begin
            integrator[coil][rail][stage] = 0;
            comb[coil][rail][stage] = 0;
          end
      end
      for (int index = 0; index < 2; index++)
        for (int address = 0; address < 256; address++) begin
          bank[index][address] = 0;
          written[index][address] = 0;
        end
      for (int gate = 0; gate < MAX_GATES; gate++)
        readout_seen[gate] = 0;
    endfunction

    function automatic drx_model copy();
      drx_model other;
      other = new(coils);
      other.alive = alive;
      other.failure = failure;
      other.event_low = event_low;
      other.event_high = event_high;
      other.gate_low = gate_low;
      other.gate_high = gate_high;
      other.swap_low = swap_low;
      other.swap_high = swap_high;
      other.accumulator = accumulator;
      other.frequency = frequency;
      other.phase = phase;
      other.strobe_next = strobe_next;
      other.reset_next = reset_next;
      other.integrator = integrator;
      other.comb = comb;
      other.history = history;
      other.history_count = history_count;
      other.gate_next = gate_next;
      other.readout = readout;
      other.rate = rate;
      other.shift = shift;
      other.step = step;
      other.tau = tau;
      other.period = period;
      other.frame_in_period = frame_in_period;
      other.instant = instant;
      other.bank = bank;
      other.written = written;
      other.unwritten_use = unwritten_use;
      other.pending_check = pending_check;
      other.pending_readout = pending_readout;
      other.pending_branch = pending_branch;
      other.pending_unwritten = pending_unwritten;
      other.pending_values = pending_values;
      other.issued = issued;
      other.expect_readout = expect_readout;
      other.expect_values = expect_values;
      other.expect_check = expect_check;
      other.received = received;
      other.word = word;
      other.consumed = consumed;
      other.skipped = skipped;
      other.first_lost = first_lost;
      other.lost_checks = lost_checks;
      other.loss_mark = loss_mark;
      other.readout_seen = readout_seen;
      return other;
    endfunction

    function automatic string describe();
      return $sformatf("E %0d..%0d D %0d..%0d Z %0d..%0d", event_low, event_high, gate_low, gate_high,
                       swap_low, swap_high);
    endfunction

    // Split off the part of the hypothesis that decides differently at the
    // frame whose coil 0 is on the pins in frame_cycle. Returns null when this
    // frame decides the same way for every latency left.
    function automatic drx_model split(drx_events events, longint frame_cycle);
      drx_model other;
      longint limit;
      if (strobe_next < events.strobe_count) begin
        limit = frame_cycle - events.strobe_cycle[strobe_next] - 2;
        if (event_low <= limit && event_high > limit) begin
          other = copy();
          other.event_low = int'(limit) + 1;
          event_high = int'(limit);
          return other;
        end
      end
      if (gate_next < events.gate_count) begin
        limit = frame_cycle - events.gate_cycle[gate_next];
        if (gate_low <= limit && gate_high > limit) begin
          other = copy();
          other.gate_low = int'(limit) + 1;
          gate_high = int'(limit);
          return other;
        end
      end
      return null;
    endfunction

    // Split on a coefficient write whose handshake lies inside the swap window
    function automatic drx_model split_write(longint handshake, longint gate_cycle);
      drx_model other;
      longint limit;
      limit = handshake - gate_cycle;
      if (swap_low <= limit && swap_high > limit) begin
        other = copy();
        other.swap_low = int'(limit) + 1;
        swap_high = int'(limit);
        return other;
      end
      return null;
    endfunction

    // Coefficient write done at the port in cycle done_cycle
    function automatic void coefficient_write(drx_events events, int address, bit [63:0] value,
                                              longint handshake, longint done_cycle, bit active_now);
      int gate;
      bit target;
      target = !active_now;
      gate = events.swap_gate_before(done_cycle);
      if (gate >= 0 && handshake - events.gate_cycle[gate] < swap_low) begin
        // done before that gate's swap, so into the bank that it made active
        target = events.gate_bank[gate];
      end
      bank[target][address] = value;
      written[target][address] = 1;
    endfunction

    // One frame of every coil: samples[coil] is its converter sample
    function automatic void frame(drx_events events, longint frame_cycle, int samples [MAX_COILS]);
      int theta;
      int i_value;
      int q_value;
      longint value;
      longint previous;
      int rail_input [2];
      bit [63:0] words [TAPS];
      int window [TAPS];
      int out_i;
      int out_q;
      int branch;
      int fraction;
      bit unwritten;

      // clear the NCO at a core reset
      while (reset_next < events.reset_count && events.reset_start[reset_next] <= frame_cycle) begin
        for (int coil = 0; coil < coils; coil++) begin
          accumulator[coil] = 0;
          frequency[coil] = 0;
          phase[coil] = 0;
        end
        while (strobe_next < events.strobe_count && events.strobe_cycle[strobe_next] <= events.reset_start[reset_next])
          strobe_next++;
        while (gate_next < events.gate_count && events.gate_cycle[gate_next] <= events.reset_start[reset_next])
          gate_next++;
        readout = -1;
        pending_check.delete();
        pending_readout.delete();
        pending_branch.delete();
        pending_unwritten.delete();
        pending_values.delete();
        reset_next++;
      end

      // switch the active words
      while (strobe_next < events.strobe_count &&
             frame_cycle - events.strobe_cycle[strobe_next] - 2 >= event_high) begin
        for (int coil = 0; coil < coils; coil++) begin
          frequency[coil] = events.strobe_freq[strobe_next][coil];
          phase[coil] = events.strobe_phase[strobe_next][coil];
        end
        strobe_next++;
      end

      // start a readout at its gate frame
      while (gate_next < events.gate_count && frame_cycle - events.gate_cycle[gate_next] >= gate_high) begin
        readout = gate_next;
        rate = events.gate_rate[gate_next];
        shift = cic_shift(rate);
        step = longint'(events.gate_step[gate_next]);
        tau = longint'(SETTLING) <<< 21;
        period = 0;
        frame_in_period = 0;
        instant = 0;
        gate_next++;
      end

      // mix and integrate
      for (int coil = 0; coil < coils; coil++) begin
        accumulator[coil] = accumulator[coil] + frequency[coil];
        theta = nco_theta(accumulator[coil], phase[coil]);
        cordic(samples[coil], theta, i_value, q_value);
        rail_input[0] = i_value;
        rail_input[1] = q_value;
        for (int rail = 0; rail < 2; rail++) begin
          value = rail_input[rail];
          for (int stage = 0; stage < 4; stage++) begin
            value = (integrator[coil][rail][stage] + value) & 64'h3FF_FFFF_FFFF;
            integrator[coil][rail][stage] = value;
          end
        end
      end

      // a readout whose gate has fallen issues nothing more
      if (readout >= 0 && events.gate_fall[readout] < frame_cycle)
        readout = -1;
      if (readout < 0)
        return;
      frame_in_period++;
      if (frame_in_period < rate)
        return;

      // last frame of the period: instant of the period before, then combs
      if ((tau >>> 21) + 1 == period) begin
        branch = int'((tau >>> 16) & 31);
        fraction = int'(tau & 'hFFFF);
        unwritten = 0;
        for (int tap = 0; tap < TAPS; tap++) begin
          words[tap] = bank[events.gate_bank[readout]][8 * branch + tap];
          if (!written[events.gate_bank[readout]][8 * branch + tap])
            unwritten = 1;
        end
        pending_unwritten.push_back(unwritten);
        pending_check.push_back(frame_cycle + CHECK_OFFSET);
        pending_readout.push_back(readout);
        pending_branch.push_back(branch);
        for (int coil = 0; coil < coils; coil++) begin
          for (int tap = 0; tap < TAPS; tap++)
            window[tap] = history[coil][0][(history_count - 1 - tap) % HISTORY];
          out_i = farrow(window, words, fraction);
          for (int tap = 0; tap < TAPS; tap++)
            window[tap] = history[coil][1][(history_count - 1 - tap) % HISTORY];
          out_q = farrow(window, words, fraction);
          pending_values.push_back({out_i[23:0], out_q[23:0]});
        end
        instant++;
        tau = tau + step;
      end
      for (int coil = 0; coil < coils; coil++)
        for (int rail = 0; rail < 2; rail++) begin
          value = integrator[coil][rail][3];
          for (int stage = 0; stage < 4; stage++) begin
            previous = comb[coil][rail][stage];
            comb[coil][rail][stage] = value;
            value = (value - previous) & 64'h3FF_FFFF_FFFF;
          end
          history[coil][rail][history_count % HISTORY] = cic_output(value, shift);
        end
      history_count++;
      period++;
      frame_in_period = 0;
    endfunction

    // Decide the gate check of every computed instant up to a port cycle
    function automatic void issue(drx_events events, longint cycle);
      longint check;
      int gate;
      while (pending_check.size() > 0 && pending_check[0] <= cycle) begin
        check = pending_check.pop_front();
        gate = pending_readout.pop_front();
        void'(pending_branch.pop_front());
        if (events.gate_fall[gate] > check && !events.reset_between(events.gate_cycle[gate], check)) begin
          if (pending_unwritten[0])
            unwritten_use = 1;
          issued++;
          expect_readout.push_back(gate);
          expect_check.push_back(check);
          for (int coil = 0; coil < coils; coil++)
            expect_values.push_back(pending_values[coil]);
        end
        void'(pending_unwritten.pop_front());
        for (int coil = 0; coil < coils; coil++)
          void'(pending_values.pop_front());
      end
    endfunction

    // Drop what a core reset took out of the block
    function automatic void flush();
      consumed = expect_readout.size();
      word = 0;
      loss_mark = 0;
    endfunction

    // Word that instant `index` of the expected stream gives for `coil`
    function automatic bit [63:0] expected_word(drx_events events, int index, int coil, bit first, bit loss);
      int gate;
      gate = expect_readout[index];
      return {expect_values[index * coils + coil], 7'(coil), 7'(events.gate_tag[gate]), first, loss};
    endfunction

    // Check received words against the expected stream; returns 0 while
    // the expected stream is not far enough ahead
    function automatic bit check(drx_events events, bit [63:0] received_word, bit allow_loss);
      bit [63:0] expected;
      int gate;
      int found;
      int match_count;
      if (!alive)
        return 1;
      if (word == 0 && received_word[0] && allow_loss && !loss_mark) begin
        // find the admitted instant after a loss from its coil 0 word
        found = -1;
        match_count = 0;
        for (int index = consumed + 1; index < expect_readout.size(); index++) begin
          gate = expect_readout[index];
          expected = expected_word(events, index, 0, !readout_seen[gate], 1'b1);
          if (expected[63:2] == received_word[63:2]) begin
            if (found < 0)
              found = index;
            match_count++;
          end
        end
        if (match_count == 0 || match_count > 1) begin
          alive = 0;
          failure = $sformatf("word %0d marks a loss, but %0d later instants match its coil 0 word %h",
                              received, match_count, received_word);
          return 1;
        end
        if (first_lost < 0)
          first_lost = consumed;
        skipped += found - consumed;
        for (int index = consumed; index < found; index++)
          lost_checks.push_back(expect_check[index]);
        consumed = found;
        loss_mark = 1;
      end
      if (consumed >= expect_readout.size()) begin
        alive = 0;
        failure = $sformatf("word %0d %h comes after the last issued instant (%0d)", received,
                            received_word, expect_readout.size());
        return 1;
      end
      gate = expect_readout[consumed];
      expected = expected_word(events, consumed, word, !readout_seen[gate], loss_mark);
      if (expected != received_word) begin
        alive = 0;
        failure = $sformatf("word %0d (instant %0d, coil %0d): expected %h got %h (I %0d/%0d, Q %0d/%0d, tag %h/%h)",
                            received, consumed, word, expected, received_word,
                            $signed(expected[63:40]), $signed(received_word[63:40]),
                            $signed(expected[39:16]), $signed(received_word[39:16]),
                            expected[15:0], received_word[15:0]);
        return 1;
      end
      received++;
      word++;
      if (word == coils) begin
        word = 0;
        readout_seen[gate] = 1;
        loss_mark = 0;
        consumed++;
      end
      return 1;
    endfunction
  endclass

endpackage
