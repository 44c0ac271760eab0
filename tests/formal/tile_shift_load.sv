// Shifter copies of the lane read by the CIC
module tile_shift_load (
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

  // Start in reset, long enough to clear the CIC's tick line. No other
  // input rule is needed. The bad case starts from any state instead.
  logic [2:0] start_count = '0;
  logic       watch;

  assign watch = start_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!watch)
      start_count <= start_count + 3'd1;
  end

`ifndef NO_START_RESET
  always_comb begin
    if (start_count < 3'd6)
      assume (!rst_n);
  end
`endif

  // The lane loads its shifter copies at a tick, and in every cycle of its
  // reset. A copy that a reset loaded and no tick has loaded since is the
  // one value that a lane without the reset load would hold differently.
  // Power-up counts as such a reset.
  logic lane_reset_n;
  logic lane_tick;
  logic window_read;
  logic stale = 1'b1;

  assign lane_reset_n = u_tile.g_lane[0].u_lane.rst_n[1];
  assign lane_tick = u_tile.g_lane[0].u_lane.tick;
  assign window_read = u_tile.g_lane[0].u_lane.u_cic.window[9];

  always_ff @(posedge clk) begin
    if (lane_tick)
      stale <= 1'b0;
    else if (!lane_reset_n)
      stale <= 1'b1;
  end

  // the CIC reads round_shift only in the cycles of window[9]
  always_comb begin
    if (watch && window_read)
      assert (!stale);
  end

  // show copies left stale out of reset, and a dump read after a reset in
  // the middle of the run
  logic running = 1'b0;
  logic reset_again = 1'b0;

  always_ff @(posedge clk) begin
    if (watch && lane_reset_n)
      running <= 1'b1;
    if (running && !lane_reset_n)
      reset_again <= 1'b1;
  end

  always_comb begin
    if (watch) begin
      cover (lane_reset_n && stale && reset_again);
      cover (window_read && reset_again);
    end
  end

endmodule
