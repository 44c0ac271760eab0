// Top constants
package drx_top_pkg;

  import drx_tile_pkg::LANES;

  // sizes
  localparam int NUM_TILES = 16;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int NUM_GROUPS = 4;
  localparam int GROUP_TILES = NUM_TILES / NUM_GROUPS;
  localparam int NUM_BUFFERS = NUM_TILES / 2;

  // blocks of a sample buffer, each holding one instant of two tiles
  localparam int BLOCK_WORDS = 8 * LANES;
  localparam int NUM_BLOCKS = 256 / BLOCK_WORDS;
  localparam int BLOCK_BITS = $clog2(NUM_BLOCKS);

  // copies of the buffers' read-valid flag, each gating 16 bits
  localparam int VALID_COPIES = 4;

  // identification, with the metal revision in bits 7:0
  localparam logic [23:0] BLOCK_NAME = 24'h445258;
  localparam logic [7:0] METAL_REVISION = 8'h01;
  localparam logic [31:0] BLOCK_ID = {BLOCK_NAME, METAL_REVISION};

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_LOST = 16'h0008;
  localparam logic [15:0] ADDR_ISSUED = 16'h000C;
  localparam logic [15:0] ADDR_RATE = 16'h0010;
  localparam logic [15:0] ADDR_STEP = 16'h0014;
  localparam logic [15:0] ADDR_BANK = 16'h0018;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] NCO_BASE = 16'h4000;

  // reset values and limits
  localparam logic [6:0] RATE_RESET = 7'd64;
  localparam logic [31:0] STEP_RESET = 32'h00258000;
  localparam int RATE_MIN = 8;
  localparam int RATE_MAX = 64;

  // cycles after a strobe decode in which shadow writes wait
  localparam int SHADOW_HOLD = 12;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
