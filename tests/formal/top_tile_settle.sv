// Settling ticks at the tile pins of drx_top
module top_tile_settle (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            arst_n,
  input logic [256*drx_tile_pkg::LANES-1:0] adc_data,
  input logic                            seq_strobe,
  input logic                            seq_gate,
  input logic [6:0]                      seq_tag,
  input logic                            axi_awvalid,
  input logic [15:0]                     axi_awaddr,
  input logic                            axi_wvalid,
  input logic [31:0]                     axi_wdata,
  input logic [3:0]                      axi_wstrb,
  input logic                            axi_bready,
  input logic                            axi_arvalid,
  input logic [15:0]                     axi_araddr,
  input logic                            axi_rready,
  input logic                            out_ready
);

  // The bad case shortens the reset below the 13 cycles that flush the
  // sequence timing's event lines, so an instant from before the reset can
  // reach the tiles after it.
  localparam int TILES = drx_top_pkg::NUM_TILES;
`ifdef SHORT_RESET
  localparam int CORE_RESET_CYCLES = 12;
`else
  localparam int CORE_RESET_CYCLES = 32;
`endif
  localparam int WATCH_START = 12;
  localparam int LINE = 12;
  localparam int PIN = LINE + 3;

  // The converter interface marks a frame in every fourth cycle on all
  // lanes, at a phase that the solver picks.
  logic [1:0]                      frame_count;
  logic [16*drx_tile_pkg::LANES-1:0] adc_frame;

  assign adc_frame = {(16*drx_tile_pkg::LANES){frame_count == 2'd0}};

  always_ff @(posedge clk)
    frame_count <= frame_count + 2'd1;

  logic         aclk_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [535:0] scan_out;

  drx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .arst_n      (arst_n),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .seq_strobe  (seq_strobe),
    .seq_gate    (seq_gate),
    .seq_tag     (seq_tag),
    .aclk_out    (aclk_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Hold rst_n low from the start and for its minimum length each time
  logic       rst_n_last = 1'b0;
  logic [5:0] low_run = '0;
  logic [3:0] start_count = '0;
  logic       watch;

  assign watch = start_count == 4'(WATCH_START);

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n)
      low_run <= '0;
    else if (low_run != '1)
      low_run <= low_run + 6'd1;
    if (!watch)
      start_count <= start_count + 4'd1;
  end

  always_comb begin
    if (rst_n && !rst_n_last)
      assume (low_run >= 6'(CORE_RESET_CYCLES));
  end

  // Follow the sequence timing unit from its early events to the tile
  // pins. Position 0 is the early event register, 1 to 12 the event line,
  // 13 the decode register, 14 the broadcast's group stage and 15 the pin.
  logic            seq_reset_n;
  logic            apply_now;
  logic            gate_rise;
  logic            instant_early;
  logic            schedule_active;
  logic [11:0]     ticks_left;
  logic            group_tick = 1'b0;
  logic            group_instant = 1'b0;
  logic [PIN-1:0]  ticks_to_group;
  logic [PIN-1:0]  instants_to_group;

  assign seq_reset_n = dut.u_seq_timing.rst_n[1];
  assign apply_now = dut.u_seq_timing.apply_now;
  assign gate_rise = dut.u_seq_timing.gate_rise;
  assign instant_early = dut.u_seq_timing.instant_early;
  assign schedule_active = dut.u_seq_timing.schedule_active;
  assign ticks_left = dut.u_seq_timing.ticks_left;
  assign ticks_to_group = {group_tick, dut.cic_rate_tick, dut.u_seq_timing.tick_line,
                           dut.u_seq_timing.early_tick};
  assign instants_to_group = {group_instant, dut.rsm_valid, dut.u_seq_timing.instant_line,
                              dut.u_seq_timing.early_instant};

  always_ff @(posedge clk) begin
    group_tick <= dut.cic_rate_tick;
    group_instant <= dut.rsm_valid;
  end

  // Mark a readout that waits for its first instant, and one past it
  logic first_pending = 1'b0;
  logic first_issued = 1'b0;

  always_ff @(posedge clk) begin
    if (!seq_reset_n || (gate_rise && !apply_now)) begin
      first_pending <= 1'b0;
      first_issued <= 1'b0;
    end else if (apply_now) begin
      first_pending <= 1'b1;
      first_issued <= 1'b0;
    end else if (instant_early) begin
      first_pending <= 1'b0;
      first_issued <= 1'b1;
    end
  end

  // Count the cycles since the sequence timing unit left reset. An instant
  // in the event line keeps its bound only while no reset has met it,
  // because a reset drops the ticks ahead of it and, being long, the
  // instant itself later.
  logic [4:0] reset_free = '0;

  always_ff @(posedge clk) begin
    if (!seq_reset_n)
      reset_free <= '0;
    else if (reset_free != '1)
      reset_free <= reset_free + 5'd1;
  end

  // The bad case checks the rule alone, since these bounds fail a few
  // cycles ahead of it for the same reason.
`ifndef SHORT_RESET
  always_comb begin
    assert (start_count <= 4'(WATCH_START));
    if (watch) begin
      assert (first_pending == (schedule_active && !first_issued));
      assert (!(first_pending && first_issued));
      assert (!first_issued || schedule_active);
      if (first_pending)
        assert (ticks_left <= 12'd12);
    end
  end
`endif

  function automatic logic [3:0] at_most_eight(input logic [5:0] value);
    return (value > 6'd8) ? 4'd8 : value[3:0];
  endfunction

  // Count each tile's ticks out of reset as the tile check does, from the
  // leaf of its reset tree, and require eight before an instant. The ticks
  // still on their way make the bound inductive: the readout's first
  // instant leaves the early count after 12 ticks, and each instant on its
  // way has the ticks ahead of it.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic           tick;
    logic           instant;
    logic [1:0]     reset_line;
    logic           leaf;
    logic [3:0]     ticks_out_of_reset;
    logic [PIN:0]   ticks_on_way;
    logic [PIN:0]   instants_on_way;

    assign tick = dut.tile_cic_rate_tick[tile];
    assign instant = dut.tile_rsm_valid[tile];
    assign ticks_on_way = {tick, ticks_to_group};
    assign instants_on_way = {instant, instants_to_group};

    // the tile's reset tree is two registers deep
    assign leaf = reset_line[1];

    always_ff @(posedge clk) begin
      reset_line <= {reset_line[0], dut.tile_reset_c[tile]};
      if (!leaf)
        ticks_out_of_reset <= '0;
      else if (tick && ticks_out_of_reset != 4'd8)
        ticks_out_of_reset <= ticks_out_of_reset + 4'd1;
    end

    always_comb begin
      if (watch) begin
`ifndef SHORT_RESET
        assert (ticks_out_of_reset <= 4'd8);
        if (first_pending)
          assert (at_most_eight(6'(ticks_out_of_reset) + 6'($countones(ticks_on_way)))
                  >= at_most_eight(6'(12'd12 - ticks_left)));
        if (first_issued)
          assert (at_most_eight(6'(ticks_out_of_reset) + 6'($countones(ticks_on_way))) == 4'd8);
        for (int position = 0; position < PIN; position++) begin
          if (instants_on_way[position] && (position > LINE || reset_free > 5'(position)))
            assert (at_most_eight(6'(ticks_out_of_reset)
                                  + 6'($countones(ticks_on_way >> (position + 1)))) == 4'd8);
        end
`endif
        if (instant && leaf)
          assert (ticks_out_of_reset == 4'd8);
      end
    end
  end

  // show the first instant after a reset
  always_comb begin
    if (watch)
      cover (g_tile[4].instant && g_tile[4].leaf);
  end

endmodule
