--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,7 +50,9 @@
                                                  the stream goes on from the next beat; packets after the reset;
                                                  reset values read in the first clk_reg cycle after the reset;
                                                  at the end a core reset with scan_mode high, where llr_ready
-                                                 falls on the first rising edge
+                                                 falls on the first rising edge, then eight core resets while
+                                                 the ingest hunts and a beat is offered at every edge, with
+                                                 llr_ready low at the third rising edge
    +test=dropped_beat +seed=6       dropped_beat one beat missing; packets and INGEST_ERRORS as the case gives
    +test=stream_reset +seed=7       rates        core reset while ts_tready is held low in mid-packet; ts_tvalid
                                                  falls without ts_tlast; the first three codewords again from the
@@ -100,9 +102,9 @@
   16, and STATUS must read 0.
 * pass_out equals pass_in of two clk_fab cycles earlier from the third rising
   edge of clk_fab, through both resets. pass_in is random from time 0.
-* llr_ready and ts_tvalid are low at every rising clk_core edge from the
-  fourth after rst_core_n falls to the third after it rises, and llr_ready is
-  high at the eighth edge after it rises.
+* llr_ready is low at every rising clk_core edge from the third after
+  rst_core_n falls, and ts_tvalid from the fourth, to the third after it
+  rises. llr_ready is high at the eighth edge after it rises.
 * llr_ready and every stream output change only at the time of a rising
   clk_core edge, and reg_ack and reg_rdata only at a rising clk_reg edge. The
   resets that a run applies after power-up fall and rise at a random phase of
--- a/tb/dtmb_fec_tb.sv
+++ b/tb/dtmb_fec_tb.sv
@@ -18,6 +18,8 @@
   localparam int  READY_RISE_CYCLES  = 4;
   localparam int  PREFIX_CODEWORDS   = 3;
   localparam int  WORKLOAD_CODEWORDS = 5;
+  localparam int  HUNTING_RESETS     = 8;
+  localparam int  HUNTING_BEATS      = 256;
 
   localparam real FAB_PERIOD_NS      = 1.25;
   localparam real REG_PERIOD_NS      = 10.0;
@@ -227,6 +229,7 @@
   int            take_target;
   int            expect_target;
   longint        last_take_cycle;
+  logic          offer_in_reset;
 
   // Receiver
   logic          power_up_done;
@@ -349,7 +352,8 @@
 
     state = next_state(feed_random);
     feed_random <= state;
-    if (rst_core_n === 1'b1 && next < feed_end && next < BEAT_DEPTH && int'(state[38:32] % 100) >= feed_gap_percent) begin
+    if ((rst_core_n === 1'b1 || offer_in_reset) && next < feed_end && next < BEAT_DEPTH
+        && int'(state[38:32] % 100) >= feed_gap_percent) begin
       llr_valid       <= 1'b1;
       llr_data        <= case_beats[next][634:0];
       llr_channel     <= case_beats[next][636:635];
@@ -868,6 +872,51 @@
     end
   endtask
 
+  // Core resets while the ingest hunts with the decoder free and a beat without frame start is offered at
+  // every edge, also in the reset. The synchronized reset acts from the third rising edge after rst_core_n
+  // falls, so a beat taken there would be lost inside the reset. Beats taken at the first two edges may be.
+  task automatic hunting_resets();
+    int base;
+    int low_count;
+
+    base = BEAT_DEPTH - HUNTING_BEATS;
+    for (int beat = 0; beat < HUNTING_BEATS; beat++) begin
+      case_beats[base + beat] = case_beats[beat % beat_count];
+      case_beats[base + beat][642] = 1'b0;
+    end
+    offer_in_reset = 1'b1;
+    start_feed(base, BEAT_DEPTH, 0);
+
+    low_count = 0;
+    for (int index = 0; index < HUNTING_RESETS; index++) begin
+      @(negedge clk_core);
+      if (llr_ready !== 1'b1 || llr_valid !== 1'b1) begin
+        report($sformatf("hunting reset %0d: llr_ready %b llr_valid %b at the edge before rst_core_n falls", index,
+                         llr_ready, llr_valid));
+      end
+      core_reset_edge(1'b0);
+
+      // At the falling edge after the second rising one, llr_ready holds what the third samples
+      repeat (2) @(posedge clk_core);
+      @(negedge clk_core);
+      if (llr_valid !== 1'b1) begin
+        report($sformatf("hunting reset %0d: no beat offered at the third edge after rst_core_n fell", index));
+      end
+      if (llr_ready !== 1'b0) begin
+        report($sformatf("hunting reset %0d: llr_ready %b at the third edge after rst_core_n fell", index, llr_ready));
+      end else begin
+        low_count = low_count + 1;
+      end
+
+      repeat (2) @(negedge clk_core);
+      core_reset_edge(1'b1);
+      repeat (8) @(negedge clk_core);
+    end
+    offer_in_reset = 1'b0;
+    feed_end       = 0;
+    $display("NOTE hunting resets: llr_ready low at the third edge in %0d of %0d", low_count, HUNTING_RESETS);
+  endtask
+
   // Core reset while ts_tready is held low in mid-packet, then the first codewords again
   task automatic run_stream_reset();
     int first_packet_beats;
@@ -1411,6 +1460,7 @@
     feed_gap_percent = 0;
     beats_taken      = 0;
     last_take_cycle  = 0;
+    offer_in_reset   = 1'b0;
     power_up_done    = 1'b0;
     ready_mode       = READY_ALWAYS;
     stall_percent    = 0;
@@ -1450,7 +1500,10 @@
 
     case (test_name)
       "workload":      run_workload();
-      "core_reset":    run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        hunting_resets();
+      end
       "stream_reset":  run_stream_reset();
       "reg_reset":     run_reg_reset();
       "backpressure":  run_backpressure();
--- a/tb/ingest_rule_check.sv
+++ b/tb/ingest_rule_check.sv
@@ -14,7 +14,7 @@
   output int         errors
 );
 
-  localparam int QUIET_EDGE = 4;
+  localparam int QUIET_EDGE = 3;
   localparam int OPEN_EDGE  = 4;
   localparam int READY_EDGE = 8;
   localparam int BEATS      = 59;
@@ -87,7 +87,8 @@
       high_edges = (high_edges < 1000) ? high_edges + 1 : high_edges;
     end
 
-    // Quiet in reset, open on time after it
+    // Quiet in reset, open on time after it. The first rising edge after rst_core_n falls is edge 1, and the
+    // synchronized reset acts from edge 3, so llr_ready must be low there already.
     if (in_reset && low_edges >= QUIET_EDGE && llr_ready !== 1'b0) begin
       report($sformatf("llr_ready %b at edge %0d after rst_core_n fell", llr_ready, low_edges));
     end
