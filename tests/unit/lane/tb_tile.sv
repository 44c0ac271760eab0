// Tile smoke bench: sample path, NCO switching, configuration port and CIC
module tb_tile;
  import drx_lane_model_pkg::*;
  import drx_tile_pkg::LANES;

  localparam int SAMPLE_LATENCY = 22;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 120;
  localparam longint MASK42 = (64'sd1 <<< 42) - 1;

  typedef struct {
    bit     check;
    int     coil;
    longint value_i;
    longint value_q;
    int     lane_tick;
  } output_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [16*LANES-1:0]   adc_data = '0;
  logic [LANES-1:0]      adc_frame = '0;
  logic                  strobe = 1'b0;
  logic                  gate_apply = 1'b0;
  logic [4:0]            cic_rate_shift = '0;
  logic                  cic_rate_tick = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [4:0]            cfg_addr = '0;
  logic [31:0]           cfg_data = '0;
  logic [31:0]           cfg_rdata;
  logic                  rsm_valid = 1'b0;
  logic [15:0]           rsm_frac = '0;
  logic                  coef_valid = 1'b0;
  logic [2:0]            coef_addr = '0;
  logic [63:0]           coef_data = '0;
  logic                  word_valid;
  logic [63:0]           word_data;
  logic [31:0]           scan_out;

  drx_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .strobe         (strobe),
    .gate_apply     (gate_apply),
    .cic_rate_shift (cic_rate_shift),
    .cic_rate_tick  (cic_rate_tick),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_rdata      (cfg_rdata),
    .rsm_valid      (rsm_valid),
    .rsm_frac       (rsm_frac),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ready     (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // pin cycle: inputs driven now are in the input registers in cycle + 1
  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // configuration model: word index {lane, coil, word}
  longint words [32];
  longint write_value [int];
  int     write_index [int];
  int     switch_lane_mask [int];
  int     read_index [int];
  longint read_expect [int];

  // NCO and CIC model
  longint acc [LANES][4];
  longint integ [LANES][2][4][5];
  longint comb [LANES][2][4][4];
  longint cic_in_expect [LANES][int];
  // sized for two lanes, because a one-entry array of queues loses entries in Verilator
  output_t cic_expect [2][$];
  longint frac_expect [LANES][int];

  int errors = 0;
  int samples_checked = 0;
  int reads_checked = 0;
  int cic_checked = 0;
  int switches = 0;
  int words_out = 0;
  int strobes = 0;
  int slot_seen [4] = '{0, 0, 0, 0};
  int cic_latency_min = 1000;
  int cic_latency_max = 0;
  int shift_now = 10;
  int end_cycle = 1 << 30;

  // Readout plan, in frames. The second gate follows the last period of the
  // first readout at once, and the third cuts a period of the second short.
  int readout_rate [3] = '{8, 13, 64};
  int readout_gate [3] = '{60, 300, 526};
  int readout_periods [3] = '{30, 18, 8};

  // with one lane, address bit 4 is ignored
  function automatic int word_index(input logic [4:0] address);
    return (LANES == 1) ? int'(address[3:0]) : int'(address);
  endfunction

  function automatic int frame_start(input int frame);
    return 4 * frame + 1;
  endfunction

  // the frame marker is on the pins in cycles 1, 5, 9, ...
  function automatic bit is_frame(input int at);
    return at >= 1 && (at - 1) % 4 == 0;
  endfunction

  function automatic int coil_at(input int at);
    return (at - 1) % 4;
  endfunction

  function automatic longint sample_of(input int lane, input int at);
    return longint'($signed(16'(at * 40503 + lane * 7919 + (at * at) % 1021)));
  endfunction

  // readout that a frame belongs to, or -1
  function automatic int readout_of(input int frame);
    for (int s = 2; s >= 0; s--)
      if (frame >= readout_gate[s])
        return (frame < readout_gate[s] + readout_rate[s] * readout_periods[s]) ? s : -1;
    return -1;
  endfunction

  task automatic integrate(input int lane, input int coil, input longint value_i, input longint value_q);
    longint value [2];
    value[0] = value_i;
    value[1] = value_q;
    for (int r = 0; r < 2; r++) begin
      integ[lane][r][coil][0] = value[r];
      for (int k = 1; k <= 4; k++)
        integ[lane][r][coil][k] = (integ[lane][r][coil][k] + integ[lane][r][coil][k-1]) & MASK42;
    end
  endtask

  task automatic dump(input int lane, input int coil, input bit check, input int lane_tick);
    longint stage;
    longint previous;
    longint result [2];
    output_t entry;
    for (int r = 0; r < 2; r++) begin
      stage = integ[lane][r][coil][4];
      for (int k = 0; k < 4; k++) begin
        previous = comb[lane][r][coil][k];
        comb[lane][r][coil][k] = stage;
        stage = (stage - previous) & MASK42;
      end
      result[r] = sat(rhe(wrap(stage, 42), shift_now), 20);
    end
    entry.check = check;
    entry.coil = coil;
    entry.value_i = result[0];
    entry.value_q = result[1];
    entry.lane_tick = lane_tick;
    cic_expect[lane].push_back(entry);
  endtask

  // drive the pins of one cycle and step the model
  always @(negedge clk) begin
    int     at;
    int     frame;
    int     coil;
    int     current;
    int     target;
    longint theta;
    longint mixer_i;
    longint mixer_q;
    at = cycle;

    // converter samples and frame markers
    for (int lane = 0; lane < LANES; lane++) begin
      adc_frame[lane] = is_frame(at);
      adc_data[16*lane +: 16] = 16'(sample_of(lane, at));
    end

    // model the sample, with the words that the NCO read a cycle earlier
    if (at >= 1) begin
      coil = coil_at(at);
      frame = (at - 1) / 4;
      for (int lane = 0; lane < LANES; lane++) begin
        acc[lane][coil] = (acc[lane][coil] + words[16 * lane + 4 * coil + 2]) & 32'hFFFFFFFF;
        theta = ((acc[lane][coil] + words[16 * lane + 4 * coil + 3]) & 32'hFFFFFFFF) >> 12;
        cordic(sample_of(lane, at), theta, mixer_i, mixer_q);
        if (at >= CHECK_FROM) begin
          cic_in_expect[lane][at + SAMPLE_LATENCY] = (mixer_i & 18'h3FFFF) | ((mixer_q & 18'h3FFFF) << 18);
          integrate(lane, coil, mixer_i, mixer_q);
          current = readout_of(frame);
          if (current >= 0 && (frame - readout_gate[current]) % readout_rate[current] == readout_rate[current] - 1)
            dump(lane, coil, (frame - readout_gate[current]) / readout_rate[current] >= 4,
                 frame_start(frame) + SAMPLE_LATENCY);
        end
      end
    end

    // apply configuration changes held from this cycle
    if (switch_lane_mask.exists(at)) begin
      for (int k = 0; k < 32; k++)
        if (k % 4 >= 2)
          words[k] = words[k - 2];
      switches++;
    end
    if (write_index.exists(at))
      words[write_index[at]] = write_value[at];

    // check the read-back that was addressed two cycles ago
    if (read_index.exists(at - 1))
      read_expect[at + 1] = words[read_index[at - 1]];
    // words are clear a few cycles into reset
    if (read_expect.exists(at) && at >= 8) begin
      reads_checked++;
      if (longint'(cfg_rdata) != read_expect[at]) begin
        errors++;
        if (errors <= 20)
          $display("tb_tile: cycle %0d cfg_rdata %h, model %h", at, cfg_rdata, read_expect[at]);
      end
    end

    // control outputs are known once reset has reached the registers
    if (at >= 8 && ($isunknown(word_valid) || $isunknown(cfg_rdata))) begin
      errors++;
      $display("tb_tile: cycle %0d unknown control output", at);
    end
    if (word_valid)
      words_out++;

    // reset
    rst_n = at >= RESET_CYCLES;

    // configuration writes and reads
    cfg_valid = 1'b0;
    cfg_addr = 5'($urandom());
    cfg_data = $urandom();
    if (at > RESET_CYCLES + 10 && $urandom() % 5 == 0) begin
      cfg_valid = 1'b1;
      cfg_addr[1] = 1'b0;
      write_index[at + 2] = word_index(cfg_addr);
      write_value[at + 2] = cfg_data;
    end
    read_index[at] = word_index(cfg_addr);

    // strobes in every slot, each switching from the first frame at p + 4
    strobe = 1'b0;
    if (at > 200 && at < end_cycle - 40 && at % 45 == 0) begin
      strobe = 1'b1;
      strobes++;
      slot_seen[coil_at(at)]++;
      target = at + 4;
      while (!is_frame(target))
        target++;
      // the words leave the shadows after the NCO reads coil 3, one cycle ahead
      switch_lane_mask[target - 1] = 1;
    end

    // gate, ticks and instants, timed to the CIC input register
    // cic_rate_shift counts only with gate_apply
    gate_apply = 1'b0;
    cic_rate_shift = 5'($urandom());
    cic_rate_tick = 1'b0;
    rsm_valid = 1'b0;
    rsm_frac = 16'($urandom());
    for (int s = 0; s < 3; s++) begin
      for (int m = 0; m < readout_periods[s]; m++) begin
        if (at + 2 == frame_start(readout_gate[s]) + SAMPLE_LATENCY && m == 0) begin
          gate_apply = 1'b1;
          shift_now = cic_shift(readout_rate[s]);
          cic_rate_shift = 5'(shift_now);
          $display("tb_tile: cycle %0d gate at R = %0d", at, readout_rate[s]);
        end
        if (at + 2 == frame_start(readout_gate[s] + m * readout_rate[s] + readout_rate[s] - 1) + SAMPLE_LATENCY
            && readout_of(readout_gate[s] + m * readout_rate[s] + readout_rate[s] - 1) == s) begin
          cic_rate_tick = 1'b1;
          rsm_valid = 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            frac_expect[lane][at + 2] = rsm_frac;
        end
      end
    end
  end

  // compare each lane at its CIC input and output
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always @(negedge clk) begin
      longint seen;
      output_t want;
      int at;
      at = cycle;
      if (cic_in_expect[lane].exists(at)) begin
        seen = (longint'(dut.g_lane[lane].u_lane.u_cic.g_rail[0].cic_in) & 18'h3FFFF)
             | ((longint'(dut.g_lane[lane].u_lane.u_cic.g_rail[1].cic_in) & 18'h3FFFF) << 18);
        samples_checked++;
        if (seen != cic_in_expect[lane][at]) begin
          errors++;
          if (errors <= 20)
            $display("tb_tile: lane %0d cycle %0d CIC input %h, model %h", lane, at, seen,
                     cic_in_expect[lane][at]);
        end
      end

      if (dut.g_lane[lane].u_lane.cic_valid && at >= 8) begin
        if (cic_expect[lane].size() == 0) begin
          errors++;
          $display("tb_tile: lane %0d CIC output without a dump at cycle %0d", lane, at);
        end else begin
          want = cic_expect[lane].pop_front();
          if (want.coil == 0) begin
            if (at - want.lane_tick < cic_latency_min)
              cic_latency_min = at - want.lane_tick;
            if (at - want.lane_tick > cic_latency_max)
              cic_latency_max = at - want.lane_tick;
          end
          if (int'(dut.g_lane[lane].u_lane.cic_coil) != want.coil) begin
            errors++;
            $display("tb_tile: lane %0d CIC coil %0d, model %0d", lane,
                     dut.g_lane[lane].u_lane.cic_coil, want.coil);
          end
          if (want.check) begin
            cic_checked++;
            if (longint'(dut.g_lane[lane].u_lane.cic_i) != want.value_i
                || longint'(dut.g_lane[lane].u_lane.cic_q) != want.value_q) begin
              errors++;
              if (errors <= 20)
                $display("tb_tile: lane %0d coil %0d CIC (%0d, %0d), model (%0d, %0d)", lane, want.coil,
                         dut.g_lane[lane].u_lane.cic_i, dut.g_lane[lane].u_lane.cic_q,
                         want.value_i, want.value_q);
            end
          end
        end
      end

      // the lane registers carry the instant in p + 2
      if (frac_expect[lane].exists(at)
          && longint'(dut.g_lane[lane].u_lane.rsm_frac_lane) != frac_expect[lane][at]) begin
        errors++;
        $display("tb_tile: lane %0d cycle %0d fraction %h, model %h", lane, at,
                 dut.g_lane[lane].u_lane.rsm_frac_lane, frac_expect[lane][at]);
      end
      if (at >= 8 && dut.g_lane[lane].u_lane.rsm_valid_lane != frac_expect[lane].exists(at)) begin
        errors++;
        $display("tb_tile: lane %0d cycle %0d rsm_valid misplaced", lane, at);
      end
    end
  end

  initial begin
    foreach (words[k]) words[k] = 0;
    foreach (acc[l, c]) acc[l][c] = 0;
    foreach (integ[l, r, c, k]) integ[l][r][c][k] = 0;
    foreach (comb[l, r, c, k]) comb[l][r][c][k] = 0;
    $display("tb_tile: running %0d lanes", LANES);
    end_cycle = frame_start(readout_gate[2] + readout_rate[2] * readout_periods[2]) + 80;
    wait (cycle == end_cycle);
    @(negedge clk);
    $display("tb_tile: %0d samples, %0d reads, %0d CIC outputs checked, %0d words out", samples_checked,
             reads_checked, cic_checked, words_out);
    $display("tb_tile: %0d strobes (slots %0d %0d %0d %0d), %0d switches", strobes, slot_seen[0],
             slot_seen[1], slot_seen[2], slot_seen[3], switches);
    $display("tb_tile: every checked sample reached the CIC input %0d cycles after the pins", SAMPLE_LATENCY);
    $display("tb_tile: CIC output %0d to %0d cycles after the lane tick, %0d errors", cic_latency_min,
             cic_latency_max, errors);
    if (errors != 0 || samples_checked < 1000 || cic_checked < 100 || switches != strobes
        || slot_seen[0] == 0 || slot_seen[1] == 0 || slot_seen[2] == 0 || slot_seen[3] == 0
        || cic_latency_min < 1 || cic_latency_max > 24 || scan_out != '0)
      $fatal(1, "tb_tile: FAIL");
    $display("tb_tile: PASS");
    $finish;
  end

endmodule
