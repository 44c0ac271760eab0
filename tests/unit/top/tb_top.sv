// Top-level smoke testbench
`timescale 1ns / 1ps
module tb_top;
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;

  localparam int TILE_COILS = 4 * LANES;
  localparam int NUM_COILS = TILE_COILS * NUM_TILES;
  localparam int RATE = 8;
  localparam longint STEP = longint'(9.4375 * 2.0 ** 21);
  localparam int INSTANTS = 12;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         arst_n;
  logic [256*LANES-1:0] adc_data;
  logic [16*LANES-1:0]  adc_frame;
  logic         seq_strobe;
  logic         seq_gate;
  logic [6:0]   seq_tag;
  logic         aclk_out;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_ready;
  logic         scan_en;
  logic         test_mode;
  logic [535:0] scan_in;
  logic [535:0] scan_out;
  logic         aclk;

  drx_top dut (.*);

  assign aclk = aclk_out;

  always #1 clk = ~clk;

  `include "axi_master.svh"

  int          errors;
  int          checks;
  int          cycle;
  int          frame_offset;
  int          words_out;
  int          strobe_cycle;
  int          strobe_pins;
  int          gate_cycle;
  int          apply_pins;
  logic [63:0] coef [256];
  bit          tags_only;
  bit          running;

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("  ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, $urandom_range(0, 2), $urandom_range(0, 2), resp);
    check(resp == RESP_OKAY, $sformatf("write %h gave %b", addr, resp));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] want);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == RESP_OKAY && data == want, $sformatf("read %h gave %h %b, expected %h", addr, data, resp, want));
  endtask

  function automatic logic [15:0] fold(logic [63:0] word);
    return word[15:0] ^ word[31:16] ^ word[47:32] ^ word[63:48];
  endfunction

  // converter: all lanes mark coil 0 in the same cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 16 * LANES; lane++) begin
      adc_frame[lane] <= (cycle + 1) % 4 == frame_offset;
      adc_data[16*lane +: 16] <= 16'($urandom);
    end
    if (running && dut.g_tile[0].u_tile.strobe && strobe_pins < 0)
      strobe_pins <= cycle;
    if (running && dut.g_tile[15].u_tile.gate_apply && apply_pins < 0)
      apply_pins <= cycle;
  end

  // check every word of the stream
  int          instant;
  int          coil_out;
  longint      tau;
  always @(posedge clk) begin
    out_ready <= $urandom_range(0, 3) != 0;
    if (running && out_valid && out_ready) begin
      logic [63:0] want;
      int tile;
      int word;
      logic [15:0] sum;
      tau = (longint'(11) << 21) + longint'(instant) * STEP;
      tile = coil_out / TILE_COILS;
      word = coil_out % TILE_COILS;
      sum = 0;
      for (int k = 0; k < 8; k++)
        sum = sum ^ fold(coef[8 * int'(tau[20:16]) + k]);
      want = {8'(instant + 1), tau[15:0], 8'(word), sum, (LANES == 2) ? 7'(coil_out) : {1'b0, 6'(coil_out)},
              7'h2A, instant == 0, 1'b0};
      checks++;
      if (tags_only ? out_data[15:0] !== want[15:0] : out_data !== want)
        fail($sformatf("instant %0d coil %0d tile %0d: %h, expected %h", instant, coil_out, tile, out_data, want));
      coil_out++;
      words_out++;
      if (coil_out == NUM_COILS) begin
        coil_out = 0;
        instant++;
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    // with the real tiles only the tag is known here
    tags_only = $test$plusargs("tags_only");
    running = 0;
    errors = 0;
    checks = 0;
    cycle = 0;
    frame_offset = 1;
    words_out = 0;
    instant = 0;
    coil_out = 0;
    strobe_pins = -1;
    apply_pins = -1;
    seq_strobe = 0;
    seq_gate = 0;
    seq_tag = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
    rst_n = 0;
    arst_n = 0;
    repeat (40) @(posedge clk);
    #0.1;
    rst_n = 1;
    arst_n = 1;
    running = 1;
    repeat (4) @(posedge clk);
    #0.1;
    check(!$isunknown({aclk_out, out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                       scan_out}), "a control output is unknown after reset");
    while (!axi_awready)
      next_aclk();

    $display("check: the first access after reset reaches a tile");
    write_ok(16'h4000 + 16 * 3, 32'h3333_3333);
    read_expect(16'h4000 + 16 * 3, 32'h3333_3333);

    $display("check: registers after reset");
    read_expect(ADDR_ID, BLOCK_ID);
    read_expect(ADDR_RATE, 64);
    read_expect(ADDR_STEP, STEP_RESET);

    $display("check: load the standby bank and the readout settings");
    for (int word = 0; word < 256; word++) begin
      coef[word] = {16'(word * 5 + 3), 16'(word * 7), 16'(~word), 16'(word ^ 16'h5A5A)};
      write_ok(16'h1000 + 16'(8 * word), coef[word][31:0]);
      write_ok(16'h1004 + 16'(8 * word), coef[word][63:32]);
    end
    write_ok(ADDR_BANK, 1);
    write_ok(ADDR_RATE, RATE);
    write_ok(ADDR_STEP, 32'(STEP));
    read_expect(ADDR_STATUS, 32'h4);

    $display("check: NCO shadow words and a strobe");
    for (int coil = 0; coil < NUM_COILS; coil += 5)
      write_ok(16'h4000 + 16'(16 * coil), 32'h0100_0000 + coil);
    read_expect(16'h4008 + 16 * 5, 0);
    @(posedge clk);
    #0.1;
    strobe_cycle = cycle;
    seq_strobe = 1;
    repeat (3) @(posedge clk);
    #0.1;
    seq_strobe = 0;
    repeat (20) @(posedge clk);
    for (int coil = 0; coil < NUM_COILS; coil += 5)
      read_expect(16'h4008 + 16'(16 * coil), 32'h0100_0000 + coil);
    $display("  strobe on the tile pins %0d cycles after the port", strobe_pins - strobe_cycle);
    check(strobe_pins - strobe_cycle == 5, "strobe latency to the tile pins");

    $display("check: a readout of %0d instants", INSTANTS);
    @(posedge clk);
    #0.1;
    gate_cycle = cycle;
    seq_gate = 1;
    seq_tag = 7'h2A;
    @(posedge clk);
    #0.1;
    seq_tag = 0;
    begin
      int stop;
      longint last;
      longint next;
      // fall halfway between the ticks of the last wanted instant and the next
      last = ((longint'(11) << 21) + longint'(INSTANTS - 1) * STEP) >> 21;
      next = ((longint'(11) << 21) + longint'(INSTANTS) * STEP) >> 21;
      stop = 25 + 4 * RATE * int'((last + next) / 2 + 2);
      while (cycle < gate_cycle + stop)
        @(posedge clk);
    end
    #0.1;
    seq_gate = 0;
    $display("  gate applied on the tile pins %0d cycles after the port", apply_pins - gate_cycle);
    check(apply_pins - gate_cycle >= 5 && apply_pins - gate_cycle <= 9, "gate latency");
    read_expect(ADDR_STATUS, 32'h2);
    while (words_out < INSTANTS * NUM_COILS && cycle < gate_cycle + 20000)
      @(posedge clk);
    repeat (400) @(posedge clk);
    check(words_out == INSTANTS * NUM_COILS, $sformatf("%0d words out, expected %0d", words_out,
                                                       INSTANTS * NUM_COILS));
    read_expect(ADDR_ISSUED, INSTANTS);
    read_expect(ADDR_LOST, 0);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("top: FAIL");
    else
      $display("top: PASS");
    $finish;
  end

  initial begin
    #400000;
    $error("top: FAIL, time-out");
    $finish;
  end

endmodule
