--- a/tests/power_intent_top.sv
+++ b/tests/power_intent_top.sv
@@ -55,13 +55,15 @@
   .gated_clk  (register_clock)
 );
 
+// The check reads the path mask itself rather than the estimator's
+// report_active, so that a fault in that term is seen.
 bind loss_estimator power_intent_top #(
   .GATE ("loss average")
 ) u_power_intent (
   .clk        (clk),
   .scan_en    (scan_en),
   .west_rst_n (rst_n),
-  .expected   (!rst_n || report_valid),
+  .expected   (!rst_n || (report_valid && path_mask[report_path])),
   .gated_clk  (average_clock)
 );
 
