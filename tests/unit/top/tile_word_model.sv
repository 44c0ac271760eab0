// Tile word port model
module tile_word_model
  import drx_tile_pkg::LANES;
#(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] instant,
  input  logic [7:0]  delay,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  localparam int WORDS = 4 * LANES;

  int          countdown;
  int          next_word;
  logic [15:0] current;

  function automatic logic [63:0] make_word(logic [15:0] number, int word);
    logic [15:0] mix;
    mix = number * 16'd31 + 16'(TILE * 7 + word);
    return {number, 8'(TILE), 8'(word), mix, 4'd0, 3'(word), 9'd0};
  endfunction

  // offer the words of an instant in coil order, each until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      countdown <= -1;
      next_word <= WORDS;
    end else begin
      if (start && (countdown >= 0 || next_word < WORDS || word_valid))
        $error("tile %0d: an instant started before the last one left", TILE);
      if (start) begin
        countdown <= int'(delay);
        current <= instant;
      end else if (countdown > 0) begin
        countdown <= countdown - 1;
      end else if (countdown == 0) begin
        countdown <= -1;
        next_word <= 0;
      end

      if (word_valid && word_ready)
        word_valid <= 1'b0;
      if ((!word_valid || word_ready) && next_word < WORDS) begin
        word_valid <= 1'b1;
        word_data <= make_word(current, next_word);
        next_word <= next_word + 1;
      end
    end
  end

endmodule
