--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -1037,6 +1037,12 @@
         #(clk_period * 0.3);
         repeat (rng.range(8, 16)) @(posedge clk);
         #(clk_period * 0.4);
+
+        // rst_n stays low for 2 pclk cycles, until the APB side has cleared the bridge's request
+        while ($realtime < 2.0 * PCLK_PERIOD) begin
+          @(posedge clk);
+          #(clk_period * 0.4);
+        end
         release_core_reset();
       end
       begin
@@ -2161,9 +2167,9 @@
 
     fills_allowed = 1;
 
-    // both resets together from the random start state
+    // both resets together from the random start state, rst_n for 2 pclk cycles
     fork
-      pulse_core_reset(8, 0.3, 0.4);
+      pulse_core_reset(int'($ceil(2.0 * PCLK_PERIOD / clk_period)), 0.3, 0.4);
       begin
         @(posedge clk);
         #(clk_period * 0.3);
