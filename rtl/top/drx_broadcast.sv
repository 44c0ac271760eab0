// Broadcast tree
module drx_broadcast
  import drx_top_pkg::*;
(
  input  logic                        clk,

  // decode level
  input  logic                        strobe,
  input  logic                        gate_apply,
  input  logic [4:0]                  cic_rate_shift,
  input  logic                        cic_rate_tick,
  input  logic                        rsm_valid,
  input  logic [15:0]                 rsm_frac,
  input  logic                        coef_valid,
  input  logic [2:0]                  coef_addr,
  input  logic [63:0]                 coef_data,
  input  logic [4:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,
  input  logic [NUM_TILES-1:0]        cfg_valid,

  // tile pins
  output logic [NUM_TILES-1:0]        tile_strobe,
  output logic [NUM_TILES-1:0]        tile_gate_apply,
  output logic [NUM_TILES-1:0][4:0]   tile_cic_rate_shift,
  output logic [NUM_TILES-1:0]        tile_cic_rate_tick,
  output logic [NUM_TILES-1:0]        tile_rsm_valid,
  output logic [NUM_TILES-1:0][15:0]  tile_rsm_frac,
  output logic [NUM_TILES-1:0]        tile_coef_valid,
  output logic [NUM_TILES-1:0][2:0]   tile_coef_addr,
  output logic [NUM_TILES-1:0][63:0]  tile_coef_data,
  output logic [NUM_TILES-1:0][4:0]   tile_cfg_addr,
  output logic [NUM_TILES-1:0][31:0]  tile_cfg_data,
  output logic [NUM_TILES-1:0]        tile_cfg_valid
);

  localparam int BUS_WIDTH = 130;

  logic [BUS_WIDTH-1:0]                          bus;
  logic [NUM_GROUPS-1:0][BUS_WIDTH-1:0]          stage_a;
  logic [NUM_GROUPS-1:0][GROUP_TILES-1:0]        stage_a_cfg_valid;
  logic [NUM_TILES-1:0][BUS_WIDTH-1:0]           stage_b;
  logic [NUM_TILES-1:0]                          stage_b_cfg_valid;

  assign bus = {strobe, gate_apply, cic_rate_shift, cic_rate_tick, rsm_valid, rsm_frac,
                coef_valid, coef_addr, coef_data, cfg_addr, cfg_data};

  // Stage A has one register set a group of four tiles and stage B one a
  // tile, so every tile sees the same depth and no register drives more
  // than four loads. Synthesis must keep the equal copies apart.
  always_ff @(posedge clk) begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      stage_a[group] <= bus;
      stage_a_cfg_valid[group] <= cfg_valid[GROUP_TILES*group +: GROUP_TILES];
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      stage_b[tile] <= stage_a[tile/GROUP_TILES];
      stage_b_cfg_valid[tile] <= stage_a_cfg_valid[tile/GROUP_TILES][tile%GROUP_TILES];
    end
  end

  // unpack at the tile pins
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      {tile_strobe[tile], tile_gate_apply[tile], tile_cic_rate_shift[tile], tile_cic_rate_tick[tile],
       tile_rsm_valid[tile], tile_rsm_frac[tile], tile_coef_valid[tile], tile_coef_addr[tile],
       tile_coef_data[tile], tile_cfg_addr[tile], tile_cfg_data[tile]} = stage_b[tile];
    end
  end

  assign tile_cfg_valid = stage_b_cfg_valid;

endmodule
