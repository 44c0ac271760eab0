// Tile word port
module drx_word_port
  import drx_tile_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [64*LANES-1:0]  lane_data,
  output logic [LANES-1:0]     lane_ready,
  output logic                 word_valid,
  output logic [63:0]          word_data,
  input  logic                 word_ready
);

  logic             empty;
  logic [LANES-1:0] grant;
  logic             lane_bit;
  logic [63:0]      chosen;

  // Take a lane's word only into an empty register, so that word_ready
  // reaches no enable. A word can leave every other cycle.
  assign empty = ~word_valid;

  // Grant the lowest waiting lane
  always_comb begin
    grant = '0;
    lane_bit = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        grant = '0;
        grant[l] = 1'b1;
        lane_bit = l[0];
      end
    end
  end

  always_comb begin
    chosen = 64'd0;
    for (int l = 0; l < LANES; l++)
      chosen = chosen | (lane_data[64*l +: 64] & {64{grant[l]}});
  end

  assign lane_ready = grant & {LANES{empty}};

  // Register the word with the lane index in bit 11
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (empty)
      word_valid <= |lane_valid;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (empty && |lane_valid)
      word_data <= {chosen[63:12], lane_bit, chosen[10:0]};
  end

endmodule
