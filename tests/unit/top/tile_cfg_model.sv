// Tile configuration port model
module tile_cfg_model #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] cfg_rdata
);

  logic        valid_in;
  logic [4:0]  addr_in;
  logic [31:0] data_in;
  logic [31:0] shadow [32];

  initial begin
    for (int i = 0; i < 32; i++)
      shadow[i] = 32'hdead0000 | 32'(TILE * 32 + i);
  end

  // input register, then the word, as the tile timing states
  always_ff @(posedge clk) begin
    valid_in <= cfg_valid;
    addr_in <= cfg_addr;
    data_in <= cfg_data;
    if (valid_in)
      shadow[addr_in] <= data_in;
    if (addr_in[1])
      cfg_rdata <= 32'hac000000 | 32'(TILE * 32 + addr_in);
    else
      cfg_rdata <= shadow[addr_in];
  end

endmodule
