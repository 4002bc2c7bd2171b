--- a/rtl/irrawaddy_fec.sv
+++ b/rtl/irrawaddy_fec.sv
@@ -127,6 +127,7 @@
     .lr_path    (lr_data[3:0]),
     .lr_sample  (lr_data[15:8]),
     .loss_shift (loss_shift),
+    .path_mask  (path_mask),
     .losses     (losses)
   );
 
--- a/rtl/loss_estimator.sv
+++ b/rtl/loss_estimator.sv
@@ -6,6 +6,7 @@
   input  logic [3:0]       lr_path,
   input  logic [7:0]       lr_sample,
   input  logic [2:0]       loss_shift,
+  input  logic [15:0]      path_mask,
   output logic [15:0][7:0] losses
 );
 
@@ -27,6 +28,14 @@
     report_sample <= lr_sample;
   end
 
+  // A report of a path that is not active is dropped: no average changes.
+  // The mask is read in the cycle after the report is taken, as the shift
+  // is, so a report taken in the cycle of a PATH_MASK write sees the old
+  // mask and one taken a cycle later the new one.
+  logic report_active;
+
+  assign report_active = report_valid & path_mask[report_path];
+
   // moving average of the reported path
   logic [15:0][11:0] averages;
   logic [11:0]       average;
@@ -42,12 +51,12 @@
   // fits in twelve bits.
   assign updated = average + step;
 
-  // The averages are clocked only in reset and on reports.
+  // The averages are clocked only in reset and on reports of active paths.
   logic average_clock;
 
   clock_gate u_average_gate (
     .clk         (clk),
-    .enable      (~rst_n | report_valid),
+    .enable      (~rst_n | report_active),
     .test_enable (scan_en),
     .gated_clk   (average_clock)
   );
@@ -55,7 +64,7 @@
   always_ff @(posedge average_clock) begin
     if (!rst_n) begin
       averages <= '0;
-    end else if (report_valid) begin
+    end else if (report_active) begin
       averages[report_path] <= updated;
     end
   end
