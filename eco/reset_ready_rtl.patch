--- a/rtl/dtmb_fec.sv
+++ b/rtl/dtmb_fec.sv
@@ -54,29 +54,33 @@
   // ==========================================================================
 
   logic rst_core;
+  logic rst_core_early;
   logic rst_reg;
   logic rst_crossing;
 
   reset_sync u_core_reset (
-    .clk        (clk_core),
-    .reset_n_in (rst_core_n),
-    .scan_mode  (scan_mode),
-    .reset_out  (rst_core)
+    .clk         (clk_core),
+    .reset_n_in  (rst_core_n),
+    .scan_mode   (scan_mode),
+    .reset_out   (rst_core),
+    .reset_early (rst_core_early)
   );
 
   reset_sync u_reg_reset (
-    .clk        (clk_reg),
-    .reset_n_in (rst_reg_n),
-    .scan_mode  (scan_mode),
-    .reset_out  (rst_reg)
+    .clk         (clk_reg),
+    .reset_n_in  (rst_reg_n),
+    .scan_mode   (scan_mode),
+    .reset_out   (rst_reg),
+    .reset_early ()
   );
 
   // Core side of the register crossing follows the register-port reset
   reset_sync u_crossing_reset (
-    .clk        (clk_core),
-    .reset_n_in (rst_reg_n),
-    .scan_mode  (scan_mode),
-    .reset_out  (rst_crossing)
+    .clk         (clk_core),
+    .reset_n_in  (rst_reg_n),
+    .scan_mode   (scan_mode),
+    .reset_out   (rst_crossing),
+    .reset_early ()
   );
 
   // ==========================================================================
@@ -115,6 +119,7 @@
   llr_ingest u_ingest (
     .clk             (clk_core),
     .rst             (rst_core),
+    .rst_early       (rst_core_early),
     .llr_valid       (llr_valid),
     .llr_ready       (llr_ready),
     .llr_data        (llr_data),
--- a/rtl/llr_ingest.sv
+++ b/rtl/llr_ingest.sv
@@ -5,6 +5,7 @@
 module llr_ingest (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_early,
 
   // LLR port
   input  logic         llr_valid,
@@ -235,8 +236,10 @@
 
   assign ready_next = transfer ? ready_with_beat : ready_no_beat;
 
+  // The reset synchronizer's first plain stage clears ready one edge before
+  // rst arrives, so no beat is transferred at an edge that resets the ingest.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_early) begin
       ready_q <= 1'b0;
     end else begin
       ready_q <= ready_next;
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -6,7 +6,8 @@
   input  logic clk,
   input  logic reset_n_in,
   input  logic scan_mode,
-  output logic reset_out
+  output logic reset_out,
+  output logic reset_early
 );
 
   // Asynchronous stages
@@ -35,4 +36,7 @@
   // Tester controls the reset directly in scan mode
   assign reset_out = scan_mode ? ~reset_n_in : hold2;
 
+  // One edge ahead of reset_out, for a port that must close at the first edge of the reset
+  assign reset_early = scan_mode ? ~reset_n_in : hold1;
+
 endmodule
