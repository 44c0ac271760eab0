// Sample buffer and output gather testbench
`timescale 1ns / 1ps
module tb_buffer_gather;
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;

  localparam int TILE_WORDS = 4 * LANES;
  localparam int NUM_COILS = TILE_WORDS * NUM_TILES;

  logic clk = 1'b0;
  logic rst_n;

  logic                        admit_valid;
  logic                        admit_parity;
  logic [6:0]                  admit_tag;
  logic                        admit_first;
  logic                        admit_loss;
  logic [NUM_TILES-1:0]        tile_start;
  logic [15:0]                 tile_instant;
  logic [NUM_TILES-1:0][7:0]   tile_delay;
  logic [NUM_TILES-1:0]        word_valid;
  logic [NUM_TILES-1:0][63:0]  word_data;
  logic [NUM_TILES-1:0]        word_ready;
  logic [NUM_BUFFERS-1:0]      block_ready;
  logic [NUM_BUFFERS-1:0][VALID_COPIES-1:0] read_valid;
  logic [NUM_BUFFERS-1:0][63:0] read_data;
  logic                        read_token;
  logic [2:0]                  read_token_buffer;
  logic                        instant_done;
  logic                        out_valid;
  logic [63:0]                 out_data;
  logic                        out_ready;

  always #1 clk = ~clk;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    tile_word_model #(.TILE(tile)) u_tile (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (tile_start[tile]),
      .instant    (tile_instant),
      .delay      (tile_delay[tile]),
      .word_valid (word_valid[tile]),
      .word_data  (word_data[tile]),
      .word_ready (word_ready[tile])
    );
  end

  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_buffer
    drx_sample_buffer #(.BUFFER_INDEX(buffer)) u_buffer (
      .clk               (clk),
      .rst_n             ({2{rst_n}}),
      .word_valid        (word_valid[2*buffer +: 2]),
      .word_data         (word_data[2*buffer +: 2]),
      .word_ready        (word_ready[2*buffer +: 2]),
      .admit_valid       (admit_valid),
      .admit_parity      (admit_parity),
      .admit_tag         (admit_tag),
      .admit_first       (admit_first),
      .admit_loss        (admit_loss),
      .read_token        (read_token),
      .read_token_buffer (read_token_buffer),
      .block_ready       (block_ready[buffer]),
      .read_valid        (read_valid[buffer]),
      .read_data         (read_data[buffer])
    );
  end

  drx_out_gather u_gather (
    .rst_n ({4{rst_n}}),
    .*
  );

  // expected stream
  typedef struct {
    int        number;
    bit [6:0]  tag;
    bit        first;
    bit        loss;
  } instant_t;

  instant_t    expected [$];
  int          errors;
  int          checks;
  int          cycle;
  int          used;
  int          issued;
  int          admitted;
  int          lost;
  int          words_out;
  int          coil_out;
  int          parity;
  bit          loss_flag;
  bit          first_flag;
  int          ready_mode;
  bit          held_valid;
  logic [63:0] held_data;
  int          write_conflicts;
  int          read_waits;
  int          first_out_cycle;
  int          last_out_cycle;

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("  ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] expected_word(instant_t entry, int coil);
    int tile;
    int word;
    logic [15:0] mix;
    logic [6:0] coil_field;
    tile = coil / TILE_WORDS;
    word = coil % TILE_WORDS;
    mix = 16'(entry.number) * 16'd31 + 16'(tile * 7 + word);
    coil_field = (LANES == 2) ? 7'(coil) : {1'b0, 6'(coil)};
    return {16'(entry.number), 8'(tile), 8'(word), mix, coil_field, entry.tag, entry.first, entry.loss};
  endfunction

  // check the stream word by word, and the valid/ready rule
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(out_valid && out_data == held_data))
        fail("a word changed or vanished before out_ready");
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        checks++;
        if (expected.size() == 0) begin
          fail("a word that no instant admitted");
        end else begin
          if (out_data !== expected_word(expected[0], coil_out))
            fail($sformatf("instant %0d coil %0d: %h, expected %h", expected[0].number, coil_out, out_data,
                           expected_word(expected[0], coil_out)));
          coil_out++;
          if (coil_out == NUM_COILS) begin
            coil_out = 0;
            void'(expected.pop_front());
          end
        end
        words_out++;
        if (first_out_cycle < 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
      end
    end
  end

  // watch the arbitration inside every buffer
  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_watch
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_buffer[buffer].u_buffer.hold_valid == 2'b11) begin
          write_conflicts++;
          if (g_buffer[buffer].u_buffer.grant_write != 2'b01)
            fail($sformatf("buffer %0d: tile %0d did not write first", buffer, 2 * buffer));
        end
        if (g_buffer[buffer].u_buffer.tokens != 0 && g_buffer[buffer].u_buffer.hold_valid != 2'b00) begin
          read_waits++;
          if (g_buffer[buffer].u_buffer.grant_read)
            fail($sformatf("buffer %0d: the gather read ahead of a tile write", buffer));
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (instant_done)
      used <= used - 1;
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= $urandom_range(0, 1);
      2: out_ready <= 1'b0;
      default: out_ready <= !out_ready;
    endcase
  end

  // issue one instant: admit it if a block is free in every buffer
  task automatic issue(int delay, int jitter, bit [6:0] tag);
    @(posedge clk);
    #0.1;
    issued++;
    if (used != NUM_BLOCKS) begin
      instant_t entry;
      entry.number = issued;
      entry.tag = tag;
      entry.first = first_flag;
      entry.loss = loss_flag;
      expected.push_back(entry);
      admit_valid = 1;
      admit_parity = 1'(parity);
      admit_tag = tag;
      admit_first = first_flag;
      admit_loss = loss_flag;
      first_flag = 0;
      loss_flag = 0;
      parity++;
      admitted++;
      used++;
      tile_instant = 16'(issued);
      for (int tile = 0; tile < NUM_TILES; tile++)
        tile_delay[tile] = 8'(delay + $urandom_range(0, jitter));
      @(posedge clk);
      #0.1;
      admit_valid = 0;
      @(posedge clk);
      #0.1;
      tile_start = '1;
      @(posedge clk);
      #0.1;
      tile_start = '0;
    end else begin
      lost++;
      loss_flag = 1;
    end
  endtask

  task automatic run_instants(string name, int count, int spacing, int delay, int jitter, int mode);
    int start;
    $display("run %s: %0d instants %0d cycles apart", name, count, spacing);
    ready_mode = mode;
    first_flag = 1;
    start = cycle;
    for (int i = 0; i < count; i++) begin
      issue(delay, jitter, 7'(i + 3 * count));
      repeat (spacing - 4) @(posedge clk);
    end
  endtask

  task automatic drain();
    int last_words;
    int still;
    ready_mode = 0;
    last_words = words_out;
    still = 0;
    while (expected.size() != 0 && still < 5000) begin
      @(posedge clk);
      still = (words_out == last_words) ? still + 1 : 0;
      last_words = words_out;
    end
    if (expected.size() != 0)
      fail("the stream stopped");
    repeat (50) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    used = 0;
    issued = 0;
    admitted = 0;
    lost = 0;
    words_out = 0;
    coil_out = 0;
    parity = 0;
    loss_flag = 0;
    first_flag = 0;
    ready_mode = 0;
    held_valid = 0;
    write_conflicts = 0;
    read_waits = 0;
    admit_valid = 0;
    admit_parity = 0;
    admit_tag = 0;
    admit_first = 0;
    admit_loss = 0;
    tile_start = '0;
    tile_instant = 0;
    tile_delay = '0;
    rst_n = 0;
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1;

    // all tiles finish together at the shortest dwell time
    first_out_cycle = -1;
    run_instants("together", 40, 300, 60, 0, 0);
    drain();
    $display("  %0d words in %0d cycles", words_out, last_out_cycle - first_out_cycle + 1);

    // tiles finish at scattered times, the receiver takes a word every other cycle
    run_instants("scattered", 30, 300, 20, 120, 3);
    drain();

    // random out_ready at the closest instant spacing
    run_instants("random_ready", 40, 160, 30, 20, 1);
    drain();

    // a backlog that drains while the tiles write at scattered times
    run_instants("backlog", 12, 160, 10, 110, 2);
    run_instants("backlog_drain", 30, 160, 10, 110, 3);
    drain();

    // out_ready low long enough to fill every buffer
    run_instants("overflow", NUM_BLOCKS + 14, 200, 40, 4, 2);
    if (lost == 0)
      fail("nothing was lost with out_ready low");
    $display("  lost %0d of %0d instants", lost, issued);
    begin
      int words_before;
      int start;
      real rate;
      words_before = words_out;
      start = cycle;
      drain();
      rate = real'(words_out - words_before) / real'(last_out_cycle - start + 1);
      $display("  full buffers drain at %0.3f words a cycle, %0.1f cycles an instant", rate,
               real'(NUM_COILS) / rate);
      // 5 MS/s a coil brings an instant every 300 cycles
      if (real'(NUM_COILS) / rate > 300.0 * 0.85)
        fail("the gather has less than 15% margin over the shortest dwell time");
    end
    run_instants("after_overflow", 4, 300, 40, 4, 0);
    drain();

    // a core reset in mid-stream empties everything
    run_instants("before_reset", 6, 300, 40, 4, 1);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    expected.delete();
    coil_out = 0;
    used = 0;
    parity = 0;
    repeat (32) @(posedge clk);
    #0.1;
    rst_n = 1;
    @(posedge clk);
    #0.1;
    if (out_valid)
      fail("out_valid after reset");
    run_instants("after_reset", 6, 300, 40, 4, 0);
    drain();

    $display("  tile write conflicts %0d, gather reads held back %0d", write_conflicts, read_waits);
    if (write_conflicts == 0 || read_waits == 0)
      fail("the arbitration was never exercised");
    if (expected.size() != 0)
      fail($sformatf("%0d instants never left", expected.size()));
    $display("%0d words checked, %0d errors", checks, errors);
    if (errors != 0)
      $error("buffer gather: FAIL");
    else
      $display("buffer gather: PASS");
    $finish;
  end

  // bound the run
  initial begin
    #4000000;
    $error("buffer gather: FAIL, time-out");
    $finish;
  end

endmodule
