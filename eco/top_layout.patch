RTL from which the top is laid out: rtl/ before the register file's first_n change (commit
cfb3169). Applied to a copy of rtl/ by make top-layout-rtl. Generated with
git diff -R cfb3169 -- rtl in the commit that holds the change.

diff --git b/rtl/ahb_regfile.sv a/rtl/ahb_regfile.sv
index 6c53e33..dc24ac7 100644
--- b/rtl/ahb_regfile.sv
+++ a/rtl/ahb_regfile.sv
@@ -3,9 +3,7 @@
 // response. The first hclk edge after hresetn rises still looks like reset to every synchronized flop,
 // so the address phase lands in registers without reset and a write wins over the synchronous reset.
 // An access presented in the cycle in which hresetn rises is then served like any other: a legal one
-// in its only data cycle, an illegal one with the two-cycle ERROR. first_n, from a flop beside the
-// hclk reset synchronizer's chain, enables the response and the writes: it falls at once with
-// hresetn, so the registers without reset have no effect while hresetn is low.
+// in its only data cycle, an illegal one with the two-cycle ERROR.
 module ahb_regfile #(
   parameter int          CHANNELS = 8,
   parameter logic [31:0] IDENTITY = 32'h4650_5401,
@@ -16,7 +14,6 @@ module ahb_regfile #(
 ) (
   input  logic                   hclk,
   input  logic                   reset_n,
-  input  logic                   first_n,
 
   input  logic                   hsel,
   input  logic [11:0]            haddr,
@@ -109,12 +106,11 @@ module ahb_regfile #(
   logic write_enable;
 
   // The response follows the access out of reset and after the address phase at the first edge
-  // after hresetn. first_n falls at once with hresetn, also within a data cycle, so at every hclk
-  // edge while hresetn is low hreadyout is high, hresp low and no write takes effect, whatever the
-  // registers without reset hold.
-  assign respond = first_n & (reset_n | access_in_reset);
+  // after hresetn. The synchronized reset falls at once with hresetn, so hreadyout is high and
+  // hresp low there whatever the address registers hold.
+  assign respond = reset_n | access_in_reset;
   assign error_first = respond & access_valid & ~access_ok & ~error_second;
-  assign write_enable = first_n & access_valid & access_ok & access_write;
+  assign write_enable = access_valid & access_ok & access_write;
   assign hreadyout = ~error_first;
   assign hresp = respond & access_valid & ~access_ok;
 
diff --git b/rtl/fpt_top.sv a/rtl/fpt_top.sv
index 9e616b9..c156c63 100644
--- b/rtl/fpt_top.sv
+++ a/rtl/fpt_top.sv
@@ -53,27 +53,21 @@ module fpt_top (
   // Resets
   logic core_synced_n;
   logic host_reset_n;
-  logic host_first_n;
 
   reset_sync u_core_reset_sync (
     .clk       (clk_core),
     .reset_in_n(rst_core_n),
     .test_mode (test_mode),
-    .reset_n   (core_synced_n),
-    .first_n   ()
+    .reset_n   (core_synced_n)
   );
 
   // The hclk side is released straight from its synchronizer, so that the register file is out
-  // of reset at the second hclk edge after hresetn rises. first_n, from a flop beside the chain,
-  // enables the register file's response and writes, so that they stop at once when hresetn falls.
-  reset_sync #(
-    .FIRST     (1'b1)
-  ) u_host_reset_sync (
+  // of reset at the second hclk edge after hresetn rises
+  reset_sync u_host_reset_sync (
     .clk       (hclk),
     .reset_in_n(hresetn),
     .test_mode (test_mode),
-    .reset_n   (host_reset_n),
-    .first_n   (host_first_n)
+    .reset_n   (host_reset_n)
   );
 
   // The clk_core reset spreads from the centre of the die through one register for each half and
@@ -142,7 +136,6 @@ module fpt_top (
   ) u_regfile (
     .hclk            (hclk),
     .reset_n         (host_reset_n),
-    .first_n         (host_first_n),
     .hsel            (hsel),
     .haddr           (haddr),
     .htrans          (htrans),
diff --git b/rtl/reset_sync.sv a/rtl/reset_sync.sv
index a5e4495..98a41f7 100644
--- b/rtl/reset_sync.sv
+++ a/rtl/reset_sync.sv
@@ -1,18 +1,9 @@
-// Reset synchronizer: asynchronous assertion, release after two edges. Each stage but the last
-// feeds only the next one.
-//
-// With FIRST set, first_n comes from a flop of its own beside the chain: low at once with the
-// pin, and high from the first edge after the release. That flop holds the inverse (in_reset, set
-// by the reset and cleared by the first edge), so that synthesis does not merge it with the
-// chain's first stage, whose function it has. Without FIRST, first_n is reset_n.
-module reset_sync #(
-  parameter bit FIRST = 1'b0
-) (
+// Reset synchronizer: asynchronous assertion, release after two edges
+module reset_sync (
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_n,
-  output logic first_n
+  output logic reset_n
 );
 
   logic [1:0] stage;
@@ -28,20 +19,4 @@ module reset_sync #(
   // In test mode the pin drives the users directly, so that the tester controls the reset
   assign reset_n = test_mode ? reset_in_n : stage[1];
 
-  if (FIRST) begin : g_first
-    logic in_reset;
-
-    always_ff @(posedge clk or negedge reset_in_n) begin
-      if (!reset_in_n) begin
-        in_reset <= 1'b1;
-      end else begin
-        in_reset <= 1'b0;
-      end
-    end
-
-    assign first_n = test_mode ? reset_in_n : ~in_reset;
-  end else begin : g_no_first
-    assign first_n = reset_n;
-  end
-
 endmodule
