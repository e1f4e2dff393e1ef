Deliberate fault for the functional equivalence check's negative run: the core side takes an APB-side phase as a reset request in functional mode too.
--- a/rtl/compositor/crossing_reset.sv
+++ b/rtl/compositor/crossing_reset.sv
@@ -77,7 +77,7 @@
   // The pins bypass the synchronizers in test mode, so a short pulse can fall between the edges of one clock. An
   // APB-side phase seen while the core side is out of reset then takes the core side into reset, and the core side
   // seen not ready while the APB side is idle and holds no clear starts an APB-side phase.
-  assign clk_request_test_n = clk_request_n && !(test_mode && pclk_phase_sync && !clk_in_reset);
+  assign clk_request_test_n = clk_request_n && !(pclk_phase_sync && !clk_in_reset);
   assign clk_not_ready_test = test_mode && !clk_ready_sync;
   assign pclk_request_test_n = pclk_request_n && !(clk_not_ready_test && !pclk_cleared);
 
