diff --git a/rtl/top/drx_regs.sv b/rtl/top/drx_regs.sv
index 3579f8d..9157917 100644
--- a/rtl/top/drx_regs.sv
+++ b/rtl/top/drx_regs.sv
@@ -29,6 +29,7 @@ module drx_regs
   input  logic                        readout_open,
   input  logic                        swap_pending,
   input  logic [31:0]                 lost_count,
+  input  logic                        instant_lost,
   input  logic [31:0]                 issued_count,
   output logic [6:0]                  rate,
   output logic [31:0]                 step,
@@ -123,6 +124,7 @@ module drx_regs
   logic                         serve_nco_read;
   logic [31:0]                  register_value;
   logic [7:0]                   revision;
+  logic                         loss_seen;
   logic [31:0]                  holding;
   logic                         centre_write_done;
   logic                         centre_write_error;
@@ -317,6 +319,18 @@ module drx_regs
     end
   end
 
+  // A loss sets the flag and a STATUS read clears it in the cycle in which
+  // the read takes its value. A loss in that same cycle wins, so the next
+  // read reports it.
+  always_ff @(posedge clk) begin
+    if (!rst_n[0])
+      loss_seen <= 1'b0;
+    else if (instant_lost)
+      loss_seen <= 1'b1;
+    else if (serve_read && read_kind == READ_STATUS)
+      loss_seen <= 1'b0;
+  end
+
   // metal revision of the identification register
   drx_revision #(
     .VALUE (METAL_REVISION)
@@ -328,7 +342,7 @@ module drx_regs
   always_comb begin
     case (read_kind)
       READ_ID: register_value = {BLOCK_NAME, revision};
-      READ_STATUS: register_value = {29'd0, swap_pending, active_bank, readout_open};
+      READ_STATUS: register_value = {28'd0, loss_seen, swap_pending, active_bank, readout_open};
       READ_LOST: register_value = lost_count;
       READ_ISSUED: register_value = issued_count;
       READ_RATE: register_value = {25'd0, rate};
diff --git a/rtl/top/drx_seq_timing.sv b/rtl/top/drx_seq_timing.sv
index c541772..4003333 100644
--- a/rtl/top/drx_seq_timing.sv
+++ b/rtl/top/drx_seq_timing.sv
@@ -44,7 +44,8 @@ module drx_seq_timing
   output logic        readout_open,
   output logic        swap_pending,
   output logic [31:0] lost_count,
-  output logic [31:0] issued_count
+  output logic [31:0] issued_count,
+  output logic        instant_lost
 );
 
   // Frame flags reach the early count four cycles after the pin and the
@@ -348,6 +349,8 @@ module drx_seq_timing
     end
   end
 
+  assign instant_lost = lost;
+
   // count one cycle later, off the issue path
   always_ff @(posedge clk) begin
     if (!rst_n[2])
diff --git a/rtl/top/drx_top.sv b/rtl/top/drx_top.sv
index ba1fba2..38c4b46 100644
--- a/rtl/top/drx_top.sv
+++ b/rtl/top/drx_top.sv
@@ -114,6 +114,7 @@ module drx_top
   logic                               readout_open;
   logic                               swap_pending;
   logic [31:0]                        lost_count;
+  logic                               instant_lost;
   logic [31:0]                        issued_count;
 
   // coefficient store
@@ -261,6 +262,7 @@ module drx_top
     .readout_open    (readout_open),
     .swap_pending    (swap_pending),
     .lost_count      (lost_count),
+    .instant_lost    (instant_lost),
     .issued_count    (issued_count),
     .rate            (rate),
     .step            (step),
@@ -305,6 +307,7 @@ module drx_top
     .readout_open   (readout_open),
     .swap_pending   (swap_pending),
     .lost_count     (lost_count),
+    .instant_lost   (instant_lost),
     .issued_count   (issued_count)
   );
 
diff --git a/rtl/top/drx_top_pkg.sv b/rtl/top/drx_top_pkg.sv
index e6476ba..3444ebc 100644
--- a/rtl/top/drx_top_pkg.sv
+++ b/rtl/top/drx_top_pkg.sv
@@ -20,7 +20,7 @@ package drx_top_pkg;
 
   // identification, with the metal revision in bits 7:0
   localparam logic [23:0] BLOCK_NAME = 24'h445258;
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
   localparam logic [31:0] BLOCK_ID = {BLOCK_NAME, METAL_REVISION};
 
   // register map
diff --git a/tb/drx_tb.sv b/tb/drx_tb.sv
index 9a38585..82eba64 100644
--- a/tb/drx_tb.sv
+++ b/tb/drx_tb.sv
@@ -15,7 +15,8 @@ module drx_tb;
   // received words are compared once the model has issued every instant
   // that could have produced them
   localparam int COMPARE_DELAY = 48;
-  // frame cycles are those equal to FRAME_START modulo 4
+  // frame cycles are those equal to FRAME_START modulo 4 until a run moves
+  // them (frame_start)
   localparam int FRAME_START = 1;
   localparam int RING = 64;
   // a reset acts within its synchronizer's two cycles of aclk
@@ -32,7 +33,7 @@ module drx_tb;
   localparam bit [15:0] ADDR_BANK = 16'h0018;
   localparam bit [15:0] ADDR_COEF = 16'h1000;
   localparam bit [15:0] ADDR_NCO = 16'h4000;
-  localparam bit [31:0] ID_VALUE = 32'h4452_5801;
+  localparam bit [31:0] ID_VALUE = 32'h4452_5802;
   localparam bit [31:0] STEP_RESET = 32'h0025_8000;
 
   localparam bit [1:0] OKAY = 2'b00;
@@ -127,6 +128,7 @@ module drx_tb;
   bit allow_loss = 0;
   bit swap_sweep = 0;
   bit finished = 0;
+  int frame_start = FRAME_START;
 
   // clock phase of aclk, seen at each clk edge
   bit aclk_edge = 0;
@@ -220,6 +222,30 @@ module drx_tb;
   int unsigned issued_offset = 0;
   int unsigned lost_offset = 0;
 
+  // Reads of STATUS and LOST, kept for the loss flag, whose rule can be
+  // judged only once the output stream has shown which instants were lost
+  typedef struct {
+    bit status;
+    longint handshake;
+    bit answered;
+    bit dropped;
+    bit overlap;
+    longint axi_reset;
+    bit [1:0] response;
+    bit [31:0] data;
+  } register_read;
+
+  register_read flag_reads [$];
+  int flag_open = -1;
+
+  // Cycles after an instant's gate check at which LOST may count its loss,
+  // narrowed by reads of LOST while the run loses instants
+  int count_low = 0;
+  int count_high = 47;
+  bit loss_cases = 0;
+  longint probed_checks [$];
+  longint aclk_reference = -1;
+
   // stimulus
   int sine [1024];
   bit [31:0] tone_phase [MAX_COILS];
@@ -434,7 +460,11 @@ module drx_tb;
       REG_STATUS: begin
         if (cycle - last_gate_edge < 60 || cycle - core_release_cycle < 60)
           mask = 32'hFFFF_FFF8;
-        return {29'd0, reg_swap_pending, reg_active_bank, seq_gate};
+        // A run without losses expects bit 3 low. One that loses instants
+        // has it judged at its end, from the instants that the stream lost.
+        if (allow_loss)
+          mask[3] = 0;
+        return {28'd0, 1'b0, reg_swap_pending, reg_active_bank, seq_gate};
       end
       REG_LOST: return flush_cycle != NEVER ? 0 : lead_model().skipped - lost_offset;
       REG_ISSUED: return flush_cycle != NEVER ? 0 : lead_model().issued - issued_offset;
@@ -502,7 +532,7 @@ module drx_tb;
     longint next_cycle;
     int slot;
     next_cycle = cycle + 1;
-    slot = int'((next_cycle - FRAME_START) & 3);
+    slot = int'((next_cycle - frame_start) & 3);
     adc_frame = (slot == 0) ? '1 : '0;
     for (int lane = 0; lane < LANE_COUNT; lane++)
       adc_data[16 * lane +: 16] = 16'(next_sample(4 * lane + slot));
@@ -556,6 +586,12 @@ module drx_tb;
         dropped_write = 1;
         dropped_data = write_data;
       end
+      if (flag_open >= 0) begin
+        flag_reads[flag_open].dropped = 1;
+        flag_reads[flag_open].axi_reset = axi_reset_cycle;
+        flag_reads[flag_open].overlap = read_overlap;
+        flag_open = -1;
+      end
       write_aw_taken = 0;
       write_w_taken = 0;
       write_response_seen = 0;
@@ -582,7 +618,7 @@ module drx_tb;
       last_strobe_cycle = cycle;
       active_update_cycle = cycle + 24;
       strobe_update = index;
-      note($sformatf("strobe in slot %0d", (cycle - FRAME_START) & 3));
+      note($sformatf("strobe in slot %0d", (cycle - frame_start) & 3));
     end
     strobe_last = seq_strobe;
     if (cycle == active_update_cycle) begin
@@ -612,7 +648,7 @@ module drx_tb;
       events.gate_bank[index] = reg_active_bank;
       events.gate_count++;
       last_gate_edge = cycle;
-      note($sformatf("gate rises in slot %0d: R %0d, step %h, bank %0d, tag %h", (cycle - FRAME_START) & 3,
+      note($sformatf("gate rises in slot %0d: R %0d, step %h, bank %0d, tag %h", (cycle - frame_start) & 3,
                      reg_rate, reg_step, reg_active_bank, seq_tag));
     end
     if (!seq_gate && gate_last && events.gate_count > 0) begin
@@ -625,6 +661,7 @@ module drx_tb;
   task automatic axi_monitor();
     bit in_core_reset;
     bit write_open;
+    int index;
     hs_aw = 0;
     hs_w = 0;
     hs_b = 0;
@@ -681,6 +718,12 @@ module drx_tb;
       read_response_seen = 0;
       read_addr = axi_araddr;
       read_handshake = cycle;
+      flag_open = -1;
+      if (decode(axi_araddr, index) inside {REG_STATUS, REG_LOST}) begin
+        flag_reads.push_back('{status: axi_araddr == ADDR_STATUS, handshake: cycle, axi_reset: 0, response: 0,
+                               data: 0, default: 0});
+        flag_open = flag_reads.size() - 1;
+      end
     end
     if (hs_r)
       read_taken = 0;
@@ -805,6 +848,13 @@ module drx_tb;
         fail($sformatf("read of %h answered SLVERR with data %h", read_addr, axi_rdata));
       read_response_seen = 1;
       last_rvalid_cycle = cycle;
+      if (flag_open >= 0) begin
+        flag_reads[flag_open].answered = 1;
+        flag_reads[flag_open].response = axi_rresp;
+        flag_reads[flag_open].data = axi_rdata;
+        flag_reads[flag_open].overlap = read_overlap;
+        flag_open = -1;
+      end
       kind = decode(read_addr, index);
       if (axi_rresp == OKAY && !read_overlap)
         check_latency(kind inside {REG_FREQ, REG_PHASE, REG_FREQ_ACTIVE, REG_PHASE_ACTIVE} ? 2 : 1, read_addr,
@@ -903,6 +953,7 @@ module drx_tb;
       fail($sformatf("watchdog: test %s still running", test_name));
     if (cycle == 12) begin
       judge = 1;
+      aclk_reference = aclk_edge ? cycle : cycle + 1;
       note($sformatf("aclk rises at %s clk edges", aclk_edge ? "even" : "odd"));
     end
 
@@ -1211,7 +1262,7 @@ module drx_tb;
   task automatic wait_slot(input int slot);
     do
       @(tick);
-    while (((cycle + 1 - FRAME_START) & 3) != slot);
+    while (((cycle + 1 - frame_start) & 3) != slot);
   endtask
 
   // a coefficient write just after a swap may go to either bank, so the
@@ -1247,7 +1298,7 @@ module drx_tb;
     longint tau;
     longint period;
     first_frame = events.gate_cycle[gate] - CHECK_OFFSET;
-    while (((first_frame - FRAME_START) & 3) != 0)
+    while (((first_frame - frame_start) & 3) != 0)
       first_frame++;
     tau = (longint'(SETTLING) <<< 21) + longint'(index) * events.gate_step[gate];
     period = tau >>> 21;
@@ -1337,6 +1388,240 @@ module drx_tb;
     read_check(nco_address(COILS - 1, 3));
   endtask
 
+  // Loss flag
+
+  // the start of the last core reset at or before a cycle, which cleared
+  // every loss before it, or the start of the run
+  function automatic longint epoch_start(longint at);
+    longint start;
+    start = 0;
+    for (int index = 0; index < events.reset_count; index++)
+      if (events.reset_start[index] <= at)
+        start = events.reset_start[index];
+    return start;
+  endfunction
+
+  // a core reset that starts around a read, which may then go unserved
+  function automatic bit reset_meets_read(longint handshake);
+    for (int index = 0; index < events.reset_count; index++)
+      if (events.reset_start[index] >= handshake - 12 && events.reset_start[index] <= handshake + 12)
+        return 1;
+    return 0;
+  endfunction
+
+  // losses that LOST counts at edges from `from` to `to` - 1, when it
+  // counts each one `offset` cycles after the instant's gate check
+  function automatic int losses_between(longint lost [$], int offset, longint from, longint to);
+    int count;
+    count = 0;
+    foreach (lost[index])
+      if (lost[index] + offset >= from && lost[index] + offset < to)
+        count++;
+    return count;
+  endfunction
+
+  // Check every LOST read against the lost instants; returns a message for
+  // the first that disagrees
+  function automatic string judge_lost(longint lost [$], int offset);
+    register_read read;
+    longint value_edge;
+    int expected;
+    foreach (flag_reads[index]) begin
+      read = flag_reads[index];
+      if (read.status || !read.answered || read.response != OKAY || read.overlap || reset_meets_read(read.handshake))
+        continue;
+      value_edge = read.handshake + 4;
+      expected = losses_between(lost, offset, epoch_start(value_edge), value_edge);
+      if (read.data != expected)
+        return $sformatf("LOST read taken in cycle %0d gives %0d, expected %0d", read.handshake, read.data,
+                         expected);
+    end
+    return "";
+  endfunction
+
+  // Check bit 3 of every STATUS read: set when a loss was counted at or
+  // after the edge at which the previous read took its value, and before
+  // this one's. A read that a reset of the slave alone dropped still clears
+  // the bit, and a core reset clears it.
+  function automatic string judge_status(longint lost [$], int offset);
+    register_read read;
+    longint value_edge;
+    longint since;
+    longint from;
+    bit expected;
+    since = 0;
+    foreach (flag_reads[index]) begin
+      read = flag_reads[index];
+      if (!read.status || !(read.answered || read.dropped))
+        continue;
+      value_edge = read.handshake + 4;
+      if (reset_meets_read(read.handshake)) begin
+        since = value_edge;
+        continue;
+      end
+      if (read.answered && read.response != OKAY)
+        continue;
+      from = epoch_start(value_edge);
+      if (since > from)
+        from = since;
+      expected = losses_between(lost, offset, from, value_edge) > 0;
+
+      // a read behind a write takes its value later, so no loss may come near it
+      if (read.overlap && losses_between(lost, offset, value_edge, value_edge + 32) > 0)
+        return $sformatf("bench: the STATUS read taken in cycle %0d waits behind a write next to a loss",
+                         read.handshake);
+      if (read.dropped) begin
+        if (read.axi_reset < read.handshake + 1 || read.axi_reset > read.handshake + 2)
+          return $sformatf("bench: the AXI reset of cycle %0d may not let the core serve the STATUS read of cycle %0d",
+                           read.axi_reset, read.handshake);
+      end else if (read.data[3] != expected) begin
+        return $sformatf("STATUS read taken in cycle %0d gives bit 3 = %0d, expected %0d (%0d losses counted in cycles %0d to %0d)",
+                         read.handshake, read.data[3], expected, losses_between(lost, offset, from, value_edge),
+                         from, value_edge - 1);
+      end
+      since = value_edge;
+    end
+    return "";
+  endfunction
+
+  // The loss flag against the instants that the stream lost, for every
+  // counting cycle that the LOST reads allow. A run that aims at the flag
+  // must pin that cycle and meet each case of the rule.
+  task automatic judge_loss_flag();
+    drx_model model;
+    longint lost [$];
+    register_read read;
+    string message;
+    string first_message;
+    int fit_count;
+    int fit_low;
+    int fit_high;
+    longint loss_edge;
+    longint value_edge;
+    longint next_reset;
+    int near [7];
+    int lost_same_edge;
+    int reported;
+    int dropped_answers;
+    int at_reset;
+    int at_end;
+    bit found;
+    model = lead_model();
+    lost = model.lost_checks;
+
+    // counting cycles that every LOST read agrees with
+    fit_count = 0;
+    fit_low = -1;
+    fit_high = -1;
+    first_message = "";
+    for (int offset = 0; offset < 64; offset++) begin
+      message = judge_lost(lost, offset);
+      if (message == "") begin
+        if (fit_count == 0)
+          fit_low = offset;
+        fit_high = offset;
+        fit_count++;
+      end else if (offset == count_low) begin
+        first_message = message;
+      end
+    end
+    if (fit_count == 0)
+      fail($sformatf("the LOST reads fit no cycle of counting after the gate check; at %0d cycles: %s", count_low,
+                     first_message));
+    if (fit_high - fit_low + 1 != fit_count)
+      fail($sformatf("the LOST reads fit %0d cycles of counting between %0d and %0d", fit_count, fit_low,
+                     fit_high));
+
+    // STATUS for each of them
+    for (int offset = fit_low; offset <= fit_high; offset++) begin
+      message = judge_status(lost, offset);
+      if (message != "")
+        fail($sformatf("%s, with LOST counting %0d cycles after the gate check", message, offset));
+    end
+    if (lost.size() == 0)
+      note($sformatf("loss flag: %0d STATUS and LOST reads, no instant lost", flag_reads.size()));
+    else
+      note($sformatf("loss flag: %0d STATUS and LOST reads fit %0d lost instants, counted %0d to %0d cycles after the gate check",
+                     flag_reads.size(), lost.size(), fit_low, fit_high));
+    if (!loss_cases)
+      return;
+
+    if (fit_count != 1)
+      fail($sformatf("the LOST reads leave the cycle of counting between %0d and %0d", fit_low, fit_high));
+    $display("FIGURE loss_count_cycles %0d", fit_low);
+    foreach (probed_checks[index]) begin
+      found = 0;
+      foreach (lost[position])
+        if (lost[position] == probed_checks[index])
+          found = 1;
+      if (!found)
+        fail($sformatf("bench: the instant checked in cycle %0d, whose loss the reads surround, is not lost in the stream",
+                       probed_checks[index]));
+    end
+
+    // which read reports each loss, and the reads that take their value
+    // within three cycles of it
+    foreach (near[index])
+      near[index] = 0;
+    lost_same_edge = 0;
+    reported = 0;
+    dropped_answers = 0;
+    at_reset = 0;
+    at_end = 0;
+    foreach (lost[position]) begin
+      loss_edge = lost[position] + fit_low;
+      next_reset = NEVER;
+      for (int index = events.reset_count - 1; index >= 0; index--)
+        if (events.reset_start[index] > loss_edge)
+          next_reset = events.reset_start[index];
+      found = 0;
+      foreach (flag_reads[index]) begin
+        read = flag_reads[index];
+        value_edge = read.handshake + 4;
+        if (!(read.answered || read.dropped) || reset_meets_read(read.handshake) || value_edge >= next_reset)
+          continue;
+        if (!read.status) begin
+          if (read.answered && value_edge == loss_edge)
+            lost_same_edge++;
+          continue;
+        end
+        if (value_edge - loss_edge >= -3 && value_edge - loss_edge <= 3)
+          near[value_edge - loss_edge + 3]++;
+        if (!found && value_edge > loss_edge) begin
+          found = 1;
+          if (read.dropped)
+            dropped_answers++;
+          else
+            reported++;
+        end
+      end
+      if (!found && next_reset != NEVER)
+        at_reset++;
+      else if (!found)
+        at_end++;
+    end
+    note($sformatf("loss flag: %0d losses reported, %0d in answers that a slave reset dropped, %0d cleared by a core reset, %0d still set at the end",
+                   reported, dropped_answers, at_reset, at_end));
+    note($sformatf("loss flag: STATUS reads taking their value 3, 2, 1 cycles before a loss, in its cycle and 1, 2, 3 after: %0d %0d %0d %0d %0d %0d %0d; LOST reads in its cycle: %0d",
+                   near[0], near[1], near[2], near[3], near[4], near[5], near[6], lost_same_edge));
+    if (near[2] == 0 || near[3] == 0 || near[4] == 0 || lost_same_edge == 0)
+      fail("bench: no STATUS read takes its value in the cycle of a loss, or in the cycle before or after it");
+    if (dropped_answers == 0 || at_reset == 0)
+      fail("bench: no loss falls to a dropped STATUS answer, or none is pending at a core reset");
+  endtask
+
+  // The loss flag is judged in a process of its own, which every run's end
+  // hands over to, so that the judgement's code stands once in the compiled
+  // testbench.
+  bit judge_asked = 0;
+  bit judge_done = 0;
+
+  initial begin
+    wait (judge_asked);
+    judge_loss_flag();
+    judge_done = 1;
+  end
+
   task automatic finish_run();
     drx_model model;
     wait_drain();
@@ -1352,6 +1637,8 @@ module drx_tb;
     for (int kind = 0; kind < 3; kind++)
       if (latency_high[kind] >= 0)
         note($sformatf("%s latency %0d to %0d cycles", LATENCY_NAME[kind], latency_low[kind], latency_high[kind]));
+    judge_asked = 1;
+    wait (judge_done);
     finished = 1;
     $display("BENCH PASS");
     $finish;
@@ -1389,6 +1676,302 @@ module drx_tb;
     last = data;
   endtask
 
+  // Reads around losses
+
+  // the first aclk edge at or after a cycle
+  function automatic longint aclk_at(longint from);
+    return from + ((from - aclk_reference) & 1);
+  endfunction
+
+  // A read whose address handshake is at a given aclk edge, so that the core
+  // takes the register's value four cycles later. The master sees the
+  // previous read's response handshake ten cycles after its address
+  // handshake, so reads taken at set edges are 14 cycles apart or more.
+  // One process makes every such read, and the checks hand it their reads,
+  // so that the read's code stands once in the compiled testbench.
+  bit [15:0] placed_address;
+  longint placed_handshake;
+  bit [31:0] placed_data;
+  bit [1:0] placed_response;
+  bit placed_dropped;
+  int placed_asked = 0;
+  int placed_served = 0;
+
+  task automatic read_at(input bit [15:0] address, input longint handshake, output bit [31:0] data,
+                         output bit [1:0] response, output bit dropped);
+    placed_address = address;
+    placed_handshake = handshake;
+    placed_asked++;
+    wait (placed_served == placed_asked);
+    data = placed_data;
+    response = placed_response;
+    dropped = placed_dropped;
+  endtask
+
+  initial forever begin
+    wait (placed_asked != placed_served);
+    if (aclk_at(placed_handshake) != placed_handshake || cycle > placed_handshake - 3)
+      fail($sformatf("bench: no read can be taken in cycle %0d from cycle %0d", placed_handshake, cycle));
+    while (cycle < placed_handshake - 3)
+      @(tick);
+    axi_read(placed_address, placed_data, placed_response, placed_dropped);
+    if (read_handshake != placed_handshake)
+      fail($sformatf("bench: the read of %h is taken in cycle %0d, not in %0d", placed_address, read_handshake,
+                     placed_handshake));
+    placed_served++;
+  end
+
+  task automatic lost_at(input longint handshake, output int value);
+    bit [31:0] data;
+    bit [1:0] response;
+    bit dropped;
+    read_at(ADDR_LOST, handshake, data, response, dropped);
+    if (dropped || response != OKAY)
+      fail($sformatf("a read of LOST is answered %b", response));
+    value = int'(data);
+  endtask
+
+  // bits 31:4 and 2:0 are checked here, bit 3 by the caller and at the end
+  task automatic status_at(input longint handshake, output bit flag);
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit [31:0] mask;
+    bit [1:0] response;
+    bit dropped;
+    read_at(ADDR_STATUS, handshake, data, response, dropped);
+    expected = expected_read(ADDR_STATUS, mask);
+    mask[3] = 0;
+    if (dropped || response != OKAY || (data & mask) != (expected & mask))
+      fail($sformatf("a read of STATUS is answered %b with %h, expected %h (mask %h)", response, data, expected,
+                     mask));
+    flag = data[3];
+  endtask
+
+  task automatic expect_flag(input bit flag, input bit expected, input string where);
+    if (flag != expected)
+      fail($sformatf("STATUS bit 3 reads %0d %s, expected %0d (LOST counts a loss %0d to %0d cycles after the gate check)",
+                     flag, where, expected, count_low, count_high));
+  endtask
+
+  // the next instant of a readout that leaves time for reads before its gate check
+  function automatic int next_instant(int gate, int index);
+    while (check_cycle(gate, index) - 80 < cycle)
+      index++;
+    return index;
+  endfunction
+
+  // a read that takes its value `offset` cycles after a gate check has its
+  // handshake at an aclk edge
+  function automatic bit offset_fits(longint check, int offset);
+    return aclk_at(check + offset - 4) == check + offset - 4;
+  endfunction
+
+  // the first such offset at which every counting cycle left is earlier
+  function automatic int first_reporting(longint check);
+    int offset;
+    offset = count_high + 1;
+    if (!offset_fits(check, offset))
+      offset++;
+    return offset;
+  endfunction
+
+  // Before an instant's loss: LOST, then STATUS, which clears bit 3
+  task automatic before_loss(input longint check, output int lost_before);
+    bit flag;
+    lost_at(aclk_at(check - 72), lost_before);
+    status_at(aclk_at(check - 56), flag);
+  endtask
+
+  // Once LOST has surely counted the loss: LOST must have gone up by one,
+  // and bit 3 of the STATUS read after it goes to the caller
+  task automatic after_loss(input longint check, input longint earliest, input int lost_before, output bit flag);
+    longint handshake;
+    int value;
+    handshake = aclk_at(check + count_high - 3);
+    if (handshake < earliest)
+      handshake = aclk_at(earliest);
+    lost_at(handshake, value);
+    if (value != lost_before + 1)
+      fail($sformatf("LOST goes from %0d to %0d across the instant checked in cycle %0d, with the buffers full",
+                     lost_before, value, check));
+    status_at(handshake + 16, flag);
+    probed_checks.push_back(check);
+  endtask
+
+  // A LOST read `offset` cycles after the gate check of a lost instant, which
+  // narrows the cycle at which LOST counts the loss
+  task automatic probe_count(input longint check, input int offset);
+    int lost_before;
+    int value;
+    bit flag;
+    before_loss(check, lost_before);
+    lost_at(check + offset - 4, value);
+    after_loss(check, check + offset + 12, lost_before, flag);
+    if (value == lost_before + 1 && offset - 1 < count_high)
+      count_high = offset - 1;
+    else if (value == lost_before && offset > count_low)
+      count_low = offset;
+    else if (value != lost_before && value != lost_before + 1)
+      fail($sformatf("LOST reads %0d between %0d and %0d", value, lost_before, lost_before + 1));
+    if (count_low > count_high)
+      fail($sformatf("the LOST reads leave no cycle at which LOST counts a loss (last read %0d cycles after the gate check)",
+                     offset));
+    expect_flag(flag, 1, "after a loss that no STATUS read has reported");
+    note($sformatf("LOST read %0d cycles after the gate check: it counts a loss %0d to %0d cycles after the check",
+                   offset, count_low, count_high));
+  endtask
+
+  // A STATUS read `offset` cycles after the gate check of a lost instant; it
+  // reports the loss if LOST counts it before the read takes its value, and
+  // the next read reports it otherwise
+  task automatic probe_flag(input longint check, input int offset);
+    int lost_before;
+    bit flag;
+    bit next_flag;
+    bit reported;
+    if (offset > count_low && offset <= count_high)
+      fail($sformatf("bench: a STATUS read %0d cycles after the gate check may meet the loss on either side", offset));
+    reported = offset > count_high;
+    before_loss(check, lost_before);
+    status_at(check + offset - 4, flag);
+    after_loss(check, check + offset + 12, lost_before, next_flag);
+    expect_flag(flag, reported, $sformatf("in a read that takes its value %0d cycles after the gate check of a lost instant",
+                                          offset));
+    expect_flag(next_flag, !reported, "in the read after it");
+    note($sformatf("STATUS read %0d cycles after the gate check of a lost instant: bit 3 is %0d, then %0d", offset,
+                   flag, next_flag));
+  endtask
+
+  // A STATUS read that a reset of the slave alone drops in flight; the core
+  // serves it all the same, so it clears a loss counted before it and leaves
+  // a later one to the next read. `delay` is the cycle of the reset after
+  // the read's handshake.
+  task automatic probe_dropped(input longint check, input int offset, input int delay);
+    int lost_before;
+    bit [31:0] data;
+    bit [1:0] response;
+    bit dropped;
+    bit next_flag;
+    bit reported;
+    longint handshake;
+    reported = offset > count_high;
+    before_loss(check, lost_before);
+    handshake = check + offset - 4;
+    fork
+      read_at(ADDR_STATUS, handshake, data, response, dropped);
+      begin
+        while (cycle < handshake + delay)
+          @(tick);
+        arst_n = 0;
+        wait_cycles(16);
+        arst_n = 1;
+      end
+    join
+    if (!dropped)
+      fail($sformatf("a STATUS read is answered %b with %h across an AXI reset", response, data));
+    after_loss(check, handshake + 40, lost_before, next_flag);
+    expect_flag(next_flag, !reported, $sformatf("after a STATUS read %0d cycles after the gate check of a lost instant, which an AXI reset dropped",
+                                                offset));
+    note($sformatf("STATUS read %0d cycles after the gate check of a lost instant dropped by an AXI reset: bit 3 is then %0d",
+                   offset, next_flag));
+  endtask
+
+  // a loss that LOST shows and no STATUS read reports
+  task automatic loss_unread(input longint check);
+    int lost_before;
+    int value;
+    lost_at(aclk_at(check - 72), lost_before);
+    lost_at(aclk_at(check + count_high - 3), value);
+    if (value != lost_before + 1)
+      fail($sformatf("LOST goes from %0d to %0d across the instant checked in cycle %0d, with the buffers full",
+                     lost_before, value, check));
+    probed_checks.push_back(check);
+  endtask
+
+  // a reset of the slave alone after a loss leaves bit 3 set
+  task automatic slave_reset_after_loss(input longint check);
+    int lost_before;
+    bit flag;
+    before_loss(check, lost_before);
+    while (cycle < check + count_high + 8)
+      @(tick);
+    arst_n = 0;
+    wait_cycles(16);
+    arst_n = 1;
+    after_loss(check, cycle + 24, lost_before, flag);
+    expect_flag(flag, 1, "after a reset of the slave alone that followed a loss");
+    note("bit 3 held across a reset of the slave alone");
+  endtask
+
+  // Bit 3 stays set across reads of the other registers and a write to
+  // STATUS, and the STATUS read after the one that reports it reads 0
+  task automatic flag_held(input int gate, input int index);
+    longint check;
+    int lost_before;
+    int value;
+    bit flag;
+    bit [31:0] last_issued;
+    check = check_cycle(gate, index);
+    before_loss(check, lost_before);
+    lost_at(aclk_at(check + count_high - 3), value);
+    if (value != lost_before + 1)
+      fail($sformatf("LOST goes from %0d to %0d across the instant checked in cycle %0d, with the buffers full",
+                     lost_before, value, check));
+    read_check(ADDR_ID);
+    read_check(ADDR_RATE);
+    read_check(ADDR_STEP);
+    read_check(ADDR_BANK);
+    read_check(nco_address(5, 0));
+    read_check(nco_address(COILS - 1, 3));
+    last_issued = 0;
+    check_issued_read(last_issued);
+    lost_at(aclk_at(cycle + 3), value);
+    if (value != lost_before + 1)
+      fail($sformatf("LOST reads %0d, then %0d with no loss between", lost_before + 1, value));
+    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    status_at(aclk_at(cycle + 3), flag);
+    expect_flag(flag, 1, "after reads of every other register and a write to STATUS that followed a loss");
+    status_at(aclk_at(cycle + 3), flag);
+    expect_flag(flag, 0, "in the read after the one that reported the loss");
+    if (cycle - 6 >= check_cycle(gate, index + 1) + count_low)
+      fail("bench: the reads after a loss run into the next instant");
+    probed_checks.push_back(check);
+    note("bit 3 held across reads of the other registers and a write to STATUS, and cleared by a read");
+  endtask
+
+  // Sweep reads across the cycle at which LOST counts a loss: LOST reads
+  // until none at this parity of aclk edges can narrow it, then STATUS reads
+  // two and four cycles on each side of the boundary that LOST shows. Every
+  // instant of the readout from `index` on must be lost.
+  task automatic sweep_losses(input int gate, inout int index);
+    longint check;
+    int offset;
+    int first;
+
+    // narrow the counting cycle
+    forever begin
+      index = next_instant(gate, index);
+      check = check_cycle(gate, index);
+      offset = (count_low + count_high + 1) / 2;
+      if (!offset_fits(check, offset))
+        offset++;
+      if (offset > count_high)
+        offset -= 2;
+      if (offset <= count_low)
+        break;
+      probe_count(check, offset);
+      index++;
+    end
+
+    // STATUS reads on each side
+    first = first_reporting(check);
+    for (int step = -2; step < 2; step++) begin
+      index = next_instant(gate, index);
+      probe_flag(check_cycle(gate, index), first + 2 * step);
+      index++;
+    end
+  endtask
+
   // Runs
 
   // Resampler window during an instant, comb subtractors at R = 8 and two
@@ -1660,7 +2243,10 @@ module drx_tb;
   // Overflow keeps the coils in step: out_ready falls in the middle of an
   // instant, so the buffers of its later coils fill one instant earlier;
   // whole instants are lost, counted and marked, and ISSUED is read while it
-  // changes
+  // changes. STATUS bit 3 follows the losses, with reads swept across the
+  // cycle at which LOST counts one, on both parities of the aclk edges, a
+  // core reset while a loss is pending and STATUS reads that an AXI reset
+  // drops.
   // Review: overflow puts coils out of step; no tag bit left for the loss mark
   task automatic test_overflow();
     bit [31:0] last_issued;
@@ -1669,9 +2255,13 @@ module drx_tb;
     bit [1:0] response;
     bit dropped;
     int base;
+    int gate;
+    int index;
+    bit flag;
     drx_model model;
-    watchdog_cycles = 22000;
+    watchdog_cycles = 52000;
     allow_loss = 1;
+    loss_cases = 1;
     start_run();
     program_coils(0, COILS, 6);
     set_tones(6000, 20000, 1500, 32'h0100_0000);
@@ -1698,6 +2288,19 @@ module drx_tb;
         fail("no instant is lost with out_ready held low");
       wait_cycles(17);
     end
+
+    // STATUS bit 3 set by those losses, then held, cleared and swept while
+    // every further instant is lost
+    status_at(aclk_at(cycle + 3), flag);
+    expect_flag(flag, 1, "after the first losses, with only LOST and ISSUED read since");
+    gate = events.gate_count - 1;
+    index = next_instant(gate, 0);
+    flag_held(gate, index);
+    index++;
+    sweep_losses(gate, index);
+    index = next_instant(gate, index);
+    loss_unread(check_cycle(gate, index));
+
     note($sformatf("out_ready released with LOST at %0d and ISSUED at %0d", last_lost, last_issued));
     base = lead_model().issued;
     ready_hold_low = 0;
@@ -1713,6 +2316,49 @@ module drx_tb;
     if (model.first_lost < 2 + 32 / LANES)
       fail($sformatf("instant %0d is lost, but the buffers hold instants 2 to %0d", model.first_lost,
                      1 + 32 / LANES));
+
+    // A core reset while bit 3 holds the losses since the last STATUS read.
+    // Reads take their value four cycles after an aclk edge and every loss
+    // comes at the same place in a frame, so one frame phase puts reads at
+    // every other cycle around a loss only. The frame markers move one cycle
+    // later inside the reset, and the reads after it meet the cycles between.
+    rst_n = 0;
+    wait_cycles(16);
+    frame_start = (frame_start + 1) % 4;
+    note($sformatf("frame markers move to cycles equal to %0d modulo 4", frame_start));
+    wait_cycles(16);
+    rst_n = 1;
+    wait_cycles(20);
+    status_at(aclk_at(cycle + 3), flag);
+    expect_flag(flag, 0, "after a core reset that met a pending loss");
+    wait_cycles(20);
+    check_reset_values();
+
+    // fill the buffers again, on the moved frames
+    program_coils(0, 16, 18);
+    set_tones(6000, 20000, 1500, 32'h0100_0000);
+    configure(8, STEP_FAST, 1);
+    pulse_strobe(2);
+    wait_cycles(40);
+    ready_hold_low = 1;
+    raise_gate(2, 7'h52);
+    gate = events.gate_count - 1;
+    index = 32 / LANES + 2;
+    sweep_losses(gate, index);
+
+    // AXI resets: a STATUS read dropped after a loss and one dropped before
+    // a loss, then a reset with no read in flight
+    index = next_instant(gate, index);
+    probe_dropped(check_cycle(gate, index), first_reporting(check_cycle(gate, index)) + 4, 0);
+    index = next_instant(gate, index + 1);
+    probe_dropped(check_cycle(gate, index), first_reporting(check_cycle(gate, index)) - 4, 1);
+    index = next_instant(gate, index + 1);
+    slave_reset_after_loss(check_cycle(gate, index));
+
+    base = lead_model().issued;
+    ready_hold_low = 0;
+    wait_issued(base + 4);
+    lower_gate();
     finish_run();
   endtask
 
