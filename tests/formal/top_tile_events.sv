// Decimation events at the tile pins of drx_top
module top_tile_events (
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

  localparam int TILES = drx_top_pkg::NUM_TILES;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int WATCH_START = 12;

  // The converter interface marks a frame in every fourth cycle on all
  // lanes, at a phase that the solver picks. The bad case marks frames at
  // any time.
  logic [1:0]                      frame_count;
  logic [16*drx_tile_pkg::LANES-1:0] adc_frame;
`ifdef ANY_FRAME
  logic                            any_frame;

  assign adc_frame = {(16*drx_tile_pkg::LANES){any_frame}};
`else
  assign adc_frame = {(16*drx_tile_pkg::LANES){frame_count == 2'd0}};
`endif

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

  // Each tile's pins, against what the tile checks take for granted
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic       tick;
    logic       instant;
    logic       gate;
    logic       reset_pin;
    logic [1:0] reset_line;
    logic       leaf;
    logic [6:0] since_tick = '1;
    logic       gate_seen;

    assign tick = dut.tile_cic_rate_tick[tile];
    assign instant = dut.tile_rsm_valid[tile];
    assign gate = dut.tile_gate_apply[tile];
    assign reset_pin = dut.tile_reset_c[tile];

    // the tile's reset tree is two registers deep
    assign leaf = reset_line[1];

    always_ff @(posedge clk) begin
      reset_line <= {reset_line[0], reset_pin};
      if (watch && tick)
        since_tick <= 7'd1;
      else if (watch && since_tick != '1)
        since_tick <= since_tick + 7'd1;
      if (!leaf)
        gate_seen <= 1'b0;
      else if (gate)
        gate_seen <= 1'b1;
    end

    always_comb begin
      if (watch) begin
        if (tick)
          assert (since_tick >= 7'd32);
        if (instant)
          assert (tick);
        if (tick && leaf)
          assert (gate_seen);
      end
    end
  end

  // show ticks after a gate, and two ticks one period of R = 8 apart
  always_comb begin
    if (watch) begin
      cover (g_tile[4].tick && g_tile[4].gate_seen);
      cover (g_tile[4].tick && g_tile[4].since_tick == 7'd32);
    end
  end

endmodule
