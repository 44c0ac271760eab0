// Polyphase products issued past the last slot
module tile_sum_slots (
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

  // Start in reset. No input rule is needed.
  logic [2:0] start_count = '0;
  logic       watch;

  assign watch = start_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!watch)
      start_count <= start_count + 3'd1;
  end

  always_comb begin
    if (start_count < 3'd6)
      assume (!rst_n);
  end

  // the lane's resampler
  logic       active;
  logic [7:0] slot;
  logic       issue;
  logic [5:1] valid;
  logic [5:1] last;
  logic       first;

  assign active = u_tile.g_lane[0].u_lane.u_farrow.active;
  assign slot = u_tile.g_lane[0].u_lane.u_farrow.slot;
  assign issue = u_tile.g_lane[0].u_lane.u_farrow.sum_issue;
  assign valid = u_tile.g_lane[0].u_lane.u_farrow.sum_valid;
  assign last = u_tile.g_lane[0].u_lane.u_farrow.sum_last;
  assign first = u_tile.g_lane[0].u_lane.u_farrow.g_sum[0].first[0];

  // An issue with slot[7] set is the one that a resampler issuing in every
  // active slot adds. Follow those extra products down the pipeline, and
  // mark each stage register that one of them wrote and no product of the
  // tile has written since: the read stage (x_read, coef_read), the operand
  // stage, the row pairs and the accumulator.
  logic       extra;
  logic [5:1] extra_valid = '0;
  logic       dirty_read = 1'b0;
  logic       dirty_operand = 1'b0;
  logic       dirty_part = 1'b0;
  logic       dirty_save = 1'b0;
  logic       keep_save;

  assign extra = active & slot[7];

  // The first product of a sum starts the accumulator from SIGN_START and
  // does not read it. The bad case takes the accumulator as read always.
`ifdef NO_RESTART
  assign keep_save = 1'b1;
`else
  assign keep_save = !first;
`endif

  always_ff @(posedge clk) begin
    extra_valid <= {extra_valid[4:1], extra};
    if (extra)
      dirty_read <= 1'b1;
    else if (issue)
      dirty_read <= 1'b0;
    if (extra_valid[1])
      dirty_operand <= 1'b1;
    else if (valid[1])
      dirty_operand <= dirty_read;
    if (extra_valid[2])
      dirty_part <= 1'b1;
    else if (valid[2])
      dirty_part <= dirty_operand;
    if (extra_valid[3])
      dirty_save <= 1'b1;
    else if (valid[3])
      dirty_save <= dirty_part | (keep_save & dirty_save);
  end

  // The extra slots are 128 to 131, so none of them ends a coil's window,
  // none of them starts a resolve, and every resolve reads a clean sum.
  always_comb begin
    if (watch) begin
      if (extra)
        assert (slot <= 8'd131);
      if (extra_valid[4])
        assert (!last[4]);
      if (valid[4] && last[4])
        assert (!dirty_save);
    end
  end

  // show the extra products in the accumulator and a clean resolve after
  // them
  logic extra_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (watch && extra_valid[3])
      extra_seen <= 1'b1;
  end

  always_comb begin
    if (watch) begin
      cover (extra_valid[3] && first);
      cover (extra_seen && valid[4] && last[4]);
    end
  end

endmodule
