// Output gather
module drx_out_gather
  import drx_top_pkg::*;
(
  input  logic                          clk,
  input  logic [3:0]                    rst_n,

  // sample buffers
  input  logic [NUM_BUFFERS-1:0]        block_ready,
  output logic                          read_token,
  output logic [2:0]                    read_token_buffer,
  input  logic [NUM_BUFFERS-1:0][VALID_COPIES-1:0] read_valid,
  input  logic [NUM_BUFFERS-1:0][63:0]  read_data,

  // a block is free in every buffer
  output logic                          instant_done,

  // output stream
  output logic                          out_valid,
  output logic [63:0]                   out_data,
  input  logic                          out_ready
);

  localparam int FIFO_DEPTH = 16;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int PAIRS = NUM_BUFFERS / 2;
  localparam int SLICE = 64 / VALID_COPIES;
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_SLICE = 64 / SELECT_COPIES;

  // merge tree
  logic [PAIRS-1:0]                     pair_valid;
  logic [PAIRS-1:0][63:0]               pair_data;
  logic [1:0]                           half_valid;
  logic [1:0][63:0]                     half_data;
  logic [1:0]                           centre_valid;
  logic [1:0][63:0]                     centre_data;
  logic                                 arrival;
  logic [63:0]                          arrival_data;
  logic [NUM_BUFFERS-1:0]               ready_in;

  // drain order
  logic [2:0]                           current;
  logic [4:0]                           tokens_sent;
  logic [4:0]                           words_seen;
  logic [COUNT_WIDTH-1:0]               credits;
  logic                                 send;

  // skid buffer
  logic [FIFO_DEPTH-1:0][63:0]          fifo_data;
  logic [POINTER_WIDTH-1:0]             fifo_write;
  logic [SELECT_COPIES-1:0][FIFO_DEPTH-1:0] read_select;
  logic [63:0]                          head;
  logic [COUNT_WIDTH-1:0]               fifo_count;
  logic                                 load;
  logic                                 popped;

  // Merge the buffers' read data in pairs, then halves. Only one buffer
  // reads at a time, so the merge is an OR of gated words.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_valid[pair] <= read_valid[2*pair][0] | read_valid[2*pair+1][0];
      for (int slice = 0; slice < VALID_COPIES; slice++) begin
        pair_data[pair][SLICE*slice +: SLICE] <=
            (read_data[2*pair][SLICE*slice +: SLICE] & {SLICE{read_valid[2*pair][slice]}})
          | (read_data[2*pair+1][SLICE*slice +: SLICE] & {SLICE{read_valid[2*pair+1][slice]}});
      end
    end
    for (int half = 0; half < 2; half++) begin
      half_valid[half] <= pair_valid[2*half] | pair_valid[2*half+1];
      half_data[half] <= pair_data[2*half] | pair_data[2*half+1];
    end
    centre_valid <= half_valid;
    centre_data <= half_data;
    ready_in <= block_ready;
  end

  assign arrival = centre_valid[0] | centre_valid[1];
  assign arrival_data = centre_data[0] | centre_data[1];

  // Visit buffers 0 to 7 in turn. A visit hands out one token a word while
  // the skid buffer has room, and the next visit waits for the last word so
  // that two buffers never meet in the merge tree.
  assign send = tokens_sent != 5'(BLOCK_WORDS) && credits != '0 && ready_in[current];

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      current <= 3'd0;
      tokens_sent <= 5'd0;
      words_seen <= 5'd0;
      credits <= COUNT_WIDTH'(FIFO_DEPTH);
    end else begin
      credits <= credits - COUNT_WIDTH'(send) + COUNT_WIDTH'(popped);
      if (send)
        tokens_sent <= tokens_sent + 5'd1;
      if (arrival) begin
        if (words_seen == 5'(BLOCK_WORDS - 1)) begin
          words_seen <= 5'd0;
          tokens_sent <= 5'd0;
          current <= current + 3'd1;
        end else begin
          words_seen <= words_seen + 5'd1;
        end
      end
    end
  end

  // These follow the state and flush in the first cycles of a reset.
  always_ff @(posedge clk) begin
    read_token <= send;
    read_token_buffer <= current;
    instant_done <= arrival && words_seen == 5'(BLOCK_WORDS - 1) && current == 3'(NUM_BUFFERS - 1);
    popped <= load;
  end

  // Only the output register's load and the skid buffer see out_ready.
  assign load = fifo_count != '0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      fifo_write <= '0;
      fifo_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (arrival)
        fifo_write <= fifo_write + 1'b1;
      fifo_count <= fifo_count + COUNT_WIDTH'(arrival) - COUNT_WIDTH'(load);
      out_valid <= load | (out_valid & ~out_ready);
    end
  end

  // Point at the head with a one-hot ring kept in four copies, one for each
  // quarter of the word, so that no pointer bit drives more than 17 loads.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (!rst_n[2 + copy/2])
        read_select[copy] <= FIFO_DEPTH'(1);
      else if (load)
        read_select[copy] <= {read_select[copy][FIFO_DEPTH-2:0], read_select[copy][FIFO_DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        head[SELECT_SLICE*copy +: SELECT_SLICE] = head[SELECT_SLICE*copy +: SELECT_SLICE]
            | (fifo_data[entry][SELECT_SLICE*copy +: SELECT_SLICE] & {SELECT_SLICE{read_select[copy][entry]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival)
      fifo_data[fifo_write] <= arrival_data;
    if (load)
      out_data <= head;
  end

endmodule
