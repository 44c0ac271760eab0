diff -ru a/rtl/top/drx_axi_slave.sv b/rtl/top/drx_axi_slave.sv
--- a/rtl/top/drx_axi_slave.sv
+++ b/rtl/top/drx_axi_slave.sv
@@ -25,6 +25,7 @@
 
   // core side, registers of the clk domain
   input  logic        core_ready,
+  input  logic        core_rst_n,
   input  logic        write_busy,
   input  logic        write_done,
   input  logic        write_error,
@@ -62,15 +63,33 @@
   logic [1:0]  bresp_next;
   logic        address_held_next;
   logic        data_held_next;
+  logic        held_over_reset;
+  logic        held_over_reset_next;
+  logic        awready_open;
+  logic        wready_open;
 
   state_t      read_state;
   state_t      read_state_next;
+  logic        arready_open;
+  logic        core_open;
   logic        read_taken;
   logic        read_request_next;
   logic        rvalid_next;
   logic [1:0]  rresp_next;
   logic [31:0] rdata_next;
 
+  // Close the readies at the first aclk edge after the synchronized core
+  // reset falls, ahead of the reset of the register block behind them. The
+  // ready of a write's second half stays open, so that a write of which one
+  // half is held is taken whole and refused.
+  always_ff @(posedge aclk) begin
+    core_open <= core_rst_n;
+  end
+
+  assign axi_awready = awready_open & (core_open | data_held);
+  assign axi_wready = wready_open & (core_open | address_held);
+  assign axi_arready = arready_open & core_open;
+
   // write handshakes
   assign address_taken = axi_awvalid & axi_awready;
   assign data_taken = axi_wvalid & axi_wready;
@@ -82,6 +101,10 @@
   // request of an earlier slave reset in hand.
   assign write_new = core_ready & ~write_busy;
 
+  // A write with one half held while the core is not ready (in reset or
+  // leaving it) is refused whenever its other half comes.
+  assign held_over_reset_next = (address_held_next | data_held_next) & (held_over_reset | ~core_ready);
+
   // next write state
   always_comb begin
     write_state_next = write_state;
@@ -94,7 +117,7 @@
     case (write_state)
       IDLE: begin
         if (address_have && data_have) begin
-          if (!core_ready || strobe_have != 4'hF) begin
+          if (!core_ready || held_over_reset || strobe_have != 4'hF) begin
             write_state_next = RESPOND;
             bvalid_next = 1'b1;
             bresp_next = RESP_SLVERR;
@@ -134,8 +157,9 @@
       write_state <= IDLE;
       address_held <= 1'b0;
       data_held <= 1'b0;
-      axi_awready <= 1'b0;
-      axi_wready <= 1'b0;
+      held_over_reset <= 1'b0;
+      awready_open <= 1'b0;
+      wready_open <= 1'b0;
       axi_bvalid <= 1'b0;
       axi_bresp <= RESP_OKAY;
       write_request <= 1'b0;
@@ -143,8 +167,9 @@
       write_state <= write_state_next;
       address_held <= address_held_next;
       data_held <= data_held_next;
-      axi_awready <= write_state_next == IDLE && !address_held_next && (data_held_next || write_new);
-      axi_wready <= write_state_next == IDLE && !data_held_next && (address_held_next || write_new);
+      held_over_reset <= held_over_reset_next;
+      awready_open <= write_state_next == IDLE && !address_held_next && (data_held_next || write_new);
+      wready_open <= write_state_next == IDLE && !data_held_next && (address_held_next || write_new);
       axi_bvalid <= bvalid_next;
       axi_bresp <= bresp_next;
       write_request <= write_request_next;
@@ -213,13 +238,13 @@
   always_ff @(posedge aclk) begin
     if (!rst_n) begin
       read_state <= IDLE;
-      axi_arready <= 1'b0;
+      arready_open <= 1'b0;
       axi_rvalid <= 1'b0;
       axi_rresp <= RESP_OKAY;
       read_request <= 1'b0;
     end else begin
       read_state <= read_state_next;
-      axi_arready <= read_state_next == IDLE && core_ready && !read_busy;
+      arready_open <= read_state_next == IDLE && core_ready && !read_busy;
       axi_rvalid <= rvalid_next;
       axi_rresp <= rresp_next;
       read_request <= read_request_next;
diff -ru a/rtl/top/drx_coef_store.sv b/rtl/top/drx_coef_store.sv
--- a/rtl/top/drx_coef_store.sv
+++ b/rtl/top/drx_coef_store.sv
@@ -13,7 +13,7 @@
   input  logic [7:0]  coef_write_addr,
   input  logic [63:0] coef_write_data,
 
-  // swap at a gate apply
+  // swap at the end of this cycle, the gate apply's
   input  logic        bank_swap,
   output logic        active_bank,
 
diff -ru a/rtl/top/drx_seq_timing.sv b/rtl/top/drx_seq_timing.sv
--- a/rtl/top/drx_seq_timing.sv
+++ b/rtl/top/drx_seq_timing.sv
@@ -198,11 +198,14 @@
   // apply a rising gate at the first frame start that reaches the decode
   assign apply_now = (gate_rise | apply_pending) & coil0_late;
 
+  // A pending bank swap is made at the apply's edge, so that the active bank
+  // changes at the edge at which the request clears and the readout opens.
+  assign bank_swap = apply_now & swap_pending;
+
   always_ff @(posedge clk) begin
     if (!rst_n[0]) begin
       apply_pending <= 1'b0;
       gate_apply <= 1'b0;
-      bank_swap <= 1'b0;
       swap_pending <= 1'b0;
       readout_open <= 1'b0;
       cic_rate_shift <= 5'd22;
@@ -210,7 +213,6 @@
     end else begin
       apply_pending <= (gate_rise | apply_pending) & ~coil0_late;
       gate_apply <= apply_now;
-      bank_swap <= apply_now & swap_pending;
       swap_pending <= (swap_pending & ~apply_now) | swap_request;
       if (apply_now)
         readout_open <= 1'b1;
diff -ru a/rtl/top/drx_top.sv b/rtl/top/drx_top.sv
--- a/rtl/top/drx_top.sv
+++ b/rtl/top/drx_top.sv
@@ -192,9 +192,9 @@
   end
 
   // The slave starts transfers only once the tiles' own reset trees have
-  // let go, and stops as soon as the core reset is asserted. The ready level
-  // is registered at the centre and again at the west end, so that the long
-  // wire to the slave carries no logic.
+  // let go. The ready level is registered at the centre and again at the
+  // west end, so that the long wire to the slave carries no logic. The
+  // slave closes its readies on the synchronized core reset itself.
   always_ff @(posedge clk) begin
     if (!core_rst_n)
       ready_delay <= '0;
@@ -226,6 +226,7 @@
     .axi_rdata     (axi_rdata),
     .axi_rresp     (axi_rresp),
     .core_ready    (core_ready),
+    .core_rst_n    (core_rst_n),
     .write_busy    (write_busy),
     .write_done    (write_done),
     .write_error   (write_error),
diff -ru a/tb/drx_tb.sv b/tb/drx_tb.sv
--- a/tb/drx_tb.sv
+++ b/tb/drx_tb.sv
@@ -21,6 +21,12 @@
   localparam int RING = 64;
   // a reset acts within its synchronizer's two cycles of aclk
   localparam int RESET_ACTS = 6;
+  // The slave closes at the first aclk edge after the core reset's
+  // synchronizer falls, so it must take no new transfer from the fourth
+  // edge after the first cycle of rst_n low at the port, where the register
+  // block takes the reset, until two edges after rst_n is high again.
+  localparam int CORE_RESET_CLOSES = 4;
+  localparam int CORE_RESET_OPENS = 2;
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
   // register addresses
@@ -178,6 +184,7 @@
   bit [31:0] write_data = 0;
   bit [3:0] write_strb = 0;
   longint write_handshake = -1;
+  longint write_first_handshake = -1;
   bit read_taken = 0;
   bit read_response_seen = 0;
   bit [15:0] read_addr = 0;
@@ -684,11 +691,22 @@
     if (!arst_n && cycle - axi_reset_cycle > RESET_ACTS &&
         (pre_awready || pre_wready || pre_arready || pre_bvalid || pre_rvalid))
       fail("the AXI4-Lite slave is active during its own reset");
-    in_core_reset = !rst_n && cycle - core_reset_cycle > RESET_ACTS;
-    if (in_core_reset && (hs_aw || hs_w || hs_ar))
-      fail("the AXI4-Lite slave accepts a transfer while the core is in reset");
+
+    // The other half of a write whose first half is held is still taken
+    // in a core reset and refused (interface specification, AXI4-Lite
+    // transfers), so only new transfers are kept out.
+    in_core_reset = cycle - core_reset_cycle >= CORE_RESET_CLOSES &&
+                    (!rst_n || (core_release_cycle > core_reset_cycle && cycle - core_release_cycle <= CORE_RESET_OPENS));
+    if (in_core_reset && ((hs_aw && !write_w_taken) || (hs_w && !write_aw_taken)))
+      fail($sformatf("the AXI4-Lite slave takes a new write %0d cycles after the core reset falls at the port, while the core is in reset",
+                     cycle - core_reset_cycle));
+    if (in_core_reset && hs_ar)
+      fail($sformatf("the AXI4-Lite slave takes a new read %0d cycles after the core reset falls at the port, while the core is in reset",
+                     cycle - core_reset_cycle));
 
     write_open = write_aw_taken || write_w_taken;
+    if ((hs_aw || hs_w) && !write_open)
+      write_first_handshake = cycle;
     if (hs_aw) begin
       if (write_aw_taken)
         fail("a write address is taken before the previous write's response handshake");
@@ -820,8 +838,12 @@
       expected = expected_response(write_addr, 1, write_strb);
       if (axi_bresp == OKAY && expected == SLVERR)
         fail($sformatf("write to %h with strobe %h answered OKAY, expected SLVERR", write_addr, write_strb));
-      if (axi_bresp != OKAY && (expected == OKAY) && !reset_meets(write_handshake))
+      if (axi_bresp != OKAY && (expected == OKAY) && !reset_meets(write_first_handshake))
         fail($sformatf("write to %h answered %b, expected OKAY", write_addr, axi_bresp));
+      if (axi_bresp == OKAY && core_reset_cycle + CORE_RESET_CLOSES > write_first_handshake &&
+          core_reset_cycle + CORE_RESET_CLOSES <= write_handshake)
+        fail($sformatf("write to %h with one half taken in cycle %0d, before the core reset of cycle %0d, and the other in cycle %0d is answered OKAY, expected SLVERR",
+                       write_addr, write_first_handshake, core_reset_cycle, write_handshake));
       if (axi_bresp == OKAY)
         apply_write(write_addr, write_data, write_handshake, cycle);
       last_bvalid_cycle = cycle;
@@ -1291,15 +1313,23 @@
     seq_strobe = 0;
   endtask
 
+  // pin cycle of coil 0 of the first frame of period 0, for a gate edge
+  // at the port in the given cycle
+  function automatic longint gate_frame(longint gate_cycle);
+    longint frame;
+    frame = gate_cycle - CHECK_OFFSET;
+    while (((frame - frame_start) & 3) != 0)
+      frame++;
+    return frame;
+  endfunction
+
   // port cycle at which instant `index` of readout `gate` needs the gate
   // high, for the specification's latencies
   function automatic longint check_cycle(int gate, int index);
     longint first_frame;
     longint tau;
     longint period;
-    first_frame = events.gate_cycle[gate] - CHECK_OFFSET;
-    while (((first_frame - frame_start) & 3) != 0)
-      first_frame++;
+    first_frame = gate_frame(events.gate_cycle[gate]);
     tau = (longint'(SETTLING) <<< 21) + longint'(index) * events.gate_step[gate];
     period = tau >>> 21;
     return first_frame + 4 * ((period + 2) * events.gate_rate[gate] - 1) + CHECK_OFFSET;
@@ -1972,6 +2002,95 @@
     end
   endtask
 
+  // Reads around a bank swap
+
+  // cycles after the gate frame's coil 0 at which reads took their value,
+  // and whether each showed the swap done
+  int swap_offsets [$];
+  bit swap_status [$];
+  bit swap_done [$];
+
+  // a read that takes its value `offset` cycles after a frame's coil 0 is
+  // on the pins has its handshake at an aclk edge
+  function automatic bit swap_offset_fits(int offset);
+    longint handshake;
+    handshake = gate_frame(cycle + 100) + offset - 4;
+    return aclk_at(handshake) == handshake;
+  endfunction
+
+  // A bank swap at a gate edge, with a read of BANK or STATUS that takes
+  // its value `offset` cycles after coil 0 of the gate frame is on the
+  // pins. The read must show the swap still pending with the old bank, or
+  // done with the new bank, and STATUS must show the readout open exactly
+  // when the swap is done.
+  task automatic read_at_swap(input bit [15:0] address, input int offset);
+    longint gate;
+    longint handshake;
+    bit old_bank;
+    bit status;
+    bit pending;
+    bit bank;
+    bit open;
+    bit [31:0] data;
+    bit [1:0] response;
+    bit dropped;
+    if (!swap_offset_fits(offset))
+      fail($sformatf("bench: no read takes its value %0d cycles after a frame start on these frames", offset));
+    write_reg(ADDR_BANK, 1);
+    old_bank = reg_active_bank;
+    status = address == ADDR_STATUS;
+    gate = cycle + 12;
+    handshake = gate_frame(gate) + offset - 4;
+    fork
+      read_at(address, handshake, data, response, dropped);
+      begin
+        while (cycle < gate - 2)
+          @(tick);
+        raise_gate(int'((gate - frame_start) & 3), 7'h3C);
+      end
+    join
+    if (dropped || response != OKAY)
+      fail($sformatf("a read of %h at a bank swap is answered %b", address, response));
+    pending = status ? data[2] : data[0];
+    bank = data[1];
+    open = status ? data[0] : !pending;
+    if ((status ? data[31:4] : data[31:2]) != 0 || !(pending && bank == old_bank && !open ||
+                                                      !pending && bank != old_bank && open))
+      fail($sformatf("read of %h taking its value %0d cycles after coil 0 of the gate frame gives %h: the swap from bank %0d is neither pending nor done",
+                     address, offset, data, old_bank));
+    swap_offsets.push_back(offset);
+    swap_status.push_back(status);
+    swap_done.push_back(!pending);
+    lower_gate();
+    wait_cycles(30);
+  endtask
+
+  // BANK and STATUS show the swap done from one and the same cycle on,
+  // and the reads meet both sides of it
+  task automatic judge_swap_reads();
+    int first_done;
+    int last_pending;
+    int counts [2][2];
+    first_done = 1000;
+    last_pending = -1000;
+    counts = '{'{0, 0}, '{0, 0}};
+    foreach (swap_offsets[index]) begin
+      counts[swap_status[index]][swap_done[index]]++;
+      if (swap_done[index] && swap_offsets[index] < first_done)
+        first_done = swap_offsets[index];
+      if (!swap_done[index] && swap_offsets[index] > last_pending)
+        last_pending = swap_offsets[index];
+    end
+    if (counts[0][0] == 0 || counts[0][1] == 0 || counts[1][0] == 0 || counts[1][1] == 0)
+      fail($sformatf("bench: the reads around a bank swap do not meet both states in BANK and STATUS (%0d %0d %0d %0d)",
+                     counts[0][0], counts[0][1], counts[1][0], counts[1][1]));
+    if (last_pending >= first_done)
+      fail($sformatf("a read %0d cycles after coil 0 of the gate frame shows the swap done, and one %0d cycles after shows it pending",
+                     first_done, last_pending));
+    note($sformatf("BANK and STATUS show the swap done and the readout open from %0d cycles after coil 0 of the gate frame, in %0d reads",
+                   first_done, swap_offsets.size()));
+  endtask
+
   // Runs
 
   // Resampler window during an instant, comb subtractors at R = 8 and two
@@ -2364,10 +2483,10 @@
 
   // Where requests meet on the AXI4-Lite port and in the coefficient banks:
   // the map and its SLVERR rules, address and data in either order, read
-  // after write, a strobe meeting shadow writes, a read behind a held
-  // shadow write, COEF_HI without COEF_LO,
-  // coefficient writes in the cycle of a bank swap and counters read while
-  // they change
+  // after write, BANK and STATUS read around a bank swap, a strobe meeting
+  // shadow writes, a read behind a held shadow write, COEF_HI without
+  // COEF_LO, coefficient writes in the cycle of a bank swap and counters
+  // read while they change
   task automatic test_axi_cases();
     bit [31:0] data;
     bit [1:0] response;
@@ -2456,6 +2575,30 @@
     read_check(nco_address(2, 0));
     note("outstanding-transfer rules checked");
 
+    // BANK and STATUS read around bank swaps, taking their value in each
+    // cycle from 14 to 24 after coil 0 of the gate frame is on the pins.
+    // A read takes its value four cycles after an aclk edge, so one frame
+    // phase meets every other cycle. The frame markers move one cycle later
+    // inside a core reset, and the reads after it meet the cycles between.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = 14; offset <= 24; offset++) begin
+        if (!swap_offset_fits(offset))
+          continue;
+        read_at_swap(ADDR_BANK, offset);
+        read_at_swap(ADDR_STATUS, offset);
+      end
+      if (phase == 1)
+        break;
+      rst_n = 0;
+      wait_cycles(16);
+      frame_start = (frame_start + 1) % 4;
+      note($sformatf("frame markers move to cycles equal to %0d modulo 4", frame_start));
+      wait_cycles(16);
+      rst_n = 1;
+      wait_cycles(60);
+    end
+    judge_swap_reads();
+
     // datapath for the bank and strobe cases
     program_coils(0, COILS, 8, 0);
     set_tones(6000, 20000, 1000, 32'h0100_0000);
@@ -2569,7 +2712,8 @@
 
   // Core reset alone in mid-traffic: a write taken in the cycle the reset
   // asserts, a read waiting through it and a write in the first cycle after,
-  // then resets in the middle of an instant
+  // writes with one half held over a reset, then resets in the middle of an
+  // instant
   // Review: clock divider stops or races in a single-domain reset
   task automatic test_core_reset();
     bit [1:0] response;
@@ -2578,7 +2722,16 @@
     int gate;
     longint target;
     int leads [2];
+    bit [15:0] address;
+    bit held_steps [12];
+    int held_orders [12];
+    int held_leads [12];
+    int held_gaps [12];
     leads = '{4, 5};
+    held_steps = '{1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0};
+    held_orders = '{1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2};
+    held_leads = '{2, 3, 4, 5, 6, 7, 8, 9, 3, 9, 5, 2};
+    held_gaps = '{39, 49, 44, 40, 46, 42, 48, 41, 8, 12, 5, 10};
     watchdog_cycles = 16000;
     start_run();
     ready_low_percent = 25;
@@ -2622,6 +2775,34 @@
     wait_cycles(40);
     check_reset_values();
 
+    // Writes of STEP and of a PHASE shadow word with odd values, one half
+    // taken 2 to 9 cycles before rst_n falls and the other offered 40 to 50
+    // aclk cycles after the first, once the reset has passed, or 6 to 13
+    // aclk cycles after it, inside the reset. Each is answered SLVERR and
+    // leaves the register at its reset value.
+    for (int index = 0; index < 12; index++) begin
+      address = held_steps[index] ? ADDR_STEP : nco_address(4 + index, 1);
+      fork
+        axi_write(address, hash(32'(index + 300)) | 1, response, dropped, 4'hF, held_orders[index],
+                  held_gaps[index]);
+        begin
+          while (!((write_aw_taken ^ write_w_taken) && write_first_handshake == cycle))
+            @(tick);
+          wait_cycles(held_leads[index] - 1);
+          rst_n = 0;
+          wait_cycles(32);
+          rst_n = 1;
+        end
+      join
+      if (dropped || response != SLVERR)
+        fail($sformatf("a write of %h with one half taken %0d cycles before the core reset and the other %0d cycles after the first (order %0d) is answered %b, expected SLVERR",
+                       address, core_reset_cycle - write_first_handshake, write_handshake - write_first_handshake,
+                       held_orders[index], response));
+      wait_cycles(40);
+      read_check(address);
+    end
+    note("writes with one half taken before a core reset refused, the other half taken inside and after the reset");
+
     // the coefficient banks keep their words through the reset
     program_coils(0, 32, 13);
     set_tones(6000, 20000, 1500, 32'h0100_0000);
@@ -2779,7 +2960,8 @@
 
   // Both resets at their minimum lengths from a random start state, then
   // each reset alone and both together asserted in each cycle of a write
-  // crossing from aclk to clk and back
+  // crossing from aclk to clk and back, and a write and a read offered in
+  // each cycle around the start of a core reset
   // Review: reset fanout breaks the 32-load limit; clock divider stops or
   // races in a single-domain reset; a divider with a reset stops aclk_out at
   // power-up
@@ -2792,7 +2974,9 @@
     bit read_dropped;
     string names [3];
     int base;
-    watchdog_cycles = 12000;
+    longint offer;
+    longint start;
+    watchdog_cycles = 15000;
     names = '{"core", "AXI", "both"};
     start_run(32, 16);
     check_reset_values();
@@ -2880,6 +3064,45 @@
       note($sformatf("%s reset asserted in each of 12 cycles of a read", names[mode]));
     end
 
+    // A write and a read first offered at aclk edges from 5 cycles before
+    // to 14 cycles after the first cycle of rst_n low, on an idle block.
+    // The reset moves with the offer, so the offers meet both phases of
+    // aclk. The monitor fails a handshake while the core is in reset, and
+    // the slave must take both transfers once the reset has passed.
+    for (int offset = -5; offset <= 14; offset++) begin
+      offer = aclk_at(cycle + 24 + offset);
+      start = offer - offset;
+      value = STEP_FAST + 32'(offset + 5);
+      fork
+        begin
+          while (cycle < start - 1)
+            @(tick);
+          rst_n = 0;
+          wait_cycles(32);
+          rst_n = 1;
+        end
+        begin
+          while (cycle < offer - 3)
+            @(tick);
+          axi_write(ADDR_STEP, value, response, dropped);
+        end
+        begin
+          while (cycle < offer - 3)
+            @(tick);
+          axi_read(ADDR_RATE, data, read_response, read_dropped);
+        end
+      join
+      if (dropped || read_dropped)
+        fail($sformatf("a transfer offered %0d cycles after the core reset falls is dropped", offset));
+      if (offset >= CORE_RESET_CLOSES && (response != OKAY || read_response != OKAY))
+        fail($sformatf("a write and a read offered %0d cycles into a core reset are answered %b and %b, expected OKAY after the reset",
+                       offset, response, read_response));
+      wait_cycles(40);
+      read_check(ADDR_STEP);
+      read_check(ADDR_RATE);
+    end
+    note("a write and a read offered at each cycle from 5 before to 14 after the start of a core reset");
+
     // a read presented in each of the cycles around the core reset's start
     for (int offset = 0; offset < 8; offset++) begin
       fork
