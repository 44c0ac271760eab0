// Four-state reset of drx_top
module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // minimum lengths of the resets, in cycles of their own clocks
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;

  localparam int HALF_PERIOD_PS = 333;
  localparam int WATCH_CYCLES = 256;
  localparam int CONTROLS = 9;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arst_n = 1'b0;
  logic [256*drx_tile_pkg::LANES-1:0] adc_data = '0;
  logic [16*drx_tile_pkg::LANES-1:0]  adc_frame = '0;
  logic         seq_strobe = 1'b0;
  logic         seq_gate = 1'b0;
  logic [6:0]   seq_tag = '0;
  logic         aclk_out;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [535:0] scan_in = '0;
  logic [535:0] scan_out;

  drx_top dut (.*);

  always #HALF_PERIOD_PS clk = ~clk;

  // control outputs by name
  string names [CONTROLS] = '{"aclk_out", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
                              "axi_arready", "axi_rvalid", "axi_rresp", "out_valid"};
  logic [1:0] values [CONTROLS];
  always_comb begin
    values[0] = {1'b0, aclk_out};
    values[1] = {1'b0, axi_awready};
    values[2] = {1'b0, axi_wready};
    values[3] = {1'b0, axi_bvalid};
    values[4] = axi_bresp;
    values[5] = {1'b0, axi_arready};
    values[6] = {1'b0, axi_rvalid};
    values[7] = axi_rresp;
    values[8] = {1'b0, out_valid};
  end

  // count aclk_out edges while the core is in reset
  int aclk_rises = 0;
  int aclk_unknown = 0;
  always @(posedge clk) begin
    #(HALF_PERIOD_PS / 2);
    if (!rst_n && $isunknown(aclk_out))
      aclk_unknown++;
  end
  always @(posedge aclk_out) begin
    if (!rst_n)
      aclk_rises++;
  end

  int passed = 0;
  int failed = 0;
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    $display("reset_x: both resets asserted for %0d clk and %0d aclk cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    adc_data = {(8*drx_tile_pkg::LANES){32'h1357_9bdf}};

    // release arst_n after its minimum length of aclk edges
    fork
      begin
        repeat (AXI_RESET_CYCLES) @(posedge aclk_out);
        @(negedge clk);
        arst_n = 1'b1;
        $display("reset_x: arst_n released at %0t ps", $time);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset_x: rst_n released at %0t ps", $time);
      end
    join

    // watch the controls after both resets
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(values[index])) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end

    // report each control
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS  %s known in all %0d cycles after reset", names[index], WATCH_CYCLES);
        passed++;
      end else begin
        $display("FAIL  %s unknown in %0d of %0d cycles after reset, first in cycle %0d", names[index],
                 unknown_cycles[index], WATCH_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    if (aclk_rises >= CORE_RESET_CYCLES / 2 - 1 && aclk_unknown == 0) begin
      $display("PASS  aclk_out rose %0d times during the core reset, never unknown", aclk_rises);
      passed++;
    end else begin
      $display("FAIL  aclk_out rose %0d times during the core reset, unknown in %0d cycles", aclk_rises,
               aclk_unknown);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

  // end a run that hangs
  initial begin
    #(2 * HALF_PERIOD_PS * (CORE_RESET_CYCLES + WATCH_CYCLES + 100));
    $display("0 passed, 1 failed");
    $fatal(1, "reset_x timed out");
  end

endmodule
