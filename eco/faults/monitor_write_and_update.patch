deliberate test bug: a write and an update of ITER_MONITOR in one cycle take the update alone, so PEAK keeps its larger value

--- a/eco/iter_monitor_rtl.patch
+++ b/eco/iter_monitor_rtl.patch
@@ -90,7 +90,7 @@
 +      end
 +    end else begin
 +      for (int c = 0; c < 4; c++) begin
-+        if (monitor_update[c] && write_monitor[c]) begin
++        if (1'b0) begin
 +          iteration_last[c] <= done_iterations;
 +          iteration_peak[c] <= done_iterations;
 +        end else if (monitor_update[c]) begin
