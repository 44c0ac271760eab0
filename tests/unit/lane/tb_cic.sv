// CIC decimator unit bench
module tb_cic;
  import drx_lane_model_pkg::*;

  localparam longint MASK42 = (64'sd1 <<< 42) - 1;

  typedef struct {
    bit     check;
    int     coil;
    longint value_i;
    longint value_q;
    int     tick_cycle;
  } output_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic signed [17:0] mixer_i = '0;
  logic signed [17:0] mixer_q = '0;
  logic               tick = 1'b0;
  logic [7:0][3:0]    round_shift = '0;
  logic               cic_valid;
  logic [1:0]         cic_coil;
  logic signed [19:0] cic_i;
  logic signed [19:0] cic_q;

  // model state, one entry a coil and rail
  longint integ [2][4][5];
  longint comb [2][4][4];
  output_t expected [$];
  longint rounding_in [$];
  int     shift_now = 10;
  int     cycle = 0;
  int     checked = 0;
  int     errors = 0;
  int     saturated = 0;
  int     ties = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     last_tick = -1000;

  drx_cic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .mixer_i     (mixer_i),
    .mixer_q     (mixer_q),
    .tick        (tick),
    .round_shift (round_shift),
    .cic_valid   (cic_valid),
    .cic_coil    (cic_coil),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // integrate one sample of one coil
  task automatic integrate(input int coil, input longint value_i, input longint value_q);
    longint value [2];
    value[0] = value_i;
    value[1] = value_q;
    for (int r = 0; r < 2; r++) begin
      integ[r][coil][0] = value[r];
      for (int k = 1; k <= 4; k++)
        integ[r][coil][k] = (integ[r][coil][k] + integ[r][coil][k-1]) & MASK42;
    end
  endtask

  // dump one coil through the combs
  task automatic dump(input int coil, input bit check, input int tick_cycle);
    longint stage;
    longint previous;
    longint result [2];
    output_t entry;
    for (int r = 0; r < 2; r++) begin
      stage = integ[r][coil][4];
      for (int k = 0; k < 4; k++) begin
        previous = comb[r][coil][k];
        comb[r][coil][k] = stage;
        stage = (stage - previous) & MASK42;
      end
      result[r] = sat(rhe(wrap(stage, 42), shift_now), 20);
    end
    entry.check = check;
    entry.coil = coil;
    entry.value_i = result[0];
    entry.value_q = result[1];
    entry.tick_cycle = tick_cycle;
    expected.push_back(entry);
  endtask

  // compare outputs, and the rounding of the value that the combs gave
  always @(posedge clk) begin
    longint value;
    if (dut.window[9]) begin
      for (int r = 0; r < 2; r++) begin
        value = (r == 0) ? dut.g_rail[0].c4 : dut.g_rail[1].c4;
        rounding_in.push_back(value);
        if ((value & ((64'sd1 <<< shift_now) - 1)) == (64'sd1 <<< (shift_now - 1)))
          ties++;
      end
    end
  end

  always @(negedge clk) begin
    output_t want;
    longint from_combs [2];
    if (cic_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("tb_cic: output without a dump at cycle %0d", cycle);
      end else begin
        want = expected.pop_front();
        from_combs[0] = sat(rhe(rounding_in.pop_front(), shift_now), 20);
        from_combs[1] = sat(rhe(rounding_in.pop_front(), shift_now), 20);
        if (from_combs[0] == 524287 || from_combs[0] == -524288)
          saturated++;
        if (longint'(cic_i) != from_combs[0] || longint'(cic_q) != from_combs[1]) begin
          errors++;
          $display("tb_cic: rounding gives (%0d, %0d), expected (%0d, %0d)",
                   cic_i, cic_q, from_combs[0], from_combs[1]);
        end
        if (int'(cic_coil) != want.coil) begin
          errors++;
          $display("tb_cic: coil %0d where %0d was due", cic_coil, want.coil);
        end
        if (want.coil == 0) begin
          if (cycle - want.tick_cycle < latency_min)
            latency_min = cycle - want.tick_cycle;
          if (cycle - want.tick_cycle > latency_max)
            latency_max = cycle - want.tick_cycle;
        end
        if (want.coil == 3 && last_tick > want.tick_cycle) begin
          errors++;
          $display("tb_cic: dump of cycle %0d not complete at the next tick", want.tick_cycle);
        end
        if (want.check) begin
          checked++;
          if (longint'(cic_i) != want.value_i || longint'(cic_q) != want.value_q) begin
            errors++;
            if (errors <= 20)
              $display("tb_cic: coil %0d gives (%0d, %0d), model (%0d, %0d)",
                       want.coil, cic_i, cic_q, want.value_i, want.value_q);
          end
        end
      end
    end
  end

  // sample of a test signal
  function automatic longint signal(input int kind, input int rate, input int frame, input int coil,
                                    input int rail);
    case (kind)
      // impulses of +-512 on coil 1, which give ties at R = 8
      0: return (frame == 5 * rate + 3 && coil == 1) ? (rail == 0 ? 512 : -512) : 0;
      // steps
      1: return (frame >= 5 * rate + 2) ? (rail == 0 ? 1000 * (coil + 1) : -131072 + coil) : 0;
      // full-scale extremes
      2: return ((frame / 5 + coil) % 2) ? 131071 : -131072;
      default: return longint'($signed(18'($urandom())));
    endcase
  endfunction

  // run a readout of a number of periods at one rate
  task automatic readout(input int rate, input int kind, input int periods, output longint last_i);
    int     tick_frame;
    longint value [2];
    shift_now = cic_shift(rate);
    round_shift = {8{4'(shift_now - 10)}};
    $display("tb_cic: R = %0d, s = %0d, signal %0d", rate, shift_now, kind);
    for (int frame = 0; frame < periods * rate; frame++) begin
      for (int coil = 0; coil < 4; coil++) begin
        @(negedge clk);
        value[0] = signal(kind, rate, frame, coil, 0);
        value[1] = signal(kind, rate, frame, coil, 1);
        mixer_i = 18'(value[0]);
        mixer_q = 18'(value[1]);
        integrate(coil, value[0], value[1]);
        // coil 0 of the last frame is in the input register with coil 1 on the mixer
        tick = coil == 1 && frame % rate == rate - 1;
        if (tick)
          last_tick = cycle;
        if (frame % rate == rate - 1)
          dump(coil, frame / rate >= 4, cycle + 1 - coil);
      end
    end
    last_i = expected[$].value_i;
    // idle frames between readouts
    @(negedge clk);
    tick = 1'b0;
    mixer_i = '0;
    mixer_q = '0;
    repeat (24) @(negedge clk);
  endtask


  // Drive the reference model's CIC stream to every coil and both rails.
  // The shift of a restart is taken at its first tick, as the lane does.
  task automatic vector_stream(input string path, output int outputs, output int compared);
    logic [63:0] stream [0:1023];
    int          rate;
    int          pending_shift;
    int          frame_in_period;
    int          tick_at;
    output_t     entry;
    outputs = 0;
    compared = 0;
    for (int n = 0; n < 1024; n++)
      stream[n] = {4'hE, 60'd0};
    $readmemh(path, stream);
    rate = 8;
    pending_shift = shift_now;
    frame_in_period = 0;
    tick_at = 0;
    for (int n = 0; n < 1024 && stream[n][63:60] != 4'hF; n++) begin
      case (stream[n][63:60])
        4'h3: begin
          rate = int'(stream[n][7:0]);
          pending_shift = int'(stream[n][15:8]);
          frame_in_period = 0;
          if (pending_shift != cic_shift(rate)) begin
            errors++;
            $display("tb_cic: stream gives s = %0d for R = %0d", pending_shift, rate);
          end
        end
        4'h1: begin
          for (int f = 0; f < int'(stream[n][39:32]); f++) begin
            for (int coil = 0; coil < 4; coil++) begin
              @(negedge clk);
              mixer_i = 18'(stream[n][19:0]);
              mixer_q = 18'(stream[n][19:0]);
              tick = coil == 1 && frame_in_period == rate - 1;
              if (tick) begin
                last_tick = cycle;
                tick_at = cycle;
                shift_now = pending_shift;
                round_shift = {8{4'(pending_shift - 10)}};
              end
            end
            frame_in_period = (frame_in_period + 1) % rate;
          end
        end
        4'h2: begin
          outputs++;
          for (int coil = 0; coil < 4; coil++) begin
            entry.check = !stream[n][32];
            entry.coil = coil;
            entry.value_i = longint'($signed(stream[n][19:0]));
            entry.value_q = longint'($signed(stream[n][19:0]));
            entry.tick_cycle = tick_at;
            expected.push_back(entry);
          end
          if (!stream[n][32])
            compared++;
        end
        default: begin
          errors++;
          $display("tb_cic: stream line %0d holds no command", n);
        end
      endcase
    end
    @(negedge clk);
    tick = 1'b0;
    mixer_i = '0;
    mixer_q = '0;
    repeat (30) @(negedge clk);
  endtask

  initial begin
    longint last_i;
    longint due;
    string  cases;
    int     stream_outputs;
    int     stream_compared;
    if (!$value$plusargs("cic_vectors=%s", cases))
      $fatal(1, "tb_cic: FAIL, no +cic_vectors=FILE");
    foreach (integ[r, c, k]) integ[r][c][k] = 0;
    foreach (comb[r, c, k]) comb[r][c][k] = 0;

    $display("tb_cic: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    readout(8, 3, 60, last_i);
    readout(8, 0, 14, last_i);
    readout(8, 1, 14, last_i);
    due = rhe(4000 * 4096, 10);
    if (last_i != due) begin
      errors++;
      $display("tb_cic: step at R = 8 settles at %0d, not %0d", last_i, due);
    end
    readout(9, 1, 14, last_i);
    due = rhe(4000 * 6561, 11);
    if (last_i != due) begin
      errors++;
      $display("tb_cic: step at R = 9 settles at %0d, not %0d", last_i, due);
    end
    readout(64, 0, 12, last_i);
    readout(64, 1, 12, last_i);
    due = rhe(4000 * 64 * 64 * 64 * 64, 22);
    if (last_i != due) begin
      errors++;
      $display("tb_cic: step at R = 64 settles at %0d, not %0d", last_i, due);
    end
    readout(64, 3, 20, last_i);
    readout(37, 2, 8, last_i);
    readout(13, 3, 40, last_i);
    readout(27, 3, 20, last_i);
    readout(54, 2, 12, last_i);

    $display("tb_cic: reference stream %s", cases);
    vector_stream(cases, stream_outputs, stream_compared);
    $display("tb_cic: reference stream gave %0d outputs, %0d compared", stream_outputs, stream_compared);

    repeat (30) @(negedge clk);
    $display("tb_cic: %0d outputs checked, %0d ties, %0d saturated, latency %0d to %0d, %0d errors",
             checked, ties, saturated, latency_min, latency_max, errors);
    if (errors != 0 || checked < 500 || saturated == 0 || ties == 0 || expected.size() != 0
        || stream_compared < 50
        || latency_min < 1 || latency_max > 24)
      $fatal(1, "tb_cic: FAIL");
    $display("tb_cic: PASS");
    $finish;
  end

endmodule
