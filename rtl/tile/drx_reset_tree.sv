// Tile reset tree
module drx_reset_tree
  import drx_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [RESET_LEAVES-1:0] rst_n_leaf
);

  // The pin drives one register, which drives every leaf. Each leaf serves
  // one group of at most 32 loads.
  logic rst_n_root;

  always_ff @(posedge clk) begin
    rst_n_root <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_n_leaf <= {RESET_LEAVES{rst_n_root}};
  end

endmodule
