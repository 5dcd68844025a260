--- a/rtl/dtmb_fec.sv
+++ b/rtl/dtmb_fec.sv
@@ -395,9 +395,32 @@
     .bch_event      (bch_event),
     .bch_channel    (bch_channel),
     .bch_corrected  (bch_corrected),
-    .bch_failed     (bch_failed)
+    .bch_failed     (bch_failed),
+    .done_iterations (done_iterations)
   );
 
+  // The register file samples done_iterations at the BCH event, so no second
+  // done may fall between a codeword's done and its event. A core reset in
+  // those cycles drops the event and clears the wait.
+  logic verdict_pending;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      verdict_pending <= 1'b0;
+    end else if (done) begin
+      verdict_pending <= 1'b1;
+    end else if (bch_event) begin
+      verdict_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core && done) begin
+      assert (!verdict_pending)
+        else $error("dtmb_fec: done before the BCH event of the codeword before it");
+    end
+  end
+
   // ==========================================================================
   // Scan
   // ==========================================================================
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,7 +29,8 @@
   input  logic        bch_event,
   input  logic [1:0]  bch_channel,
   input  logic [3:0]  bch_corrected,
-  input  logic [3:0]  bch_failed
+  input  logic [3:0]  bch_failed,
+  input  logic [3:0]  done_iterations
 );
 
   localparam logic [31:0] ID_VALUE = 32'hD7B0_FEC1;
@@ -119,6 +120,7 @@
   logic write_ingest;
   logic [3:0] write_corrected;
   logic [3:0] write_failed;
+  logic [3:0] write_monitor;
 
   assign write_control   = perform & sample_write & (sample_word == 6'h01);
   assign write_iteration = perform & sample_write & (sample_word == 6'h02);
@@ -128,6 +130,7 @@
     for (int c = 0; c < 4; c++) begin
       write_corrected[c] = perform & sample_write & (sample_word == 6'(8 + c));
       write_failed[c]    = perform & sample_write & (sample_word == 6'(12 + c));
+      write_monitor[c]   = perform & sample_write & (sample_word == 6'(16 + c));
     end
   end
 
@@ -212,6 +215,55 @@
   end
 
   // ==========================================================================
+  // Iteration monitor
+  // ==========================================================================
+
+  // done_iterations holds the decoded codeword's count until the next done,
+  // which comes thousands of cycles after this codeword's BCH event.
+  logic [3:0] monitor_update;
+  logic [3:0] iteration_last [4];
+  logic [3:0] iteration_peak [4];
+
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      monitor_update[c] = bch_event && bch_channel == 2'(c);
+    end
+  end
+
+  // A write clears first, so a write and an update in one cycle leave n.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int c = 0; c < 4; c++) begin
+        iteration_last[c] <= '0;
+        iteration_peak[c] <= '0;
+      end
+    end else begin
+      for (int c = 0; c < 4; c++) begin
+        if (monitor_update[c] && write_monitor[c]) begin
+          iteration_last[c] <= done_iterations;
+          iteration_peak[c] <= done_iterations;
+        end else if (monitor_update[c]) begin
+          iteration_last[c] <= done_iterations;
+          if (done_iterations > iteration_peak[c]) begin
+            iteration_peak[c] <= done_iterations;
+          end
+        end else if (write_monitor[c]) begin
+          iteration_last[c] <= '0;
+          iteration_peak[c] <= '0;
+        end
+      end
+    end
+  end
+
+  // Write and update in one cycle
+  for (genvar c = 0; c < 4; c++) begin : g_monitor_rule
+    assert property (@(posedge clk) disable iff (rst)
+      monitor_update[c] && write_monitor[c] |=>
+        iteration_last[c] == $past(done_iterations) && iteration_peak[c] == $past(done_iterations))
+      else $error("reg_file: ITER_MONITOR[%0d] after a write and an update in one cycle", c);
+  end
+
+  // ==========================================================================
   // Read multiplexer
   // ==========================================================================
 
@@ -231,6 +283,10 @@
       6'h0D: register_value = failed_count[1];
       6'h0E: register_value = failed_count[2];
       6'h0F: register_value = failed_count[3];
+      6'h10: register_value = {20'd0, iteration_peak[0], 4'd0, iteration_last[0]};
+      6'h11: register_value = {20'd0, iteration_peak[1], 4'd0, iteration_last[1]};
+      6'h12: register_value = {20'd0, iteration_peak[2], 4'd0, iteration_last[2]};
+      6'h13: register_value = {20'd0, iteration_peak[3], 4'd0, iteration_last[3]};
       default: register_value = '0;
     endcase
   end
