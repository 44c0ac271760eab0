// Tile word port testbench
module drx_tile_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import drx_tile_pkg::*;

  localparam int RATE = 8;
  localparam int SHIFT = 10;
  localparam int SAMPLE_LATENCY = 22;
  localparam int GATE_FRAME = 40;
  localparam int FIRST_PERIOD = 12;
  localparam int PERIOD_SPACING = 6;
  localparam int INSTANTS = 5;
  localparam int READY_LOW_RUN = 8;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [SAMPLE_WIDTH*LANES-1:0] adc_data = '0;
  logic [LANES-1:0]              adc_frame = '0;
  logic                          gate_apply = 1'b0;
  logic [SHIFT_WIDTH-1:0]        cic_rate_shift = '0;
  logic                          cic_rate_tick = 1'b0;
  logic [CFG_DATA_WIDTH-1:0]     cfg_rdata;
  logic                          rsm_valid = 1'b0;
  logic [FRAC_WIDTH-1:0]         rsm_frac = '0;
  logic                          coef_valid = 1'b0;
  logic [$clog2(COEF_TAPS)-1:0]  coef_addr = '0;
  logic [WORD_WIDTH-1:0]         coef_data = '0;
  logic                          word_valid;
  logic [WORD_WIDTH-1:0]         word_data;
  logic                          word_ready = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_out;

  drx_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .strobe         (1'b0),
    .gate_apply     (gate_apply),
    .cic_rate_shift (cic_rate_shift),
    .cic_rate_tick  (cic_rate_tick),
    .cfg_valid      (1'b0),
    .cfg_addr       (5'd0),
    .cfg_data       (32'd0),
    .cfg_rdata      (cfg_rdata),
    .rsm_valid      (rsm_valid),
    .rsm_frac       (rsm_frac),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  string test_name;
  real period_ns;
  longint cycle = 0;
  longint watchdog_cycles = 3000;
  bit [31:0] random_state = 32'h2545_F491;
  int ready_low = 0;
  int issued = 0;
  int taken = 0;
  bit finished = 0;

  // word of the last cycle, for the hold check
  bit valid_was = 0;
  bit ready_was = 0;
  bit [63:0] data_was = 0;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("BENCH FAIL %s", message);
    finished = 1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // pin cycle of coil 0 of a frame
  function automatic longint frame_cycle(longint frame);
    return 4 * frame + 1;
  endfunction

  // pin cycle of a control that acts on the CIC input register two cycles later
  function automatic longint control_cycle(longint frame);
    return frame_cycle(frame) + SAMPLE_LATENCY - 2;
  endfunction

  function automatic longint tick_cycle(int period);
    return control_cycle(GATE_FRAME + longint'(period + 1) * RATE - 1);
  endfunction

  // Expected tag field of the word taken as number `index`: lane 0's word
  // of a coil goes ahead of lane 1's, and the coils follow in order
  function automatic bit [15:0] expected_tag(int index);
    int position;
    position = index % (4 * LANES);
    return 16'((4 * (position % LANES) + position / LANES) << 9);
  endfunction

  // Drive the inputs of the next cycle
  task automatic drive();
    longint next_cycle;
    int period;
    next_cycle = cycle + 1;
    rst_n = next_cycle > 40;
    adc_frame = ((next_cycle - 1) % 4 == 0) ? '1 : '0;
    for (int lane = 0; lane < LANES; lane++)
      adc_data[SAMPLE_WIDTH * lane +: SAMPLE_WIDTH] = SAMPLE_WIDTH'(next_random());

    // readout at R = 8, one instant every sixth period
    gate_apply = next_cycle == control_cycle(GATE_FRAME);
    cic_rate_shift = gate_apply ? SHIFT_WIDTH'(SHIFT) : SHIFT_WIDTH'(next_random());
    cic_rate_tick = 0;
    rsm_valid = 0;
    rsm_frac = FRAC_WIDTH'(next_random());
    for (period = 0; period <= FIRST_PERIOD + PERIOD_SPACING * INSTANTS; period++)
      if (next_cycle == tick_cycle(period)) begin
        cic_rate_tick = 1;
        rsm_valid = period >= FIRST_PERIOD && (period - FIRST_PERIOD) % PERIOD_SPACING == 0 &&
                    (period - FIRST_PERIOD) / PERIOD_SPACING < INSTANTS;
      end

    // eight taps, ending eleven cycles before each instant
    coef_valid = 0;
    coef_addr = $clog2(COEF_TAPS)'(next_random());
    coef_data = {next_random(), next_random()};
    for (int instant = 0; instant < INSTANTS; instant++)
      for (int tap = 0; tap < COEF_TAPS; tap++)
        if (next_cycle == tick_cycle(FIRST_PERIOD + PERIOD_SPACING * instant) - 18 + tap) begin
          coef_valid = 1;
          coef_addr = $clog2(COEF_TAPS)'(tap);
        end

    // ready low a quarter of the time, never longer than a few cycles
    word_ready = next_random() % 4 != 0 || ready_low >= READY_LOW_RUN;
    ready_low = word_ready ? 0 : ready_low + 1;
  endtask

  // Check the word port as it stands before the next edge
  task automatic check_port();
    // judge once the reset has passed the tile's tree
    if (!rst_n || cycle < 48)
      return;
    if (valid_was && !ready_was && (!word_valid || word_data != data_was))
      fail($sformatf("word %h changed before it was taken", data_was));
    if (word_valid) begin
      if (word_data[15:12] != 0 || word_data[8:0] != 0)
        fail($sformatf("word %h has bits set in 15:12 or 8:0", word_data));
      if (word_ready) begin
        if (word_data[15:0] != expected_tag(taken))
          fail($sformatf("word %0d carries %h in bits 15:0, expected %h", taken, word_data[15:0],
                         expected_tag(taken)));
        taken++;
      end
    end
    valid_was = word_valid;
    ready_was = word_ready;
    data_was = word_data;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.66667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : ticks
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;
      if (rsm_valid)
        issued++;
      if (cycle == 41)
        note("reset released");
      if (cycle > watchdog_cycles)
        fail("watchdog: the words of every instant did not arrive");
      drive();
      #(period_ns / 2.0);
      check_port();
    end
  end

  initial begin : main
    int reported;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "word_port";
    if (test_name != "word_port")
      fail($sformatf("unknown test %s", test_name));
    $display("[0] test %s, %0d lane(s), %0d instants at R = %0d", test_name, LANES, INSTANTS, RATE);
    reported = 0;
    while (taken < 4 * LANES * INSTANTS) begin
      @(posedge clk);
      if (issued > reported) begin
        reported = issued;
        note($sformatf("instant %0d sent, %0d words taken", issued, taken));
      end
    end

    // no word beyond those of the instants
    repeat (400) @(posedge clk);
    if (taken != 4 * LANES * INSTANTS)
      fail($sformatf("%0d words for %0d instants", taken, INSTANTS));
    note($sformatf("%0d words taken, bits 15:12 and 8:0 zero in every word offered", taken));
    finished = 1;
    $display("BENCH PASS");
    $finish;
  end

  final
    if (!finished)
      $display("BENCH FAIL the run ended before its checks");

endmodule
