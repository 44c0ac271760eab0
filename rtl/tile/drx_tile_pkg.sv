// Tile constants
package drx_tile_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int SCAN_CHAINS = 32;

  // port widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int SHIFT_WIDTH = 5;
  localparam int CFG_ADDR_WIDTH = 5;
  localparam int CFG_DATA_WIDTH = 32;
  localparam int FRAC_WIDTH = 16;
  localparam int COEF_TAPS = 8;
  localparam int WORD_WIDTH = 64;

  // configuration words of a lane
  localparam int CFG_WORDS = 16;

  // reset tree leaves
  localparam int TILE_RESETS = 3;
  localparam int LANE_RESETS = 4;
  localparam int RESET_LEAVES = TILE_RESETS + LANE_RESETS * LANES;

endpackage
