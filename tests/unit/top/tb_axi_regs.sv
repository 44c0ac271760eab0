// AXI4-Lite slave and register testbench
`timescale 1ns / 1ps
module tb_axi_regs;
  import drx_top_pkg::*;
  import drx_tile_pkg::LANES;

  localparam int TILE_COILS = 4 * LANES;
  localparam int NUM_COILS = TILE_COILS * NUM_TILES;

  logic        clk = 1'b0;
  logic        rst_n_raw;
  logic        arst_n_raw;
  logic        aclk;
  logic        aclk_out;
  logic        aclk_phase;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [5:0]  ready_delay;
  logic        core_ready;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        write_request;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic        read_request;
  logic [15:0] read_addr;
  logic        write_busy;
  logic        write_done;
  logic        write_error;
  logic        read_busy;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_result;

  logic        strobe_next;
  logic        strobe_decode;
  logic        readout_open;
  logic        swap_pending;
  logic        swap_forced;
  logic        swap_seen;
  logic [31:0] lost_count;
  logic [31:0] issued_count;
  logic [6:0]  rate;
  logic [31:0] step;
  logic        swap_request;
  logic        active_bank;
  logic        coef_write;
  logic [7:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic        bank_swap;
  logic        swap_with_write;
  logic        coef_valid;
  logic [2:0]  coef_addr;
  logic [63:0] coef_data;

  logic [NUM_TILES-1:0]        cfg_valid;
  logic [4:0]                  cfg_addr;
  logic [31:0]                 cfg_data;
  logic [NUM_TILES-1:0][31:0]  cfg_rdata;
  logic [NUM_TILES-1:0]        tile_cfg_valid;
  logic [NUM_TILES-1:0][4:0]   tile_cfg_addr;
  logic [NUM_TILES-1:0][31:0]  tile_cfg_data;

  always #1 clk = ~clk;

  drx_clock_div u_clock_div (
    .clk        (clk),
    .test_mode  (1'b0),
    .aclk       (aclk),
    .aclk_out   (aclk_out),
    .aclk_phase (aclk_phase)
  );

  drx_reset_sync u_core_sync (.clk(clk), .rst_n(rst_n_raw), .rst_n_sync(core_rst_n));
  drx_reset_sync u_axi_sync (.clk(aclk), .rst_n(arst_n_raw), .rst_n_sync(axi_rst_n));

  // as in the top: ready once the tiles have let go
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready_delay <= '0;
    else
      ready_delay <= {ready_delay[4:0], 1'b1};
  end
  assign core_ready = core_rst_n & ready_delay[5];

  drx_axi_slave u_slave (
    .aclk        (aclk),
    .rst_n       (axi_rst_n),
    .read_result (read_result),
    .*
  );

  drx_regs u_regs (
    .clk           (clk),
    .rst_n         ({2{core_rst_n}}),
    .strobe_decode (strobe_decode),
    .*
  );

  assign bank_swap = swap_with_write & coef_write;

  // the sequence timing keeps a swap request a cycle after the write
  always_ff @(posedge clk) begin
    if (!core_rst_n || bank_swap)
      swap_seen <= 1'b0;
    else if (swap_request)
      swap_seen <= 1'b1;
  end
  assign swap_pending = swap_forced | swap_seen;

  drx_coef_store u_coef (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .burst_valid (1'b0),
    .burst_addr  (8'd0),
    .*
  );

  drx_broadcast u_broadcast (
    .clk                 (clk),
    .strobe              (1'b0),
    .gate_apply          (1'b0),
    .cic_rate_shift      (5'd0),
    .cic_rate_tick       (1'b0),
    .rsm_valid           (1'b0),
    .rsm_frac            (16'd0),
    .coef_valid          (1'b0),
    .coef_addr           (3'd0),
    .coef_data           (64'd0),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_valid           (cfg_valid),
    .tile_strobe         (),
    .tile_gate_apply     (),
    .tile_cic_rate_shift (),
    .tile_cic_rate_tick  (),
    .tile_rsm_valid      (),
    .tile_rsm_frac       (),
    .tile_coef_valid     (),
    .tile_coef_addr      (),
    .tile_coef_data      (),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data),
    .tile_cfg_valid      (tile_cfg_valid)
  );

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    tile_cfg_model #(.TILE(tile)) u_model (
      .clk       (clk),
      .cfg_valid (tile_cfg_valid[tile]),
      .cfg_addr  (tile_cfg_addr[tile]),
      .cfg_data  (tile_cfg_data[tile]),
      .cfg_rdata (cfg_rdata[tile])
    );
  end

  int          errors;
  int          checks;
  int          clk_cycle;
  int          swaps_seen;
  int          strobe_cycles [$];
  int          commit_cycles [$];
  bit          strobe_run;
  bit          strobe_force;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (swap_request)
      swaps_seen <= swaps_seen + 1;
    if (strobe_decode)
      strobe_cycles.push_back(clk_cycle + 1);
    if (|cfg_valid)
      commit_cycles.push_back(clk_cycle + 1);
  end

  // strobes from the sequence timing, one cycle of warning ahead of the decode
  initial begin
    strobe_next = 0;
    strobe_decode = 0;
    forever begin
      @(posedge clk);
      #0.1;
      strobe_decode = strobe_next;
      strobe_next = strobe_force || (strobe_run && $urandom_range(0, 40) == 0);
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("  ERROR at %0t: %s", $time, what);
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  `include "axi_master.svh"

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, $urandom_range(0, 2), $urandom_range(0, 3), resp);
    check(resp == RESP_OKAY, $sformatf("write %h gave %b", addr, resp));
  endtask

  task automatic write_refused(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, $urandom_range(0, 2), $urandom_range(0, 3), resp);
    check(resp == RESP_SLVERR, $sformatf("write %h strobe %h gave %b, expected SLVERR", addr, strb, resp));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] want);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == RESP_OKAY && data == want,
          $sformatf("read %h gave %h %b, expected %h", addr, data, resp, want));
  endtask

  task automatic read_refused(logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == RESP_SLVERR && data == 0, $sformatf("read %h gave %h %b, expected SLVERR", addr, data, resp));
  endtask

  function automatic logic [63:0] bank_word(int bank, int word);
    if (bank == 0)
      return u_coef.g_bank[0].u_sram.u_macro.mem[word];
    else
      return u_coef.g_bank[1].u_sram.u_macro.mem[word];
  endfunction

  function automatic int coil_tile(int coil);
    return coil / TILE_COILS;
  endfunction

  // the tile's configuration address of word k of a coil
  function automatic int coil_word(int coil, int k);
    return ((coil / 4) % LANES) * 16 + (coil % 4) * 4 + k;
  endfunction

  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1;
    rst_n_raw = 0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n_raw = 1;
  endtask

  task automatic wait_ready();
    while (!axi_awready || !axi_arready)
      next_aclk();
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_b;
    int          latency;
    int          start;

    errors = 0;
    checks = 0;
    clk_cycle = 0;
    swaps_seen = 0;
    strobe_run = 0;
    strobe_force = 0;
    swap_with_write = 0;
    readout_open = 0;
    swap_forced = 0;
    lost_count = 32'h1234;
    issued_count = 32'h5678;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
    rst_n_raw = 0;
    arst_n_raw = 0;
    repeat (40) @(posedge clk);
    #0.1;
    rst_n_raw = 1;
    arst_n_raw = 1;

    $display("check: nothing is accepted until the core is ready");
    start = clk_cycle;
    while (!axi_awready) begin
      check(!axi_arready && !axi_wready, "ready while the core starts");
      next_aclk();
    end
    $display("  slave ready %0d clk cycles after the resets", clk_cycle - start);

    $display("check: register map and reset values");
    read_expect(ADDR_ID, BLOCK_ID);
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_LOST, 32'h1234);
    read_expect(ADDR_ISSUED, 32'h5678);
    read_expect(ADDR_RATE, 64);
    read_expect(ADDR_STEP, STEP_RESET);
    read_expect(ADDR_BANK, 0);
    readout_open = 1;
    swap_forced = 1;
    read_expect(ADDR_STATUS, 32'h5);
    read_expect(ADDR_BANK, 32'h1);
    readout_open = 0;
    swap_forced = 0;

    $display("check: RATE clamp and STEP");
    write_ok(ADDR_RATE, 3);
    read_expect(ADDR_RATE, 8);
    write_ok(ADDR_RATE, 100);
    read_expect(ADDR_RATE, 64);
    write_ok(ADDR_RATE, 32'h108);
    read_expect(ADDR_RATE, 64);
    write_ok(ADDR_RATE, 11);
    read_expect(ADDR_RATE, 11);
    check(rate == 11, "rate output");
    write_ok(ADDR_STEP, 32'h0123_4567);
    read_expect(ADDR_STEP, 32'h0123_4567);
    check(step == 32'h0123_4567, "step output");

    $display("check: BANK requests a swap only with bit 0 set");
    write_ok(ADDR_BANK, 0);
    check(swaps_seen == 0, "swap request from a zero write");
    fork
      axi_write(ADDR_BANK, 1, 4'hF, 0, 0, resp_b);
      axi_read(ADDR_BANK, data, resp);
    join
    check(swaps_seen == 1, "no swap request");
    check(data == 1, $sformatf("BANK read beside its write gave %h", data));

    $display("check: refused accesses");
    write_refused(ADDR_ID, 1, 4'hF);
    write_refused(ADDR_STATUS, 1, 4'hF);
    write_refused(ADDR_LOST, 1, 4'hF);
    write_refused(ADDR_ISSUED, 1, 4'hF);
    write_refused(16'h001C, 1, 4'hF);
    write_refused(16'h0012, 1, 4'hF);
    write_refused(ADDR_RATE, 20, 4'h7);
    write_refused(ADDR_RATE, 20, 4'h0);
    write_refused(ADDR_STEP, 20, 4'hE);
    read_expect(ADDR_RATE, 11);
    read_expect(ADDR_STEP, 32'h0123_4567);
    write_refused(16'h4008, 1, 4'hF);
    write_refused(16'h400C, 1, 4'hF);
    write_refused(16'(16'h4000 + 16 * NUM_COILS), 1, 4'hF);
    write_refused(16'h2000, 1, 4'hF);
    write_refused(16'hFFFC, 1, 4'hF);
    write_refused(16'h1001, 1, 4'hF);
    read_refused(16'h001C);
    read_refused(16'h1000);
    read_refused(16'h1004);
    read_refused(16'h17FC);
    read_refused(16'(16'h4000 + 16 * NUM_COILS));
    read_refused(16'h4002);
    read_refused(16'h8000);

    $display("check: coefficient words go to the standby bank");
    write_ok(16'h1000 + 8 * 5, 32'h1111_0000);
    write_ok(16'h1004 + 8 * 5, 32'h3333_2222);
    check(bank_word(1, 5) == 64'h3333_2222_1111_0000, $sformatf("standby word 5 %h", bank_word(1, 5)));
    write_ok(16'h1004 + 8 * 6, 32'h5555_4444);
    check(bank_word(1, 6) == 64'h5555_4444_1111_0000, "COEF_HI alone keeps the holding register");
    write_ok(16'h1000 + 8 * 255, 32'h7777_6666);
    write_ok(16'h1004 + 8 * 255, 32'h9999_8888);
    check(bank_word(1, 255) == 64'h9999_8888_7777_6666, "word 255");

    $display("check: a write in the cycle of a swap goes to the new standby bank");
    swap_with_write = 1;
    write_ok(16'h1000 + 8 * 7, 32'hAAAA_0007);
    check(active_bank == 0, "swap without a write");
    write_ok(16'h1004 + 8 * 7, 32'hBBBB_0007);
    swap_with_write = 0;
    check(active_bank == 1, "no swap");
    check(bank_word(0, 7) == 64'hBBBB_0007_AAAA_0007, $sformatf("bank 0 word 7 %h", bank_word(0, 7)));
    write_ok(16'h1004 + 8 * 8, 32'hCCCC_0008);
    check(bank_word(0, 8) == 64'hCCCC_0008_AAAA_0007, "bank 0 word 8 after the swap");
    read_expect(ADDR_BANK, 32'h2);

    $display("check: NCO window");
    for (int coil = 0; coil < NUM_COILS; coil += 9) begin
      write_ok(16'h4000 + 16 * coil, 32'hF000_0000 | coil);
      write_ok(16'h4004 + 16 * coil, 32'hE000_0000 | coil);
    end
    for (int coil = 0; coil < NUM_COILS; coil += 9) begin
      read_expect(16'h4000 + 16 * coil, 32'hF000_0000 | coil);
      read_expect(16'h4004 + 16 * coil, 32'hE000_0000 | coil);
      read_expect(16'h4008 + 16 * coil, 32'hac000000 | (coil_tile(coil) * 32 + coil_word(coil, 2)));
      read_expect(16'h400C + 16 * coil, 32'hac000000 | (coil_tile(coil) * 32 + coil_word(coil, 3)));
    end
    begin
      int last;
      last = ((NUM_COILS - 1) % 9 == 0) ? NUM_COILS - 2 : NUM_COILS - 1;
      read_expect(16'(16'h4000 + 16 * last), 32'hdead0000 | (15 * 32 + coil_word(last, 0)));
      read_expect(16'(16'h4004 + 16 * last), 32'hdead0000 | (15 * 32 + coil_word(last, 1)));
    end

    $display("check: a read and a write that arrive together serve the write first");
    fork
      axi_write(16'h4000 + 16 * 37, 32'h7777_7777, 4'hF, 0, 0, resp_b);
      axi_read(16'h4000 + 16 * 37, data, resp);
    join
    check(resp == RESP_OKAY && resp_b == RESP_OKAY && data == 32'h7777_7777,
          $sformatf("read beside a write gave %h", data));
    fork
      axi_write(ADDR_RATE, 40, 4'hF, 0, 0, resp_b);
      axi_read(ADDR_RATE, data, resp);
    join
    check(data == 40, $sformatf("RATE read beside its write gave %0d", data));

    $display("check: shadow writes wait twelve cycles after a strobe decode");
    strobe_run = 1;
    for (int i = 0; i < 200; i++)
      write_ok(16'h4000 + 16 * (i % NUM_COILS), i);
    strobe_run = 0;
    begin
      int held;
      held = 0;
      foreach (commit_cycles[i]) begin
        foreach (strobe_cycles[j]) begin
          if (commit_cycles[i] >= strobe_cycles[j] && commit_cycles[i] < strobe_cycles[j] + SHADOW_HOLD)
            fail($sformatf("commit in cycle %0d, %0d cycles after the strobe decode",
                           commit_cycles[i], commit_cycles[i] - strobe_cycles[j]));
          if (commit_cycles[i] == strobe_cycles[j] + SHADOW_HOLD)
            held++;
        end
      end
      checks++;
      $display("  %0d strobes, %0d commits, %0d released at the end of a hold", strobe_cycles.size(),
               commit_cycles.size(), held);
      if (held == 0)
        fail("no write was held");
    end
    for (int i = 200 - NUM_COILS; i < 200; i++)
      read_expect(16'h4000 + 16 * (i % NUM_COILS), i);

    $display("check: write latency");
    start = clk_cycle;
    write_ok(ADDR_STEP, 32'h0025_8000);
    $display("  a register write takes %0d clk cycles at the port", clk_cycle - start);
    start = clk_cycle;
    read_expect(16'h4000, (199 / NUM_COILS) * NUM_COILS);
    $display("  an NCO read takes %0d clk cycles at the port", clk_cycle - start);

    $display("check: a core reset answers transfers in flight with SLVERR");
    strobe_force = 1;
    fork
      axi_write(16'h4000, 32'h0BAD_0BAD, 4'hF, 0, 0, resp_b);
      axi_read(16'h4010, data, resp);
      begin
        #40;
        core_reset(32);
      end
    join
    strobe_force = 0;
    check(resp_b == RESP_SLVERR, $sformatf("write across a core reset gave %b", resp_b));
    check(resp == RESP_SLVERR && data == 0, $sformatf("read across a core reset gave %b", resp));
    wait_ready();
    fork
      axi_write(ADDR_STEP, 5, 4'hF, 1, 3, resp_b);
      begin
        #6;
        core_reset(32);
      end
    join
    check(resp_b == RESP_SLVERR, $sformatf("write into a core reset gave %b", resp_b));
    wait_ready();
    fork
      core_reset(32);
      begin
        repeat (4) next_aclk();
        repeat (14) begin
          check(!axi_awready && !axi_wready && !axi_arready, "accepting while the core is in reset");
          next_aclk();
        end
      end
    join
    wait_ready();
    read_expect(ADDR_RATE, 64);
    read_expect(ADDR_STEP, STEP_RESET);

    $display("check: an address taken before a core reset completes with SLVERR");
    axi_awvalid = 1;
    axi_awaddr = ADDR_RATE;
    while (!axi_awready)
      next_aclk();
    next_aclk();
    axi_awvalid = 0;
    fork
      core_reset(32);
      begin
        repeat (8) next_aclk();
        axi_wvalid = 1;
        axi_wdata = 32'd9;
        axi_wstrb = 4'hF;
        while (!axi_wready)
          next_aclk();
        next_aclk();
        axi_wvalid = 0;
        axi_bready = 1;
        while (!axi_bvalid)
          next_aclk();
        resp_b = axi_bresp;
        next_aclk();
        axi_bready = 0;
      end
    join
    check(resp_b == RESP_SLVERR, $sformatf("held address across a core reset gave %b", resp_b));

    $display("check: first access after a core reset ends");
    core_reset(32);
    wait_ready();
    write_ok(ADDR_RATE, 12);
    read_expect(ADDR_RATE, 12);

    $display("check: a slave reset drops the transfer, the core completes it");
    strobe_force = 1;
    axi_awvalid = 1;
    axi_awaddr = 16'h4000 + 16 * 50;
    axi_wvalid = 1;
    axi_wdata = 32'h5050_5050;
    axi_wstrb = 4'hF;
    while (!axi_awready)
      next_aclk();
    next_aclk();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 1;
    axi_araddr = ADDR_ID;
    while (!axi_arready)
      next_aclk();
    next_aclk();
    axi_arvalid = 0;
    repeat (6) next_aclk();
    arst_n_raw = 0;
    repeat (8) next_aclk();
    arst_n_raw = 1;
    check(!axi_bvalid, "response after a slave reset");
    fork
      begin
        repeat (30) next_aclk();
        check(!axi_awready, "a new write taken while the dropped one is in the core");
        strobe_force = 0;
      end
      begin
        repeat (2) next_aclk();
        read_expect(ADDR_STEP, STEP_RESET);
      end
      begin
        repeat (2) next_aclk();
        write_ok(16'h4000 + 16 * 51, 32'h5151_5151);
        read_expect(ADDR_RATE, 12);
        read_expect(16'h4000 + 16 * 50, 32'h5050_5050);
        read_expect(16'h4000 + 16 * 51, 32'h5151_5151);
        write_ok(ADDR_RATE, 13);
        read_expect(ADDR_RATE, 13);
      end
    join

    $display("check: a read after a slave reset never takes the reply of an earlier read");
    for (int release_at = 0; release_at < 24; release_at++) begin
      strobe_force = 1;
      axi_awvalid = 1;
      axi_awaddr = 16'h4000 + 16 * 52;
      axi_wvalid = 1;
      axi_wdata = 32'h5252_0000 + release_at;
      axi_wstrb = 4'hF;
      while (!axi_awready)
        next_aclk();
      next_aclk();
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 1;
      axi_araddr = ADDR_ID;
      while (!axi_arready)
        next_aclk();
      next_aclk();
      axi_arvalid = 0;
      fork
        begin
          arst_n_raw = 0;
          repeat (8) next_aclk();
          arst_n_raw = 1;
          repeat (2) next_aclk();
          read_expect(ADDR_STEP, STEP_RESET);
        end
        begin
          repeat (release_at + 8) @(posedge clk);
          #0.1;
          strobe_force = 0;
        end
      join
      read_expect(16'h4000 + 16 * 52, 32'h5252_0000 + release_at);
    end

    $display("check: both resets together, then the first access");
    fork
      core_reset(32);
      begin
        @(posedge aclk);
        #0.1;
        arst_n_raw = 0;
        repeat (8) @(posedge aclk);
        #0.1;
        arst_n_raw = 1;
      end
    join
    wait_ready();
    read_expect(ADDR_RATE, 64);

    $display("check: backpressure on B and R");
    for (int i = 0; i < 20; i++) begin
      logic [31:0] value;
      value = $urandom;
      fork
        write_ok(ADDR_STEP, value);
        begin
          axi_read(ADDR_ID, data, resp);
          check(data == BLOCK_ID && resp == RESP_OKAY, "ID during writes");
        end
      join
      read_expect(ADDR_STEP, value);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("axi regs: FAIL");
    else
      $display("axi regs: PASS");
    $finish;
  end

  // bound the run
  initial begin
    #2000000;
    $error("axi regs: FAIL, time-out");
    $finish;
  end

endmodule
