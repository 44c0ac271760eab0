// Identification register testbench
module drx_revision_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = drx_tile_pkg::LANES;

  // minimum reset lengths, in cycles of their own clocks
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;

  // The core leaves reset two to three cycles after rst_n rises, and the
  // slave takes a transfer 11 cycles or more after that.
  localparam int FIRST_TAKE = 2 + 11;

  // The slave's own reset ends two to three aclk cycles after arst_n rises.
  localparam int AXI_FIRST_TAKE = 2 * 2;

  // a read raised inside a core reset waits this long into it
  localparam int WAIT_START = 12;

  localparam int WATCHDOG_CYCLES = 6000;
  localparam int WAIT_LIMIT = 400;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [23:0] BLOCK_NAME = 24'h445258;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

`ifndef REVISION
  `define REVISION 1
`endif

  // ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  arst_n = 1'b0;
  logic [256*LANES-1:0]  adc_data = '0;
  logic [16*LANES-1:0]   adc_frame = '0;
  logic                  seq_strobe = 1'b0;
  logic                  seq_gate = 1'b0;
  logic [6:0]            seq_tag = '0;
  logic                  aclk_out;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [15:0]           axi_awaddr = '0;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata = '0;
  logic [3:0]            axi_wstrb = '0;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b1;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [15:0]           axi_araddr = '0;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b1;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  out_valid;
  logic [63:0]           out_data;
  logic                  out_ready = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [535:0]          scan_in = '0;
  logic [535:0]          scan_out;

  drx_top dut (.*);

  // run state
  real         period_ns = 0.66667;
  int          expected_revision = `REVISION;
  logic [31:0] expected_id;
  longint      cycle = 0;
  longint      release_cycle = 0;
  int          checks = 0;
  int          failures = 0;
  event        step;

  // outputs a quarter period before each clk edge
  logic        pre_awready = 1'b0;
  logic        pre_wready = 1'b0;
  logic        pre_bvalid = 1'b0;
  logic [1:0]  pre_bresp = '0;
  logic        pre_arready = 1'b0;
  logic        pre_rvalid = 1'b0;
  logic [31:0] pre_rdata = '0;
  logic [1:0]  pre_rresp = '0;

  // handshakes at the last clk edge
  bit          aclk_edge = 0;
  bit          hs_aw = 0;
  bit          hs_w = 0;
  bit          hs_b = 0;
  bit          hs_ar = 0;
  bit          hs_r = 0;
  bit          watch_outputs = 0;

  function automatic void pass(input string message);
    checks++;
    $display("PASS  %s", message);
  endfunction

  function automatic void fail(input string message);
    checks++;
    failures++;
    $display("FAIL  cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition)
      pass(message);
    else
      fail(message);
  endfunction

  // clock, inputs a quarter period after each edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Converter frames keep running, every fourth cycle on all lanes.
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;
      adc_frame = (cycle % 4 == 0) ? '1 : '0;
      aclk_edge = (aclk_out === 1'b1);
      hs_aw = aclk_edge && axi_awvalid && pre_awready;
      hs_w = aclk_edge && axi_wvalid && pre_wready;
      hs_b = aclk_edge && pre_bvalid && axi_bready;
      hs_ar = aclk_edge && axi_arvalid && pre_arready;
      hs_r = aclk_edge && pre_rvalid && axi_rready;
      -> step;
      #(period_ns / 2.0);
      pre_awready = axi_awready;
      pre_wready = axi_wready;
      pre_bvalid = axi_bvalid;
      pre_bresp = axi_bresp;
      pre_arready = axi_arready;
      pre_rvalid = axi_rvalid;
      pre_rdata = axi_rdata;
      pre_rresp = axi_rresp;
      if (watch_outputs && $isunknown({pre_awready, pre_wready, pre_bvalid, pre_arready, pre_rvalid}))
        fail("an AXI4-Lite handshake output is unknown");
    end
  end

  // stop a run that hangs
  initial begin
    forever begin
      @(step);
      if (cycle > WATCHDOG_CYCLES) begin
        $display("FAIL  watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(step);
  endtask

  task automatic wait_aclk();
    do
      @(step);
    while (!aclk_edge);
  endtask

  // Raise a read of ID at the next aclk edge step and wait for its answer,
  // holding rready low for `stall` aclk cycles once rvalid is seen.
  task automatic read_id(output logic [31:0] data, output logic [1:0] response,
                         output longint taken, input int stall = 0);
    int          waited;
    bit          held;
    logic [33:0] held_answer;
    if (!aclk_edge)
      wait_aclk();
    axi_arvalid = 1'b1;
    axi_araddr = ID_ADDRESS;
    waited = 0;
    do begin
      wait_aclk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("a read of ID is not accepted");
        axi_arvalid = 1'b0;
        data = 'x;
        response = 'x;
        taken = -1;
        return;
      end
    end while (!hs_ar);
    taken = cycle;
    axi_arvalid = 1'b0;
    axi_araddr = 16'hFFFF;
    if (stall > 0)
      axi_rready = 1'b0;
    held = 0;
    waited = 0;
    forever begin
      if (hs_r) begin
        data = pre_rdata;
        response = pre_rresp;
        axi_rready = 1'b1;
        if (held && {response, data} !== held_answer)
          fail($sformatf("the held answer %h changed to %h before rready", held_answer, {response, data}));
        return;
      end
      wait_aclk();
      waited++;
      if (pre_rvalid && !axi_rready) begin
        if (!held)
          held_answer = {pre_rresp, pre_rdata};
        else if ({pre_rresp, pre_rdata} !== held_answer)
          fail($sformatf("the held answer %h changed to %h before rready", held_answer, {pre_rresp, pre_rdata}));
        held = 1;
        stall--;
        if (stall <= 0)
          axi_rready = 1'b1;
      end
      if (waited > WAIT_LIMIT) begin
        fail("a read of ID gets no answer");
        axi_rready = 1'b1;
        data = 'x;
        response = 'x;
        return;
      end
    end
  endtask

  // Write ID with address and data `offset` aclk cycles apart and wait for
  // the response.
  task automatic write_id(input logic [31:0] value, input logic [3:0] strobe, output logic [1:0] response,
                          input int offset = 0);
    int waited;
    bit address_left;
    bit data_left;
    if (!aclk_edge)
      wait_aclk();
    axi_awvalid = 1'b1;
    axi_awaddr = ID_ADDRESS;
    address_left = 1;
    data_left = 1;
    if (offset == 0) begin
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = strobe;
    end
    waited = 0;
    while (address_left || data_left) begin
      wait_aclk();
      waited++;
      if (hs_aw) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 16'hFFFF;
        address_left = 0;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
        axi_wdata = ~value;
        axi_wstrb = 4'h0;
        data_left = 0;
      end
      if (data_left && !axi_wvalid && waited >= offset) begin
        axi_wvalid = 1'b1;
        axi_wdata = value;
        axi_wstrb = strobe;
      end
      if (waited > WAIT_LIMIT) begin
        fail("a write to ID is not accepted");
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        response = 'x;
        return;
      end
    end
    waited = 0;
    forever begin
      if (hs_b) begin
        response = pre_bresp;
        return;
      end
      wait_aclk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("a write to ID gets no response");
        response = 'x;
        return;
      end
    end
  endtask

  // read ID and check both fields and the response
  task automatic check_read(input string when, input int stall = 0);
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken;
    read_id(data, response, taken, stall);
    check(response === OKAY, $sformatf("ID read %s: response OKAY, read %b", when, response));
    check(data[31:8] === BLOCK_NAME, $sformatf("ID bits 31:8 read %s: expected %h, read %h", when, BLOCK_NAME,
                                               data[31:8]));
    check(data[7:0] === 8'(expected_revision), $sformatf("ID bits 7:0 read %s: expected revision %h, read %h",
                                                         when, 8'(expected_revision), data[7:0]));
  endtask

  // Raise a read together with the end of a reset and check that it is
  // taken no earlier than the slave may take it.
  task automatic check_first_read(input string when, input int earliest);
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken;
    read_id(data, response, taken);
    check(taken >= release_cycle + earliest,
          $sformatf("ID read in the first cycle after %s is taken %0d cycles after the release", when,
                    taken - release_cycle));
    check(response === OKAY, $sformatf("ID read in the first cycle after %s: response OKAY, read %b", when,
                                       response));
    check(data[31:8] === BLOCK_NAME, $sformatf("ID bits 31:8 read in the first cycle after %s: expected %h, read %h",
                                               when, BLOCK_NAME, data[31:8]));
    check(data[7:0] === 8'(expected_revision),
          $sformatf("ID bits 7:0 read in the first cycle after %s: expected revision %h, read %h", when,
                    8'(expected_revision), data[7:0]));
  endtask

  task automatic check_write(input string when, input logic [31:0] value, input logic [3:0] strobe,
                             input int offset = 0);
    logic [1:0] response;
    write_id(value, strobe, response, offset);
    check(response === SLVERR, $sformatf("write of %h with strobes %b to ID %s: response SLVERR, read %b", value,
                                         strobe, when, response));
  endtask

  // Start a write and a read of ID in the same aclk cycle, or the read
  // `lag` aclk cycles after the write (a negative lag reads first).
  task automatic check_write_with_read(input logic [31:0] value, input int lag);
    logic [1:0]  write_response;
    logic [31:0] data;
    logic [1:0]  read_response;
    longint      taken;
    string       when;
    when = (lag == 0) ? "in the same cycle as a write" :
           (lag > 0) ? $sformatf("%0d aclk cycles after a write", lag) :
                       $sformatf("%0d aclk cycles before a write", -lag);
    wait_aclk();
    overlap_value = value;
    if (lag < 0) begin
      overlap_read_go = 1'b1;
      repeat (-lag) wait_aclk();
      overlap_write_go = 1'b1;
    end else begin
      overlap_write_go = 1'b1;
      repeat (lag) wait_aclk();
      overlap_read_go = 1'b1;
    end
    wait (!overlap_write_go && !overlap_read_go);
    write_response = overlap_write_response;
    data = overlap_data;
    read_response = overlap_read_response;
    taken = overlap_taken;
    check(write_response === SLVERR, $sformatf("write to ID with a read %s: response SLVERR, read %b", when,
                                               write_response));
    check(read_response === OKAY, $sformatf("ID read %s: response OKAY, read %b", when, read_response));
    check(data[31:8] === BLOCK_NAME, $sformatf("ID bits 31:8 read %s: expected %h, read %h", when, BLOCK_NAME,
                                               data[31:8]));
    check(data[7:0] === 8'(expected_revision), $sformatf("ID bits 7:0 read %s: expected revision %h, read %h",
                                                         when, 8'(expected_revision), data[7:0]));
  endtask

  // check that the slave takes no transfer for some cycles
  task automatic check_no_take(input int cycles, input string when);
    bit taken;
    taken = 0;
    repeat (cycles) begin
      @(step);
      if (hs_ar || hs_aw || hs_w)
        taken = 1;
    end
    check(!taken, $sformatf("the slave takes no transfer %s", when));
  endtask

  // Run transfers that overlap the main sequence from processes of their
  // own, each started by its flag and clearing it when done.
  bit          overlap_write_go = 1'b0;
  bit          overlap_read_go = 1'b0;
  bit          waiting_read_go = 1'b0;
  logic [31:0] overlap_value;
  logic [1:0]  overlap_write_response;
  logic [31:0] overlap_data;
  logic [1:0]  overlap_read_response;
  longint      overlap_taken;

  always begin
    wait (overlap_write_go);
    write_id(overlap_value, 4'hF, overlap_write_response);
    overlap_write_go = 1'b0;
  end

  always begin
    wait (overlap_read_go);
    read_id(overlap_data, overlap_read_response, overlap_taken);
    overlap_read_go = 1'b0;
  end

  always begin
    wait (waiting_read_go);
    check_read("raised inside a core reset");
    waiting_read_go = 1'b0;
  end

  initial begin
    if ($value$plusargs("revision=%d", expected_revision))
      $display("revision: expected revision %0d from +revision", expected_revision);
    else
      $display("revision: expected revision %0d", expected_revision);
    expected_id = {BLOCK_NAME, 8'(expected_revision)};
    $display("revision: expected ID %h, clk period %0.5f ns", expected_id, period_ns);

    // both resets from power-up, a read raised as they end
    $display("revision: both resets from the start");
    wait_cycles(CORE_RESET_CYCLES + 8);
    wait_aclk();
    rst_n = 1'b1;
    arst_n = 1'b1;
    release_cycle = cycle;
    watch_outputs = 1;
    check_first_read("both resets", FIRST_TAKE);

    // repeated reads, some with the read data held back
    $display("revision: repeated reads");
    for (int index = 0; index < 8; index++)
      check_read($sformatf("back to back, read %0d", index));
    check_read("with rready low for 3 cycles", 3);
    check_read("after the held read");

    // writes to the read-only word, then reads
    $display("revision: writes to ID");
    check_write("with address and data together", ~expected_id, 4'hF);
    check_read("after a write of the complement");
    check_write("with the data 2 cycles after the address", 32'h0000_0000, 4'hF, 2);
    check_read("after a write of zero");
    check_write("with strobe 0001 only", 32'hFFFF_FFFF, 4'b0001);
    check_read("after a byte write of ones");
    check_write("of its own value", expected_id, 4'hF);
    check_read("after a write of its own value");

    // reads in flight with a write
    $display("revision: reads during writes");
    check_write_with_read(32'hFFFF_FFFF, 0);
    check_write_with_read(32'h0000_00FF, 1);
    check_write_with_read(32'h5A5A_5A5A, -1);
    check_read("after the overlapping writes");

    // core reset alone, read raised at its end
    $display("revision: core reset alone");
    wait_aclk();
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    wait_aclk();
    rst_n = 1'b1;
    release_cycle = cycle;
    check_first_read("a core reset", FIRST_TAKE);
    check_read("after a core reset, read 2");

    // core reset alone with a read waiting through it
    $display("revision: core reset with a read waiting through it");
    wait_aclk();
    rst_n = 1'b0;
    wait_cycles(WAIT_START);
    waiting_read_go = 1'b1;
    check_no_take(CORE_RESET_CYCLES - WAIT_START, "while rst_n is low with a read waiting");
    wait_aclk();
    rst_n = 1'b1;
    check_no_take(FIRST_TAKE - 1, "in the cycles after a core reset before it may");
    wait (!waiting_read_go);
    check_write("after a core reset", 32'h0000_0002, 4'hF);
    check_read("after a core reset and a write");

    // AXI4-Lite reset alone
    $display("revision: AXI4-Lite reset alone");
    wait_aclk();
    arst_n = 1'b0;
    wait_cycles(2 * AXI_RESET_CYCLES);
    wait_aclk();
    arst_n = 1'b1;
    release_cycle = cycle;
    check_first_read("an AXI4-Lite reset", AXI_FIRST_TAKE);
    check_write("after an AXI4-Lite reset", 32'hFFFF_FF00, 4'hF);
    check_read("after an AXI4-Lite reset and a write");

    // both resets together once more
    $display("revision: both resets together");
    wait_aclk();
    rst_n = 1'b0;
    arst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    wait_aclk();
    rst_n = 1'b1;
    arst_n = 1'b1;
    release_cycle = cycle;
    check_first_read("both resets", FIRST_TAKE);
    check_read("after both resets, read 2");

    $display("revision: %0d checks, %0d failed, %0d cycles", checks, failures, cycle);
    if (failures != 0) begin
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "revision bench: %0d checks failed", failures);
    end
    $display("%0d passed, 0 failed", checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
