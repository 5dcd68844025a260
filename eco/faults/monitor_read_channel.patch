deliberate test bug: ITER_MONITOR[1] reads channel 0's register

--- a/eco/iter_monitor_rtl.patch
+++ b/eco/iter_monitor_rtl.patch
@@ -123,7 +123,7 @@
        6'h0E: register_value = failed_count[2];
        6'h0F: register_value = failed_count[3];
 +      6'h10: register_value = {20'd0, iteration_peak[0], 4'd0, iteration_last[0]};
-+      6'h11: register_value = {20'd0, iteration_peak[1], 4'd0, iteration_last[1]};
++      6'h11: register_value = {20'd0, iteration_peak[0], 4'd0, iteration_last[0]};
 +      6'h12: register_value = {20'd0, iteration_peak[2], 4'd0, iteration_last[2]};
 +      6'h13: register_value = {20'd0, iteration_peak[3], 4'd0, iteration_last[3]};
        default: register_value = '0;
