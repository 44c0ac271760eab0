--- a/rtl/top/drx_regs.sv
+++ b/rtl/top/drx_regs.sv
@@ -123,6 +123,7 @@
   logic                         serve_nco_read;
   logic [31:0]                  register_value;
   logic [7:0]                   revision;
+  logic                         swap_asked;
   logic [31:0]                  holding;
   logic                         centre_write_done;
   logic                         centre_write_error;
@@ -280,12 +281,22 @@
         else
           rate <= write_value[6:0];
       end
-      swap_request <= serve_write && write_kind == WRITE_BANK && write_value[0];
+      swap_request <= serve_write && write_kind == WRITE_BANK && write_value[0]
+                      && !swap_pending && !swap_asked;
       coef_write <= serve_write && write_kind == WRITE_COEF_HI;
       centre_write_done <= serve_write;
     end
   end
 
+  // Ask for a bank swap once: not while one is pending, and not in the
+  // cycle after a request, before the sequence timing shows it pending.
+  always_ff @(posedge clk) begin
+    if (!rst_n[0])
+      swap_asked <= 1'b0;
+    else
+      swap_asked <= swap_request;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n[1])
       step <= STEP_RESET;
--- a/rtl/top/drx_top_pkg.sv
+++ b/rtl/top/drx_top_pkg.sv
@@ -20,7 +20,7 @@
 
   // identification, with the metal revision in bits 7:0
   localparam logic [23:0] BLOCK_NAME = 24'h445258;
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
   localparam logic [31:0] BLOCK_ID = {BLOCK_NAME, METAL_REVISION};
 
   // register map
