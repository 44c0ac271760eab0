// CIC shift of a tile whose input register keeps no reset value
module tile_reset_shift (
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

  // The clock gates need both clock phases, so clk toggles at every step
  // of the solver's own clock.
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= ~clk;

  logic [31:0] real_cfg_rdata;
  logic        real_word_valid;
  logic [63:0] real_word_data;
  logic [31:0] real_scan_out;
  logic [31:0] other_cfg_rdata;
  logic        other_word_valid;
  logic [63:0] other_word_data;
  logic [31:0] other_scan_out;

  // the tile as written
  drx_tile u_real (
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
    .cfg_rdata      (real_cfg_rdata),
    .rsm_valid      (rsm_valid),
    .rsm_frac       (rsm_frac),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .word_valid     (real_word_valid),
    .word_data      (real_word_data),
    .word_ready     (word_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (real_scan_out)
  );

  // the tile whose shift_in takes the pin in reset too
  drx_tile_mutant u_other (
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
    .cfg_rdata      (other_cfg_rdata),
    .rsm_valid      (rsm_valid),
    .rsm_frac       (rsm_frac),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .word_valid     (other_word_valid),
    .word_data      (other_word_data),
    .word_ready     (word_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (other_scan_out)
  );

  // Start in reset. From the seventh cycle on, the top's checks hold the
  // pins to the rule below: a tick that the input registers take follows a
  // gate apply that they took since their reset leaf last rose. The bad
  // case leaves the rule out.
  logic [2:0] start_count = '0;
  logic       watch;
  logic [1:0] reset_line;
  logic       leaf;
  logic       gate_seen;

  assign watch = start_count == 3'd7;

  // the reset tree is two registers deep
  assign leaf = reset_line[1];

  always_ff @(posedge clk) begin
    if (!watch)
      start_count <= start_count + 3'd1;
    reset_line <= {reset_line[0], rst_n};
    if (!leaf)
      gate_seen <= 1'b0;
    else if (gate_apply)
      gate_seen <= 1'b1;
  end

  always_comb begin
    if (start_count < 3'd6)
      assume (!rst_n);
`ifndef TICK_BEFORE_GATE
    if (watch && cic_rate_tick && leaf)
      assume (gate_seen);
`endif
  end

  // The CIC reads round_shift only in the cycles of window[9], so the two
  // tiles agree wherever they agree there.
  logic       window_read;
  logic [7:0][3:0] real_shift;
  logic [7:0][3:0] other_shift;

  assign window_read = u_real.g_lane[0].u_lane.u_cic.window[9];
  assign real_shift = u_real.g_lane[0].u_lane.round_shift;
  assign other_shift = u_other.g_lane[0].u_lane.round_shift;

  always_comb begin
    if (watch) begin
      assert (leaf == u_real.rst_n_leaf[1]);
      assert (window_read == u_other.g_lane[0].u_lane.u_cic.window[9]);
      if (window_read)
        assert (real_shift == other_shift);
    end
  end

  // show that the two tiles leave reset with different shifts and that
  // the CIC reads a shift other than that of R = 8
  always_comb begin
    if (watch) begin
      cover (leaf && real_shift != other_shift);
      cover (window_read && real_shift[0] == 4'd12);
    end
  end

endmodule
