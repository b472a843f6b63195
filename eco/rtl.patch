--- a/rtl/clutter_filter.sv
+++ b/rtl/clutter_filter.sv
@@ -3,6 +3,8 @@
 // (accumulator minus background, 6 fraction bits) gives the magnitude and the crossing flag of
 // each bin, and the background moves towards the accumulator by foreground / 2^k, rounded half up.
 // A LOAD dump reads the background as zero with k = 0, so it writes the accumulator itself.
+// In a DETECT dump a bin that crosses the threshold keeps its background, since its half of the
+// background write is masked.
 module clutter_filter (
   input  logic             clk,
   input  logic             rst_n,
@@ -59,8 +61,8 @@
   logic [3:0]       d4_round;
   logic [3:0][31:0] d4_background;
 
-  // The four half-word mask registers stay as separate flops with their fanout, because the
-  // revised design feeds their D inputs from the D4 crossing flags by a layout ECO.
+  // A bin that crosses the threshold keeps its background, so its half of the write is masked.
+  // The crossing flags are set in DETECT dumps only, which leaves LOAD and LEARN unmasked.
   (* keep *)
   logic [3:0]       background_mask;
 
@@ -184,7 +186,7 @@
     if (!rst_n) begin
       background_mask <= '0;
     end else begin
-      background_mask <= '1;
+      background_mask <= ~crossing;
     end
   end
 
