// Receive block
module drx_top
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;
  import drx_tile_pkg::SCAN_CHAINS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arst_n,

  input  logic [256*LANES-1:0] adc_data,
  input  logic [16*LANES-1:0]  adc_frame,

  input  logic         seq_strobe,
  input  logic         seq_gate,
  input  logic [6:0]   seq_tag,

  output logic         aclk_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [535:0] scan_in,
  output logic [535:0] scan_out
);

  // reset leaves of the top units, each serving at most 32 registers
  localparam int REGS_RESETS = 2;
  localparam int SEQ_RESETS = 4;
  localparam int BUFFER_RESETS = 2;
  localparam int GATHER_RESETS = 4;
  localparam int REGS_LEAF = 0;
  localparam int SEQ_LEAF = REGS_LEAF + REGS_RESETS;
  localparam int COEF_LEAF = SEQ_LEAF + SEQ_RESETS;
  localparam int GATHER_LEAF = COEF_LEAF + 1;
  localparam int BUFFER_LEAF = GATHER_LEAF + GATHER_RESETS;
  localparam int TOP_RESETS = BUFFER_LEAF + BUFFER_RESETS * NUM_BUFFERS;
  localparam int READY_DELAY = 6;

  // clocks and resets
  logic                               aclk;
  logic                               aclk_phase;
  logic                               core_rst_n;
  logic                               axi_rst_n;
  logic                               tile_reset_a;
  logic [NUM_GROUPS-1:0]              tile_reset_b;
  logic [NUM_TILES-1:0]               tile_reset_c;
  logic                               top_reset_a;
  logic [TOP_RESETS-1:0]              top_reset_b;
  logic [READY_DELAY-1:0]             ready_delay;
  logic                               core_ready_centre;
  logic                               core_ready;

  // slave and registers
  logic                               write_request;
  logic [15:0]                        write_addr;
  logic [31:0]                        write_data;
  logic                               read_request;
  logic [15:0]                        read_addr;
  logic                               write_busy;
  logic                               write_done;
  logic                               write_error;
  logic                               read_busy;
  logic                               read_done;
  logic                               read_error;
  logic [31:0]                        read_result;
  logic [6:0]                         rate;
  logic [31:0]                        step;
  logic                               swap_request;
  logic                               coef_write;
  logic [7:0]                         coef_write_addr;
  logic [63:0]                        coef_write_data;
  logic [NUM_TILES-1:0]               cfg_valid;
  logic [4:0]                         cfg_addr;
  logic [31:0]                        cfg_data;

  // sequence timing
  logic                               strobe_next;
  logic                               strobe;
  logic                               gate_apply;
  logic [4:0]                         cic_rate_shift;
  logic                               cic_rate_tick;
  logic                               rsm_valid;
  logic [15:0]                        rsm_frac;
  logic                               bank_swap;
  logic                               burst_valid;
  logic [7:0]                         burst_addr;
  logic                               instant_done;
  logic                               admit_valid;
  logic                               admit_parity;
  logic [6:0]                         admit_tag;
  logic                               admit_first;
  logic                               admit_loss;
  logic                               readout_open;
  logic                               swap_pending;
  logic [31:0]                        lost_count;
  logic [31:0]                        issued_count;

  // coefficient store
  logic                               active_bank;
  logic                               coef_valid;
  logic [2:0]                         coef_addr;
  logic [63:0]                        coef_data;

  // tile pins
  logic [NUM_TILES-1:0]               tile_strobe;
  logic [NUM_TILES-1:0]               tile_gate_apply;
  logic [NUM_TILES-1:0][4:0]          tile_cic_rate_shift;
  logic [NUM_TILES-1:0]               tile_cic_rate_tick;
  logic [NUM_TILES-1:0]               tile_rsm_valid;
  logic [NUM_TILES-1:0][15:0]         tile_rsm_frac;
  logic [NUM_TILES-1:0]               tile_coef_valid;
  logic [NUM_TILES-1:0][2:0]          tile_coef_addr;
  logic [NUM_TILES-1:0][63:0]         tile_coef_data;
  logic [NUM_TILES-1:0][4:0]          tile_cfg_addr;
  logic [NUM_TILES-1:0][31:0]         tile_cfg_data;
  logic [NUM_TILES-1:0]               tile_cfg_valid;
  logic [NUM_TILES-1:0][31:0]         tile_cfg_rdata;
  logic [NUM_TILES-1:0]               tile_word_valid;
  logic [NUM_TILES-1:0][63:0]         tile_word_data;
  logic [NUM_TILES-1:0]               tile_word_ready;

  // sample buffers and gather
  logic [NUM_BUFFERS-1:0]             block_ready;
  logic [NUM_BUFFERS-1:0][VALID_COPIES-1:0] buffer_read_valid;
  logic [NUM_BUFFERS-1:0][63:0]       buffer_read_data;
  logic                               read_token;
  logic [2:0]                         read_token_buffer;

  logic                               unused_scan;

  // divide clk for the AXI4-Lite port
  drx_clock_div u_clock_div (
    .clk        (clk),
    .test_mode  (test_mode),
    .aclk       (aclk),
    .aclk_out   (aclk_out),
    .aclk_phase (aclk_phase)
  );

  // synchronize the resets
  drx_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  drx_reset_sync u_axi_reset_sync (
    .clk        (aclk),
    .rst_n      (arst_n),
    .rst_n_sync (axi_rst_n)
  );

  // Fan the core reset out through register trees: 1, 4 and 16 registers
  // to the tile pins, and a shared first register then one leaf for each
  // group of top registers. The tree registers copy the reset and have
  // none of their own.
  always_ff @(posedge clk) begin
    tile_reset_a <= core_rst_n;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      tile_reset_b[group] <= tile_reset_a;
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tile_reset_c[tile] <= tile_reset_b[tile/GROUP_TILES];
    end
  end

  always_ff @(posedge clk) begin
    top_reset_a <= core_rst_n;
    top_reset_b <= {TOP_RESETS{top_reset_a}};
  end

  // The slave starts transfers only once the tiles' own reset trees have
  // let go, and stops as soon as the core reset is asserted. The ready level
  // is registered at the centre and again at the west end, so that the long
  // wire to the slave carries no logic.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready_delay <= '0;
    else
      ready_delay <= {ready_delay[READY_DELAY-2:0], 1'b1};
    core_ready_centre <= core_rst_n & ready_delay[READY_DELAY-1];
    core_ready <= core_ready_centre;
  end

  // AXI4-Lite slave
  drx_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_ready    (core_ready),
    .write_busy    (write_busy),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_busy     (read_busy),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_result   (read_result),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_addr     (read_addr)
  );

  // registers
  drx_regs u_regs (
    .clk             (clk),
    .rst_n           (top_reset_b[REGS_LEAF +: REGS_RESETS]),
    .aclk_phase      (aclk_phase),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .write_busy      (write_busy),
    .write_done      (write_done),
    .write_error     (write_error),
    .read_busy       (read_busy),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_result     (read_result),
    .strobe_next     (strobe_next),
    .strobe_decode   (strobe),
    .readout_open    (readout_open),
    .swap_pending    (swap_pending),
    .lost_count      (lost_count),
    .issued_count    (issued_count),
    .rate            (rate),
    .step            (step),
    .swap_request    (swap_request),
    .active_bank     (active_bank),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_rdata       (tile_cfg_rdata)
  );

  // sequence timing
  drx_seq_timing u_seq_timing (
    .clk            (clk),
    .rst_n          (top_reset_b[SEQ_LEAF +: SEQ_RESETS]),
    .seq_strobe     (seq_strobe),
    .seq_gate       (seq_gate),
    .seq_tag        (seq_tag),
    .adc_frame      (adc_frame[0]),
    .rate           (rate),
    .step           (step),
    .swap_request   (swap_request),
    .strobe_next    (strobe_next),
    .strobe         (strobe),
    .gate_apply     (gate_apply),
    .cic_rate_shift (cic_rate_shift),
    .cic_rate_tick  (cic_rate_tick),
    .rsm_valid      (rsm_valid),
    .rsm_frac       (rsm_frac),
    .bank_swap      (bank_swap),
    .burst_valid    (burst_valid),
    .burst_addr     (burst_addr),
    .instant_done   (instant_done),
    .admit_valid    (admit_valid),
    .admit_parity   (admit_parity),
    .admit_tag      (admit_tag),
    .admit_first    (admit_first),
    .admit_loss     (admit_loss),
    .readout_open   (readout_open),
    .swap_pending   (swap_pending),
    .lost_count     (lost_count),
    .issued_count   (issued_count)
  );

  // coefficient store
  drx_coef_store u_coef_store (
    .clk             (clk),
    .rst_n           (top_reset_b[COEF_LEAF]),
    .test_mode       (test_mode),
    .burst_valid     (burst_valid),
    .burst_addr      (burst_addr),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .bank_swap       (bank_swap),
    .active_bank     (active_bank),
    .coef_valid      (coef_valid),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data)
  );

  // broadcast to the tiles
  drx_broadcast u_broadcast (
    .clk                 (clk),
    .strobe              (strobe),
    .gate_apply          (gate_apply),
    .cic_rate_shift      (cic_rate_shift),
    .cic_rate_tick       (cic_rate_tick),
    .rsm_valid           (rsm_valid),
    .rsm_frac            (rsm_frac),
    .coef_valid          (coef_valid),
    .coef_addr           (coef_addr),
    .coef_data           (coef_data),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_valid           (cfg_valid),
    .tile_strobe         (tile_strobe),
    .tile_gate_apply     (tile_gate_apply),
    .tile_cic_rate_shift (tile_cic_rate_shift),
    .tile_cic_rate_tick  (tile_cic_rate_tick),
    .tile_rsm_valid      (tile_rsm_valid),
    .tile_rsm_frac       (tile_rsm_frac),
    .tile_coef_valid     (tile_coef_valid),
    .tile_coef_addr      (tile_coef_addr),
    .tile_coef_data      (tile_coef_data),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data),
    .tile_cfg_valid      (tile_cfg_valid)
  );

  // tiles
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    drx_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_reset_c[tile]),
      .adc_data       (adc_data[16*LANES*tile +: 16*LANES]),
      .adc_frame      (adc_frame[LANES*tile +: LANES]),
      .strobe         (tile_strobe[tile]),
      .gate_apply     (tile_gate_apply[tile]),
      .cic_rate_shift (tile_cic_rate_shift[tile]),
      .cic_rate_tick  (tile_cic_rate_tick[tile]),
      .cfg_valid      (tile_cfg_valid[tile]),
      .cfg_addr       (tile_cfg_addr[tile]),
      .cfg_data       (tile_cfg_data[tile]),
      .cfg_rdata      (tile_cfg_rdata[tile]),
      .rsm_valid      (tile_rsm_valid[tile]),
      .rsm_frac       (tile_rsm_frac[tile]),
      .coef_valid     (tile_coef_valid[tile]),
      .coef_addr      (tile_coef_addr[tile]),
      .coef_data      (tile_coef_data[tile]),
      .word_valid     (tile_word_valid[tile]),
      .word_data      (tile_word_data[tile]),
      .word_ready     (tile_word_ready[tile]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[SCAN_CHAINS*tile +: SCAN_CHAINS]),
      .scan_out       (scan_out[SCAN_CHAINS*tile +: SCAN_CHAINS])
    );
  end

  // sample buffers, buffer k above tiles 2k and 2k+1
  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_buffer
    drx_sample_buffer #(
      .BUFFER_INDEX (buffer)
    ) u_buffer (
      .clk               (clk),
      .rst_n             (top_reset_b[BUFFER_LEAF + BUFFER_RESETS*buffer +: BUFFER_RESETS]),
      .test_mode         (test_mode),
      .word_valid        (tile_word_valid[2*buffer +: 2]),
      .word_data         (tile_word_data[2*buffer +: 2]),
      .word_ready        (tile_word_ready[2*buffer +: 2]),
      .admit_valid       (admit_valid),
      .admit_parity      (admit_parity),
      .admit_tag         (admit_tag),
      .admit_first       (admit_first),
      .admit_loss        (admit_loss),
      .read_token        (read_token),
      .read_token_buffer (read_token_buffer),
      .block_ready       (block_ready[buffer]),
      .read_valid        (buffer_read_valid[buffer]),
      .read_data         (buffer_read_data[buffer])
    );
  end

  // output stream
  drx_out_gather u_out_gather (
    .clk               (clk),
    .rst_n             (top_reset_b[GATHER_LEAF +: GATHER_RESETS]),
    .block_ready       (block_ready),
    .read_token        (read_token),
    .read_token_buffer (read_token_buffer),
    .read_valid        (buffer_read_valid),
    .read_data         (buffer_read_data),
    .instant_done      (instant_done),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_ready         (out_ready)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS*NUM_TILES +: TOP_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[SCAN_CHAINS*NUM_TILES +: TOP_SCAN_CHAINS];

endmodule
