// Farrow resampler unit testbench
`timescale 1ns/1ps
module tb_farrow;
  import drx_tile_pkg::LANES;

  localparam int COILS = 4;
  localparam int TAPS = 8;
  localparam int RAILS = 2;
  localparam int LIMIT = 150;
  localparam int SPACING = 160;
  localparam int LAST_READ = 128;
  localparam int DEPTH = 64;
  localparam int RESET_CYCLES = 32;
  localparam int STALL = 60;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   test_en = 1'b0;
  logic [LANES-1:0]       cic_valid = '0;
  logic [LANES-1:0][1:0]  cic_coil = '0;
  logic [LANES-1:0][19:0] cic_i = '0;
  logic [LANES-1:0][19:0] cic_q = '0;
  logic                   rsm_valid = 1'b0;
  logic [15:0]            rsm_frac = '0;
  logic                   coef_valid = 1'b0;
  logic [2:0]             coef_addr = '0;
  logic [63:0]            coef_data = '0;
  logic [511:0]           coef_set;
  logic [LANES-1:0]       lane_valid;
  logic [64*LANES-1:0]    lane_data;
  logic [LANES-1:0]       lane_ready;
  logic                   word_valid;
  logic [63:0]            word_data;
  logic                   word_ready = 1'b1;

  always #1 clk = ~clk;

  drx_coef_hold u_coef_hold (
    .clk        (clk),
    .test_en    (test_en),
    .coef_valid (coef_valid),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .coef_set   (coef_set)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    drx_farrow u_farrow (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .cic_valid  (cic_valid[l]),
      .cic_coil   (cic_coil[l]),
      .cic_i      (cic_i[l]),
      .cic_q      (cic_q[l]),
      .rsm_valid  (rsm_valid),
      .rsm_frac   (rsm_frac),
      .coef_set   (coef_set),
      .word_valid (lane_valid[l]),
      .word_data  (lane_data[64*l +: 64]),
      .word_ready (lane_ready[l])
    );
  end

  drx_word_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ready (word_ready)
  );

  // ---------------------------------------------------------------------
  // Reference model, from the formulas of the specification

  int          history [LANES][COILS][RAILS][TAPS];
  int          filled [LANES][COILS];
  logic [63:0] coef_model [TAPS];
  logic [63:0] expected [LANES][DEPTH];
  int          expect_head [LANES];
  int          expect_tail [LANES];
  int          term_saturated;
  int          poly_saturated;
  int          output_saturated;

  function automatic longint saturate(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  // rhe(v, 1)
  function automatic longint halve_even(longint value);
    longint half;
    half = value >>> 1;
    if ((value & 1) != 0 && (half & 1) != 0)
      half = half + 1;
    return half;
  endfunction

  function automatic logic [23:0] model_output(int lane, int coil, int rail, int mu);
    longint sum;
    longint coefficient;
    longint term [4];
    longint poly;
    longint value;
    longint result;
    for (int j = 0; j < 4; j++) begin
      sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        coefficient = longint'($signed(coef_model[k][16*j +: 16]));
        sum = sum + coefficient * longint'(history[lane][coil][rail][k]);
      end
      term[j] = saturate(sum >>> 10, 27);
      if (term[j] != (sum >>> 10))
        term_saturated++;
    end
    poly = term[3];
    for (int j = 2; j >= 0; j--) begin
      value = term[j] + ((poly * longint'(mu)) >>> 16);
      poly = saturate(value, 27);
      if (poly != value)
        poly_saturated++;
    end
    result = saturate(halve_even(poly), 24);
    if (result != halve_even(poly))
      output_saturated++;
    return result[23:0];
  endfunction

  // Cases written by the project's reference model, followed by the
  // rounding cases of the bench
  logic [83:0] vectors [0:1+9*96-1];
  int          vector_cases;
  int          edge_cases;
  int          case_base;

  // Build a case whose T0 is the target and whose fraction is 0, so that
  // the output is sat24(rhe(target, 1)). The first tap adds 16776704 times
  // the sign of x[0], and the second tap adds x[1].
  task automatic add_edge_case(int target, int expected);
    int number;
    int bulk;
    number = vector_cases + edge_cases;
    bulk = 0;
    if (target > 8388608)
      bulk = 524287;
    else if (target < -8388608)
      bulk = -524288;
    for (int k = 0; k < TAPS; k++)
      vectors[1 + 9*number + k] = {64'($urandom) & 64'hFFFF_FFFF_FFFF_0000, 20'(pick(-524288, 524287))};
    vectors[1 + 9*number][83:20] = {48'($urandom), 16'h7FFF};
    vectors[1 + 9*number][19:0] = 20'(bulk);
    vectors[1 + 9*number + 1][83:20] = {48'($urandom), 16'h0400};
    vectors[1 + 9*number + 1][19:0] = 20'(target - ((bulk > 0) ? 16776672 : (bulk < 0) ? -16776704 : 0));
    vectors[1 + 9*number + TAPS] = {44'd0, 16'h0000, 24'(expected)};
    edge_cases++;
  endtask

  function automatic int vector_sample(int number, int tap);
    number = number + case_base;
    return int'($signed(vectors[1 + 9*number + tap][19:0]));
  endfunction

  function automatic logic [63:0] vector_coef(int number, int tap);
    number = number + case_base;
    return vectors[1 + 9*number + tap][83:20];
  endfunction

  function automatic logic [15:0] vector_mu(int number);
    number = number + case_base;
    return vectors[1 + 9*number + TAPS][39:24];
  endfunction

  function automatic logic [23:0] vector_output(int number);
    number = number + case_base;
    return vectors[1 + 9*number + TAPS][23:0];
  endfunction

  // ---------------------------------------------------------------------
  // Checks

  int passed;
  int failed;
  int cycle;
  int lane_rsm [LANES];
  int lane_words [LANES];
  bit lane_offer [LANES];
  bit latency_check;
  int latency_max;
  int latency_port_max;
  int port_last [LANES];

  task automatic fail(string message);
    failed++;
    if (failed <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic take_word(logic [63:0] word);
    int lane;
    lane = (LANES > 1) ? int'(word[11]) : 0;
    if (expect_head[lane] == expect_tail[lane]) begin
      fail($sformatf("unexpected word %h", word));
    end else if (word !== expected[lane][expect_head[lane] % DEPTH]) begin
      fail($sformatf("lane %0d word %h, expected %h", lane, word, expected[lane][expect_head[lane] % DEPTH]));
      expect_head[lane]++;
    end else begin
      passed++;
      expect_head[lane]++;
      if (expect_head[lane] == expect_tail[lane])
        port_last[lane] = cycle - lane_rsm[lane];
    end
  endtask

  always @(posedge clk) begin
    logic             free;
    logic [LANES-1:0] want;

    // Check that no handshake is unknown out of reset
    if (rst_n && $isunknown({word_valid, lane_valid, lane_ready}))
      fail("unknown handshake");

    // Check that the port grants the lowest waiting lane into an empty
    // register
    if (rst_n) begin
      free = ~word_valid;
      want = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (lane_valid[l]) begin
          want = '0;
          want[l] = free;
        end
      end
      if (lane_ready !== want)
        fail($sformatf("lane_ready %b, expected %b", lane_ready, want));
    end

    // Take a word at the port, never while the receiver is in reset
    if (rst_n && word_valid && word_ready)
      take_word(word_data);

    // Measure when each lane first offers its fourth word
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && !lane_offer[l]) begin
        lane_offer[l] = 1'b1;
        lane_words[l]++;
        if (lane_words[l] == COILS) begin
          if (cycle - lane_rsm[l] > latency_max)
            latency_max = cycle - lane_rsm[l];
          if (latency_check) begin
            if (cycle - lane_rsm[l] > LIMIT)
              fail($sformatf("lane %0d offered its last word %0d cycles after rsm_valid", l, cycle - lane_rsm[l]));
            else
              passed++;
          end
        end
      end
      if (lane_valid[l] && lane_ready[l])
        lane_offer[l] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus

  int          rate;
  int          period;
  int          base;
  int          offset [COILS];
  int          data_mode;
  int          mu_mode;
  int          ready_mode;
  int          burst_mode;
  int          gap_mode;
  int          reset_mode;
  int          spacing;
  int          last_rsm;
  int          next_rsm;
  int          next_period;
  int          issued;
  int          mu_index;
  int          burst_cycle [TAPS];
  int          burst_tap [TAPS];
  logic [63:0] burst_word [TAPS];
  int          reset_start;
  int          reset_kind;
  int          ready_low;

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic int sample(int mode);
    int choice;
    choice = pick(0, 9);
    if (mode == 1 && choice < 8)
      return (choice % 2 == 0) ? 524287 : -524288;
    if (mode == 2 && choice < 3)
      return (choice == 0) ? 524287 : -524288;
    if (mode == 2 && choice < 5)
      return pick(-300, 300);
    return pick(-524288, 524287);
  endfunction

  function automatic logic [15:0] coefficient(int mode, int sign);
    int choice;
    choice = pick(0, 9);
    if (mode == 1 && choice < 8)
      return (sign > 0) ? 16'h7FFF : 16'h8000;
    if (mode == 2 && choice < 3)
      return (choice == 0) ? 16'h7FFF : 16'h8000;
    if (mode == 2 && choice < 4)
      return 16'h0000;
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] fraction();
    logic [15:0] list [4];
    list[0] = 16'h0000;
    list[1] = 16'h8000;
    list[2] = 16'hC000;
    list[3] = 16'hFFFF;
    if (mu_mode == 1) begin
      mu_index++;
      return list[mu_index % 4];
    end
    if (mu_mode == 2 && pick(0, 1) == 0)
      return list[pick(0, 3)];
    return 16'($urandom);
  endfunction

  // Earliest and latest rsm_valid for period m: after the period's last
  // output, up to the cycle of the next period's first output
  function automatic int rsm_low(int m);
    return base + m * period + offset[COILS-1] + 1;
  endfunction

  function automatic int rsm_high(int m);
    return base + (m + 1) * period + offset[0];
  endfunction

  task automatic plan_burst(int low, int high, int number);
    int order [TAPS];
    int sign [4];
    int spot;
    int swap;
    for (int k = 0; k < TAPS; k++)
      order[k] = k;
    for (int k = TAPS - 1; k > 0; k--) begin
      spot = pick(0, k);
      swap = order[k];
      order[k] = order[spot];
      order[spot] = swap;
    end
    for (int j = 0; j < 4; j++)
      sign[j] = pick(0, 1);
    for (int k = 0; k < TAPS; k++) begin
      burst_tap[k] = order[k];
      for (int j = 0; j < 4; j++)
        burst_word[k][16*j +: 16] = coefficient(data_mode, sign[j]);
      if (data_mode == 3)
        burst_word[k] = vector_coef(number, order[k]);
      if (burst_mode == 1)
        burst_cycle[k] = low + k;
      else if (burst_mode == 2)
        burst_cycle[k] = high - (TAPS - 1) + k;
      else
        burst_cycle[k] = -1;
    end
    // Spread the words over the free cycles in the random case
    if (burst_mode == 0) begin
      for (int k = 0; k < TAPS; k++) begin
        do
          spot = pick(low, high);
        while (spot == burst_cycle[0] || spot == burst_cycle[1] || spot == burst_cycle[2]
               || spot == burst_cycle[3] || spot == burst_cycle[4] || spot == burst_cycle[5]
               || spot == burst_cycle[6] || spot == burst_cycle[7]);
        burst_cycle[k] = spot;
      end
    end
  endtask

  // Choose the next instant at least the spacing after the last one
  task automatic plan_instant(int first_period);
    int m;
    int low;
    int high;
    m = first_period;
    while (rsm_high(m) < last_rsm + spacing || rsm_low(m) <= cycle + TAPS + 1)
      m++;
    low = rsm_low(m);
    if (low < last_rsm + spacing)
      low = last_rsm + spacing;
    high = rsm_high(m);
    next_period = m;
    if (gap_mode == 1)
      next_rsm = low;
    else if (gap_mode == 2)
      next_rsm = high;
    else
      next_rsm = pick(low, high);
    low = last_rsm + LAST_READ;
    if (low <= cycle)
      low = cycle + 1;
    plan_burst(low, next_rsm, next_period / TAPS);
  endtask

  task automatic flush_lanes();
    for (int l = 0; l < LANES; l++) begin
      expect_head[l] = expect_tail[l];
      lane_words[l] = COILS;
      lane_offer[l] = 1'b0;
      for (int c = 0; c < COILS; c++)
        filled[l][c] = 0;
    end
  endtask

  task automatic issue_instant();
    logic [15:0] mu;
    logic [23:0] rail [RAILS];
    int          number;
    number = next_period / TAPS;
    if (data_mode == 3)
      mu = vector_mu(number);
    else
      mu = fraction();
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COILS; c++) begin
        for (int r = 0; r < RAILS; r++) begin
          rail[r] = model_output(l, c, r, int'(mu));
          // Hold the bench model to the reference model's case
          if (data_mode == 3) begin
            if (rail[r] != vector_output(number))
              fail($sformatf("case %0d: bench model gives %h, the case %h", number, rail[r], vector_output(number)));
            else
              passed++;
          end
        end
        expected[l][expect_tail[l] % DEPTH] = {rail[0], rail[1], 4'd0, 1'(l), 2'(c), 9'd0};
        expect_tail[l]++;
      end
      lane_rsm[l] = cycle;
      lane_words[l] = 0;
    end
    rsm_valid = 1'b1;
    rsm_frac = mu;
    last_rsm = cycle;
    issued++;
  endtask

  // Drive one cycle of inputs at the falling edge
  task automatic step(int instants);
    int  phase;
    int  value;
    bit  ready;
    @(negedge clk);
    cycle++;
    cic_valid = '0;
    rsm_valid = 1'b0;
    coef_valid = 1'b0;

    // Change the idle inputs so that the lanes must latch what they use
    rsm_frac = 16'($urandom);
    coef_addr = 3'($urandom);
    coef_data = {$urandom, $urandom};
    for (int l = 0; l < LANES; l++) begin
      cic_coil[l] = 2'($urandom);
      cic_i[l] = 20'($urandom);
      cic_q[l] = 20'($urandom);
    end

    // Hold word_ready low at random in the backpressure cases
    if (ready_mode == 1)
      ready = pick(0, 1) == 1;
    else if (ready_mode == 2) begin
      if (ready_low > 0)
        ready_low--;
      else if (pick(0, 9) == 0)
        ready_low = pick(1, 3);
      ready = ready_low == 0;
    end else if (ready_mode == 3) begin
      // Stall the port once an instant, long enough to fill the result registers
      if (cycle == last_rsm + 40)
        ready_low = pick(20, STALL);
      if (ready_low > 0)
        ready_low--;
      ready = ready_low == 0;
    end else
      ready = 1'b1;
    word_ready = ready;

    // Reset alone, quiet before an instant or in the middle of one
    if (reset_start >= 0 && cycle == reset_start)
      rst_n = 1'b0;
    if (reset_start >= 0 && cycle == reset_start + 1 && reset_kind == 1)
      flush_lanes();
    if (reset_start >= 0 && cycle == reset_start + RESET_CYCLES) begin
      rst_n = 1'b1;
      reset_start = -1;
      if (reset_kind == 1 && issued < instants)
        plan_instant(next_period + 1);
    end

    for (int k = 0; k < TAPS; k++) begin
      if (burst_cycle[k] == cycle) begin
        coef_valid = 1'b1;
        coef_addr = 3'(burst_tap[k]);
        coef_data = burst_word[k];
        coef_model[burst_tap[k]] = burst_word[k];
      end
    end

    // Issue the planned instant once every window is full
    if (next_rsm == cycle && rst_n) begin
      bit full;
      full = 1'b1;
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < COILS; c++)
          if (filled[l][c] < TAPS)
            full = 1'b0;
      if (full) begin
        issue_instant();
        next_rsm = -1;
        if (issued < instants) begin
          plan_instant(next_period + ((data_mode == 3) ? TAPS : 1));
          if (reset_mode == 1) begin
            reset_kind = issued % 2;
            if (reset_kind == 0)
              reset_start = next_rsm - RESET_CYCLES;
            else
              reset_start = last_rsm + pick(2, 136);
          end
        end
      end else begin
        plan_instant(next_period + 1);
      end
    end

    // Write the CIC outputs of this cycle, one coil a lane
    if (rst_n && cycle >= base) begin
      phase = (cycle - base) % period;
      for (int c = 0; c < COILS; c++) begin
        if (phase == offset[c]) begin
          for (int l = 0; l < LANES; l++) begin
            cic_valid[l] = 1'b1;
            cic_coil[l] = 2'(c);
            for (int r = 0; r < RAILS; r++) begin
              if (data_mode == 3)
                value = vector_sample((cycle - base) / period / TAPS, TAPS - 1 - (cycle - base) / period % TAPS);
              else
                value = sample(data_mode);
              for (int k = TAPS - 1; k > 0; k--)
                history[l][c][r][k] = history[l][c][r][k-1];
              history[l][c][r][0] = value;
            end
            cic_i[l] = 20'(history[l][c][0][0]);
            cic_q[l] = 20'(history[l][c][1][0]);
            filled[l][c]++;
          end
        end
      end
    end
  endtask

  task automatic scenario(string name, int rate_value, int instants, int data_value, int mu_value,
                          int spread, int ready_value, int burst_value, int gap_value, int reset_value);
    int start_passed;
    int start_failed;
    int done;
    start_passed = passed;
    start_failed = failed;
    rate = rate_value;
    period = 4 * rate;
    data_mode = data_value;
    mu_mode = mu_value;
    ready_mode = ready_value;
    burst_mode = burst_value;
    gap_mode = gap_value;
    reset_mode = reset_value;
    spacing = (reset_mode != 0) ? 3 * SPACING / 2 : SPACING;
    latency_check = ready_mode == 0 && reset_mode == 0;
    latency_max = 0;
    for (int l = 0; l < LANES; l++)
      port_last[l] = 0;
    for (int c = 0; c < COILS; c++)
      offset[c] = (spread != 0) ? c * rate : c;
    base = cycle + 2;
    issued = 0;
    reset_start = -1;
    ready_low = 0;
    $display("scenario %s: R = %0d, %0d instants", name, rate, instants);
    plan_instant((data_mode == 3) ? TAPS - 1 : 0);
    done = 0;
    while (done < 2 * SPACING) begin
      step(instants);
      if (issued == instants && cycle > last_rsm + SPACING)
        done++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (expect_head[l] != expect_tail[l]) begin
        fail($sformatf("lane %0d: %0d words missing", l, expect_tail[l] - expect_head[l]));
        expect_head[l] = expect_tail[l];
      end
    end
    $display("  %0d checks passed, %0d failed, last word offered %0d cycles after rsm_valid, at the port %0d",
             passed - start_passed, failed - start_failed, latency_max, port_last[LANES-1]);
  endtask

  int    seed;
  string vector_file;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    passed = 0;
    failed = 0;
    cycle = 0;
    last_rsm = -1000;
    next_rsm = -1;
    next_period = 0;
    mu_index = 0;
    for (int k = 0; k < TAPS; k++)
      burst_cycle[k] = -1;
    for (int l = 0; l < LANES; l++) begin
      expect_head[l] = 0;
      expect_tail[l] = 0;
      lane_words[l] = COILS;
      lane_offer[l] = 1'b0;
      for (int c = 0; c < COILS; c++)
        filled[l][c] = 0;
    end

    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/farrow_vectors.hex";
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    vector_cases = int'(vectors[0]);
    if (vector_cases < 1 || vector_cases > 64)
      $fatal(1, "no cases in %s", vector_file);
    $display("read %0d cases from %s", vector_cases, vector_file);

    // Round at the ends of the 24-bit range and at zero
    edge_cases = 0;
    add_edge_case(16777215, 8388607);
    add_edge_case(16777214, 8388607);
    add_edge_case(16777213, 8388606);
    add_edge_case(16777211, 8388606);
    add_edge_case(16777216, 8388607);
    add_edge_case(16777217, 8388607);
    add_edge_case(-16777216, -8388608);
    add_edge_case(-16777217, -8388608);
    add_edge_case(-16777215, -8388608);
    add_edge_case(-16777213, -8388606);
    add_edge_case(-16777218, -8388608);
    add_edge_case(1, 0);
    add_edge_case(3, 2);
    add_edge_case(5, 2);
    add_edge_case(-1, 0);
    add_edge_case(-3, -2);
    add_edge_case(-5, -2);
    add_edge_case(0, 0);

    // Hold reset for its minimum length
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released");

    //       name          R   n   data mu  spread ready burst gap reset
    scenario("random",      8, 40, 0,   0,  0,     0,    0,    0,  0);
    scenario("fractions",   8, 40, 2,   1,  0,     0,    0,    0,  0);
    scenario("full scale",  8, 60, 1,   2,  0,     0,    0,    0,  0);
    scenario("tight early", 8, 30, 2,   2,  0,     0,    1,    1,  0);
    scenario("tight late",  8, 30, 2,   2,  0,     0,    2,    2,  0);
    scenario("spread",      8, 30, 0,   2,  1,     0,    0,    0,  0);
    scenario("rate 13",    13, 20, 2,   2,  1,     0,    0,    0,  0);
    scenario("rate 64",    64, 10, 2,   2,  0,     0,    0,    0,  0);
    scenario("ready half",  8, 30, 2,   2,  0,     1,    0,    0,  0);
    scenario("ready gaps",  8, 30, 2,   2,  0,     2,    0,    0,  0);
    scenario("ready stall", 8, 30, 2,   2,  0,     3,    0,    0,  0);
    scenario("reset",       8, 20, 2,   2,  0,     0,    0,    0,  1);
    case_base = 0;
    scenario("cases",       8, vector_cases, 3, 0, 0, 0, 0,   0,  0);
    case_base = vector_cases;
    scenario("rounding",    8, edge_cases, 3, 0, 0, 0, 0,   0,  0);

    // Require every saturation point to have been reached
    if (term_saturated == 0 || poly_saturated == 0 || output_saturated == 0)
      fail("a saturation case was never reached");
    else
      passed++;
    $display("saturated terms %0d, Horner sums %0d, outputs %0d",
             term_saturated, poly_saturated, output_saturated);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "farrow bench failed");
    $finish;
  end

endmodule
