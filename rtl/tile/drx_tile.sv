// Receive tile
module drx_tile
  import drx_tile_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SAMPLE_WIDTH*LANES-1:0]   adc_data,
  input  logic [LANES-1:0]                adc_frame,
  input  logic                            strobe,
  input  logic                            gate_apply,
  input  logic [SHIFT_WIDTH-1:0]          cic_rate_shift,
  input  logic                            cic_rate_tick,
  input  logic                            cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0]       cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]       cfg_data,
  output logic [CFG_DATA_WIDTH-1:0]       cfg_rdata,
  input  logic                            rsm_valid,
  input  logic [FRAC_WIDTH-1:0]           rsm_frac,
  input  logic                            coef_valid,
  input  logic [$clog2(COEF_TAPS)-1:0]    coef_addr,
  input  logic [WORD_WIDTH-1:0]           coef_data,
  output logic                            word_valid,
  output logic [WORD_WIDTH-1:0]           word_data,
  input  logic                            word_ready,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  // reset leaves: 0 cfg_data, 1 input controls, 2 word port, then four a lane
  logic [RESET_LEAVES-1:0]              rst_n_leaf;
  logic                                 test_en;

  logic                                 strobe_in;
  logic                                 gate_in;
  logic [SHIFT_WIDTH-1:0]               shift_in;
  logic                                 tick_in;
  logic                                 cfg_valid_in;
  logic [CFG_ADDR_WIDTH-1:0]            cfg_addr_in;
  logic [CFG_DATA_WIDTH-1:0]            cfg_data_in;
  logic                                 rsm_valid_in;
  logic [FRAC_WIDTH-1:0]                rsm_frac_in;
  logic                                 coef_valid_in;
  logic [$clog2(COEF_TAPS)-1:0]         coef_addr_in;
  logic [WORD_WIDTH-1:0]                coef_data_in;

  logic [LANES-1:0][CFG_WORDS-1:0]      cfg_select;
  logic [LANES-1:0][CFG_DATA_WIDTH-1:0] cfg_word;
  logic [CFG_DATA_WIDTH-1:0]            cfg_read;
  logic [COEF_TAPS*WORD_WIDTH-1:0]      coef_set;
  logic [LANES-1:0]                     lane_valid;
  logic [WORD_WIDTH*LANES-1:0]          lane_data;
  logic [LANES-1:0]                     lane_ready;
  logic                                 unused_scan;

  drx_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_leaf (rst_n_leaf)
  );

  assign test_en = scan_en | test_mode;

  // Register the inputs, stage 6. Reset holds shift_in at 10, the
  // smallest s(R), which clears the lanes' copies of s(R) - 10.
  always_ff @(posedge clk) begin
    if (!rst_n_leaf[1]) begin
      strobe_in <= 1'b0;
      gate_in <= 1'b0;
      shift_in <= SHIFT_WIDTH'(10);
      tick_in <= 1'b0;
      cfg_valid_in <= 1'b0;
      rsm_valid_in <= 1'b0;
      coef_valid_in <= 1'b0;
    end else begin
      strobe_in <= strobe;
      gate_in <= gate_apply;
      shift_in <= cic_rate_shift;
      tick_in <= cic_rate_tick;
      cfg_valid_in <= cfg_valid;
      rsm_valid_in <= rsm_valid;
      coef_valid_in <= coef_valid;
    end
  end

  // The lanes clear their shadow words from this register in reset.
  always_ff @(posedge clk) begin
    if (!rst_n_leaf[0])
      cfg_data_in <= '0;
    else
      cfg_data_in <= cfg_data;
  end

  always_ff @(posedge clk) begin
    cfg_addr_in <= cfg_addr;
    rsm_frac_in <= rsm_frac;
    coef_addr_in <= coef_addr;
    coef_data_in <= coef_data;
  end

  // decode the configuration word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic lane_hit;

    if (LANES == 1) begin : g_single
      logic unused_lane_bit;

      assign lane_hit = 1'b1;
      assign unused_lane_bit = cfg_addr_in[4];
    end else begin : g_pair
      assign lane_hit = cfg_addr_in[4] == 1'(lane);
    end

    for (genvar word = 0; word < CFG_WORDS; word++) begin : g_word
      assign cfg_select[lane][word] = lane_hit & (cfg_addr_in[3:0] == 4'(word));
    end
  end

  // read back the selected word
  always_comb begin
    cfg_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read = cfg_read | cfg_word[lane];
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= cfg_read;
  end

  // instant coefficients
  drx_coef_hold u_coef_hold (
    .clk        (clk),
    .test_en    (test_en),
    .coef_valid (coef_valid_in),
    .coef_addr  (coef_addr_in),
    .coef_data  (coef_data_in),
    .coef_set   (coef_set)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drx_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n_leaf[TILE_RESETS+LANE_RESETS*lane +: LANE_RESETS]),
      .test_en        (test_en),
      .adc_data       (adc_data[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH]),
      .adc_frame      (adc_frame[lane]),
      .strobe         (strobe_in),
      .gate_apply     (gate_in),
      .cic_rate_shift (shift_in),
      .cic_rate_tick  (tick_in),
      .cfg_valid      (cfg_valid_in),
      .cfg_select     (cfg_select[lane]),
      .cfg_data       (cfg_data_in),
      .cfg_word       (cfg_word[lane]),
      .rsm_valid      (rsm_valid_in),
      .rsm_frac       (rsm_frac_in),
      .coef_set       (coef_set),
      .word_valid     (lane_valid[lane]),
      .word_data      (lane_data[WORD_WIDTH*lane +: WORD_WIDTH]),
      .word_ready     (lane_ready[lane])
    );
  end

  // output words
  drx_word_port u_word_port (
    .clk        (clk),
    .rst_n      (rst_n_leaf[2]),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ready (word_ready)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
