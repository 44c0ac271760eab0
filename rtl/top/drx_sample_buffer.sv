// Sample buffer
module drx_sample_buffer
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;
#(
  parameter int BUFFER_INDEX = 0
) (
  input  logic                  clk,
  input  logic [1:0]            rst_n,
  input  logic                  test_mode,

  // word ports of tiles 2k and 2k+1
  input  logic [1:0]            word_valid,
  input  logic [1:0][63:0]      word_data,
  output logic [1:0]            word_ready,

  // admissions from the sequence timing
  input  logic                  admit_valid,
  input  logic                  admit_parity,
  input  logic [6:0]            admit_tag,
  input  logic                  admit_first,
  input  logic                  admit_loss,

  // read tokens from the gather
  input  logic                  read_token,
  input  logic [2:0]            read_token_buffer,

  // to the gather
  output logic                  block_ready,
  output logic [VALID_COPIES-1:0] read_valid,
  output logic [63:0]           read_data
);

  localparam int TILE_WORDS = 4 * LANES;
  localparam int WORD_BITS = $clog2(BLOCK_WORDS);

  // registers at the end of the spine wires
  logic                         admit_in;
  logic                         admit_parity_in;
  logic [8:0]                   admit_info_in;
  logic                         token_in;
  logic [2:0]                   token_buffer_in;

  // Blocks are taken in admission order, so two entries indexed by the
  // block's low bit cover the instants in flight.
  logic [1:0][8:0]              instant_info;

  // one word held a tile
  logic [1:0]                   hold_valid;
  logic [1:0][63:0]             hold_data;
  logic [1:0][7:0]              hold_addr;
  logic [1:0]                   hold_next;
  logic [1:0]                   word_taken;
  logic [1:0][2:0]              word_count;
  logic [1:0][BLOCK_BITS:0]     write_block;
  logic [1:0][8:0]              word_info;
  logic [1:0][6:0]              word_coil;

  // reads
  logic [4:0]                   tokens;
  logic [BLOCK_BITS:0]          read_block;
  logic [WORD_BITS-1:0]         read_offset;
  logic                         token_here;

  // arbitration, with copies of tile 2k's hold flag for the port muxes
  logic [1:0]                   grant_write;
  logic                         grant_read;
  logic [2:0]                   first_side;

  // SRAM port
  logic                         sram_ce;
  logic                         sram_we;
  logic [7:0]                   sram_addr;
  logic [63:0]                  sram_wdata;
  logic [1:0]                   read_track;

  // register the spine inputs without logic in front
  always_ff @(posedge clk) begin
    admit_in <= admit_valid;
    admit_parity_in <= admit_parity;
    admit_info_in <= {admit_tag, admit_first, admit_loss};
    token_in <= read_token;
    token_buffer_in <= read_token_buffer;
  end

  // keep the tag fields of the instants in flight
  always_ff @(posedge clk) begin
    if (admit_in)
      instant_info[admit_parity_in] <= admit_info_in;
  end

  // compose the tag as a word is taken
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      word_taken[side] = word_valid[side] & word_ready[side];
      word_info[side] = instant_info[write_block[side][0]];
      if (LANES == 2)
        word_coil[side] = {4'(2*BUFFER_INDEX+side), word_data[side][11:9]};
      else
        word_coil[side] = {1'b0, 4'(2*BUFFER_INDEX+side), word_data[side][10:9]};
      hold_next[side] = (hold_valid[side] & ~grant_write[side]) | word_taken[side];
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (word_taken[side]) begin
        hold_data[side] <= {word_data[side][63:16], word_coil[side], word_info[side]};
        hold_addr[side] <= {write_block[side][BLOCK_BITS-1:0], 1'(side), word_data[side][WORD_BITS+7:9]};
      end
    end
  end

  // tile 2k writes first, then tile 2k+1, then the gather reads
  assign grant_write[0] = hold_valid[0];
  assign grant_write[1] = hold_valid[1] & ~hold_valid[0];
  assign grant_read = (tokens != 5'd0) & ~hold_valid[0] & ~hold_valid[1];

  assign token_here = token_in && token_buffer_in == 3'(BUFFER_INDEX);

  // count the words written a tile
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      hold_valid <= 2'b00;
      first_side <= 3'b000;
      word_ready <= 2'b00;
      word_count <= '0;
      write_block <= '0;
    end else begin
      hold_valid <= hold_next;
      first_side <= {3{hold_next[0]}};
      word_ready <= ~hold_next;
      for (int side = 0; side < 2; side++) begin
        if (grant_write[side]) begin
          if (word_count[side] == 3'(TILE_WORDS - 1)) begin
            word_count[side] <= 3'd0;
            write_block[side] <= write_block[side] + 1'b1;
          end else begin
            word_count[side] <= word_count[side] + 3'd1;
          end
        end
      end
    end
  end

  // count the tokens and the words read
  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      tokens <= 5'd0;
      read_block <= '0;
      read_offset <= '0;
    end else begin
      tokens <= tokens + 5'(token_here) - 5'(grant_read);
      if (grant_read) begin
        if (read_offset == WORD_BITS'(BLOCK_WORDS - 1)) begin
          read_offset <= '0;
          read_block <= read_block + 1'b1;
        end else begin
          read_offset <= read_offset + 1'b1;
        end
      end
    end
  end

  // These follow the counts and flush in the first cycles of a reset.
  always_ff @(posedge clk) begin
    block_ready <= write_block[0] != read_block && write_block[1] != read_block;
    sram_ce <= grant_write[0] | grant_write[1] | grant_read;
    sram_we <= grant_write[0] | grant_write[1];
  end

  always_ff @(posedge clk) begin
    if (first_side[2])
      sram_addr <= hold_addr[0];
    else if (hold_valid[1])
      sram_addr <= hold_addr[1];
    else
      sram_addr <= {read_block[BLOCK_BITS-1:0], read_offset};
    sram_wdata[31:0] <= first_side[0] ? hold_data[0][31:0] : hold_data[1][31:0];
    sram_wdata[63:32] <= first_side[1] ? hold_data[0][63:32] : hold_data[1][63:32];
  end

  drx_sram_256x64 u_sram (
    .clk     (clk),
    .test_en (test_mode),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (read_data)
  );

  // mark the read data two cycles after the port
  always_ff @(posedge clk) begin
    read_track <= {read_track[0], grant_read};
    read_valid <= {VALID_COPIES{read_track[1]}};
  end

endmodule
