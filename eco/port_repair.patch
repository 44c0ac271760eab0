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
