--- a/rtl/tile/drx_word_port.sv
+++ b/rtl/tile/drx_word_port.sv
@@ -16,6 +16,7 @@
   logic [LANES-1:0] grant;
   logic             lane_bit;
   logic [63:0]      chosen;
+  logic             ready_seen;
 
   // Take a lane's word only into an empty register, so that word_ready
   // reaches no enable. A word can leave every other cycle.
@@ -42,13 +43,22 @@
 
   assign lane_ready = grant & {LANES{empty}};
 
+  // Note a word_ready that met a word, so that the spine's ready reaches a
+  // flop at the tile's edge and the word leaves on the flop's output.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      ready_seen <= 1'b0;
+    else
+      ready_seen <= word_valid & word_ready;
+  end
+
   // Register the word with the lane index in bit 11
   always_ff @(posedge clk) begin
     if (!rst_n)
       word_valid <= 1'b0;
     else if (empty)
       word_valid <= |lane_valid;
-    else if (word_ready)
+    else if (ready_seen)
       word_valid <= 1'b0;
   end
 
