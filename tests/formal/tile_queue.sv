// Resampler queue depth at the tile pins
module tile_queue (
  input logic                                        clk,
  input logic                                        rst_n,
  input logic [drx_tile_pkg::SAMPLE_WIDTH-1:0]       adc_data,
  input logic                                        adc_frame,
  input logic                                        strobe,
  input logic                                        gate_apply,
  input logic [drx_tile_pkg::SHIFT_WIDTH-1:0]        cic_rate_shift,
  input logic                                        cic_rate_tick,
  input logic                                        cfg_valid,
  input logic [drx_tile_pkg::CFG_ADDR_WIDTH-1:0]     cfg_addr,
  input logic [drx_tile_pkg::CFG_DATA_WIDTH-1:0]     cfg_data,
  input logic                                        rsm_valid,
  input logic [drx_tile_pkg::FRAC_WIDTH-1:0]         rsm_frac,
  input logic                                        coef_valid,
  input logic [2:0]                                  coef_addr,
  input logic [63:0]                                 coef_data,
  input logic                                        word_ready
);

  // The top spaces ticks by one period, 32 cycles at R = 8. The check takes
  // 28, the least spacing that keeps coil 2 under four queued outputs, and
  // the bad case 27.
`ifndef TICK_GAP
  `define TICK_GAP 28
`endif

  logic [31:0] cfg_rdata;
  logic        word_valid;
  logic [63:0] word_data;
  logic [31:0] scan_out;

  drx_tile u_tile (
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
    .word_ready     (word_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Start in reset for long enough for the reset tree and the queue flags.
  // From the seventh cycle on, the top's checks hold the pins to the rules
  // below, so only then are ticks counted and spaced.
  logic [2:0] start_count = '0;
  logic       watch;
  logic [6:0] since_tick = '1;

  assign watch = start_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!watch)
      start_count <= start_count + 3'd1;
    if (watch && cic_rate_tick)
      since_tick <= 7'd1;
    else if (watch && since_tick != '1)
      since_tick <= since_tick + 7'd1;
  end

  always_comb begin
    if (start_count < 3'd6)
      assume (!rst_n);
    if (watch && cic_rate_tick)
      assume (since_tick >= 7'(`TICK_GAP));
    if (watch && rsm_valid)
      assume (cic_rate_tick);
  end

  // The queue of coil c moves entry 1 to entry 2 only where entry 2 is free
  // or leaves, so a full entry 2 that stays with a full entry 1 behind it
  // is the one state in which that test matters.
  logic [3:0][4:0] queue_valid;
  logic [3:0][4:0] queue_leave;

  assign queue_valid = u_tile.g_lane[0].u_lane.u_farrow.queue_valid;
  assign queue_leave[0] = u_tile.g_lane[0].u_lane.u_farrow.g_coil[0].leave;
  assign queue_leave[1] = u_tile.g_lane[0].u_lane.u_farrow.g_coil[1].leave;
  assign queue_leave[2] = u_tile.g_lane[0].u_lane.u_farrow.g_coil[2].leave;
  assign queue_leave[3] = u_tile.g_lane[0].u_lane.u_farrow.g_coil[3].leave;

  always_comb begin
    if (watch)
      assert (!(queue_valid[2][1] && queue_valid[2][2] && !queue_leave[2][2]));
  end

  // show that the queues do fill: three entries of coil 2, four of coil 3
  always_comb begin
    if (watch) begin
      cover (queue_valid[2][4:2] == 3'b111);
      cover (queue_valid[3][4:1] == 4'b1111);
    end
  end

endmodule
