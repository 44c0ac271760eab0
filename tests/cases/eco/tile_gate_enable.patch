--- a/rtl/tile/drx_coef_hold.sv
+++ b/rtl/tile/drx_coef_hold.sv
@@ -13,7 +13,7 @@
     logic        tap_clk;
     logic [63:0] word;
 
-    assign enable = coef_valid & (coef_addr == 3'(k));
+    assign enable = coef_valid & (coef_addr == 3'(7 - k));
 
     drx_clock_gate u_gate (
       .clk         (clk),
