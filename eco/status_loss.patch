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
