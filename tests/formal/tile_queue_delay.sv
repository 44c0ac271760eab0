// Coil 2 outputs that reach the window through the queue
module tile_queue_delay (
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

  // The top spaces ticks by 32 cycles at least. The check takes 19, the
  // least spacing at which an output routed through the queue still
  // reaches the window before the next instant, and the bad case 18.
`ifndef TICK_GAP
  `define TICK_GAP 19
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

  // Start in reset. From the seventh cycle on, the top's checks hold the
  // pins to its rules: spaced ticks and a tick with every instant. The
  // settling time adds one more, which the design itself needs: the first
  // instant after a reset comes after eight ticks, so that its window holds
  // no output taken before the reset.
  logic [2:0] start_count = '0;
  logic       watch;
  logic [6:0] since_tick = '1;
  logic [1:0] reset_line;
  logic       leaf;
  logic [3:0] ticks_out_of_reset;

  assign watch = start_count == 3'd7;

  // the reset tree is two registers deep
  assign leaf = reset_line[1];

  always_ff @(posedge clk) begin
    if (!watch)
      start_count <= start_count + 3'd1;
    if (watch && cic_rate_tick)
      since_tick <= 7'd1;
    else if (watch && since_tick != '1)
      since_tick <= since_tick + 7'd1;
    reset_line <= {reset_line[0], rst_n};
    if (!leaf)
      ticks_out_of_reset <= '0;
    else if (cic_rate_tick && ticks_out_of_reset != 4'd8)
      ticks_out_of_reset <= ticks_out_of_reset + 4'd1;
  end

  always_comb begin
    if (start_count < 3'd6)
      assume (!rst_n);
    if (watch && cic_rate_tick)
      assume (since_tick >= 7'(`TICK_GAP));
    if (watch && rsm_valid)
      assume (cic_rate_tick);
    if (watch && rsm_valid && leaf)
      assume (ticks_out_of_reset == 4'd8);
  end

  // coil 2 of the lane's resampler
  logic            write;
  logic            hold;
  logic            direct;
  logic            drain;
  logic [4:0]      queue_valid;
  logic            queue_reset_n;
  logic            frozen;
  logic [1:0]      frozen_copy;
  logic [1:0]      head_copy;
  logic [1:0]      tap_select;

  assign write = u_tile.g_lane[0].u_lane.u_farrow.g_coil[2].write;
  assign hold = u_tile.g_lane[0].u_lane.u_farrow.g_coil[2].hold;
  assign direct = u_tile.g_lane[0].u_lane.u_farrow.g_coil[2].direct;
  assign drain = u_tile.g_lane[0].u_lane.u_farrow.g_coil[2].drain;
  assign queue_valid = u_tile.g_lane[0].u_lane.u_farrow.queue_valid[2];
  assign queue_reset_n = u_tile.g_lane[0].u_lane.u_farrow.queue_rst_n[1];
  assign frozen = u_tile.g_lane[0].u_lane.u_farrow.frozen[2];
  assign frozen_copy = {u_tile.g_lane[0].u_lane.u_farrow.frozen_copy[1][2],
                        u_tile.g_lane[0].u_lane.u_farrow.frozen_copy[0][2]};
  assign head_copy = {u_tile.g_lane[0].u_lane.u_farrow.head_copy[1][2],
                      u_tile.g_lane[0].u_lane.u_farrow.head_copy[0][2]};
  assign tap_select = {u_tile.g_lane[0].u_lane.u_farrow.tap_select[1][2],
                       u_tile.g_lane[0].u_lane.u_farrow.tap_select[0][2]};

  // Model the queue flags of a coil that sends every output through its
  // queue, from the same writes, hold and reset as the tile's own.
  logic [4:0] other_valid;
  logic [4:0] other_load;
  logic [4:0] other_leave;
  logic       other_drain;

  assign other_drain = other_valid[4] & ~hold;

  always_comb begin
    other_leave[4] = other_drain;
    for (int i = 4; i >= 1; i--) begin
      other_load[i] = other_valid[i-1] & (~other_valid[i] | other_leave[i]);
      other_leave[i-1] = other_load[i];
    end
    other_load[0] = write;
  end

  // Count the outputs that the tile's window has taken and the other's has
  // not, and the outputs that the other's has taken since the queue reset.
  // The windows have no reset, so a reset leaves both with old entries.
  logic [2:0] lag;
  logic [3:0] refill;

  always_ff @(posedge clk) begin
    other_valid <= (other_load | (other_valid & ~other_leave)) & {5{queue_reset_n}};
    if (!queue_reset_n) begin
      lag <= '0;
      refill <= '0;
    end else begin
      lag <= lag + 3'(direct | drain) - 3'(other_drain);
      if (other_drain && refill != 4'd8)
        refill <= refill + 4'd1;
    end
  end

  // Wherever the window is held, and so wherever it is read, both queues
  // agree and both windows hold the same eight outputs taken since the
  // reset. Out of reset, a window takes an output only while it is not
  // held, from the queue only when its head is full.
  always_comb begin
    if (watch) begin
      if (hold)
        assert (other_valid == queue_valid && lag == '0 && refill == 4'd8);
      if (queue_reset_n && tap_select != '0)
        assert (frozen);
      if (queue_reset_n) begin
        assert (frozen_copy == {2{frozen}});
        assert (head_copy == {2{queue_valid[4]}} || !(direct | drain));
      end
    end
  end

  // show a direct write that the other queue still holds, and an instant
  // that comes in the cycle after the other window took its output
  logic drained = 1'b0;

  always_ff @(posedge clk)
    drained <= other_drain;

  always_comb begin
    if (watch) begin
      cover (lag == 3'd1 && other_valid[4]);
      cover (hold && !frozen && drained);
    end
  end

endmodule
