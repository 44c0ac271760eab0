// Loss flag with LOST saturated
`timescale 1ns / 1ps
module tb_loss_flag;
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;

  localparam int RATE = 8;
  localparam logic [31:0] STEP = 32'h012C_0000;
  localparam int INSTANT_CYCLES = 300;
  localparam logic [31:0] LOST_FULL = 32'hFFFF_FFFF;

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
  int          admitted;
  bit          running;

  task automatic fail(string what);
    errors++;
    $display("FAIL  cycle %0d: %s", cycle, what);
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("read %h gave response %b", addr, resp));
  endtask

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, 0, resp);
    check(resp == RESP_OKAY, $sformatf("write %h gave response %b", addr, resp));
  endtask

  task automatic expect_lost(logic [31:0] want, string when);
    logic [31:0] data;
    read_register(ADDR_LOST, data);
    $display("  LOST reads %h", data);
    check(data == want, $sformatf("LOST %s reads %h, expected %h", when, data, want));
  endtask

  task automatic expect_flag(bit want, string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    $display("  STATUS reads %h", data);
    check(data[31:4] == 0, $sformatf("STATUS bits 31:4 read %h", data[31:4]));
    check(data[3] == want, $sformatf("STATUS bit 3 %s reads %b, expected %b", when, data[3], want));
  endtask

  // converter frames: every lane marks coil 0 in the same cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 16 * LANES; lane++) begin
      adc_frame[lane] <= (cycle + 1) % 4 == 1;
      adc_data[16*lane +: 16] <= 16'($urandom);
    end
  end

  // count admissions once the core reset has ended
  always @(posedge clk) begin
    if (running && dut.admit_valid)
      admitted <= admitted + 1;
  end

  task automatic raise_gate(logic [6:0] tag);
    @(posedge clk);
    #0.1;
    seq_gate = 1;
    seq_tag = tag;
    @(posedge clk);
    #0.1;
    seq_tag = 0;
  endtask

  // Lower the gate and wait two instants, so that the instant after the last
  // one seen is either refused by the gate check or counted by now.
  task automatic lower_gate();
    @(posedge clk);
    #0.1;
    seq_gate = 0;
    repeat (2 * INSTANT_CYCLES) @(posedge clk);
    #0.1;
  endtask

  // poll a counter at the port until it reaches a value
  task automatic wait_register(logic [15:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      read_register(addr, data);
    end while (data != want && cycle < start + 40 * INSTANT_CYCLES);
    check(data == want, $sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
  endtask

  initial begin
    logic [31:0] issued;

    errors = 0;
    checks = 0;
    cycle = 0;
    admitted = 0;
    running = 0;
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

    // Hold the output stream, so that no block is freed and the buffers fill.
    out_ready = 0;

    repeat (40) @(posedge clk);
    #0.1;
    rst_n = 1;
    arst_n = 1;
    running = 1;
    while (!axi_awready)
      next_aclk();

    $display("check: readout settings, the output stream held");
    write_ok(ADDR_RATE, RATE);
    write_ok(ADDR_STEP, STEP);
    expect_flag(0, "after reset");

    // Load LOST one below saturation, because counting up to it would take
    // about 1.3e12 cycles. The port read shows that the load took.
    $display("check: LOST loaded with fffffffe");
    @(posedge clk);
    #0.1;
    force dut.u_seq_timing.lost_count = LOST_FULL - 1;
    @(posedge clk);
    #0.1;
    release dut.u_seq_timing.lost_count;
    expect_lost(LOST_FULL - 1, "after the load");
    expect_flag(0, "before any loss");

    $display("check: a loss that saturates LOST sets the flag");
    raise_gate(7'h51);
    wait_register(ADDR_LOST, LOST_FULL, "the buffers never filled");
    lower_gate();
    read_register(ADDR_ISSUED, issued);
    $display("  %0d instants issued, %0d admitted", issued, admitted);
    check(admitted == NUM_BLOCKS, $sformatf("%0d instants admitted, expected %0d", admitted, NUM_BLOCKS));
    check(issued == admitted + 1, $sformatf("%0d instants lost in the first readout, expected 1", issued - admitted));
    expect_lost(LOST_FULL, "after the first loss");
    expect_flag(1, "after a loss that saturated LOST");
    expect_flag(0, "on the read after a STATUS read");

    $display("check: a loss with LOST saturated sets the flag");
    raise_gate(7'h52);
    wait_register(ADDR_ISSUED, issued + 1, "no instant issued in the second readout");
    lower_gate();
    read_register(ADDR_ISSUED, issued);
    $display("  %0d instants issued, %0d admitted", issued, admitted);
    check(admitted == NUM_BLOCKS, "an instant was admitted in the second readout");
    check(issued == admitted + 2, $sformatf("%0d instants lost in the second readout, expected 1",
                                            issued - admitted - 1));
    expect_lost(LOST_FULL, "after a loss with LOST saturated");
    expect_flag(1, "after a loss with LOST saturated");
    expect_flag(0, "on the read after a STATUS read");
    expect_lost(LOST_FULL, "at the end");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("loss flag: FAIL");
    else
      $display("loss flag: PASS");
    $finish;
  end

  // bound the run
  initial begin
    #400000;
    $error("loss flag: FAIL, time-out");
    $finish;
  end

endmodule
