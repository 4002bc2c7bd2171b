--- a/rtl/fec_pkg.sv
+++ b/rtl/fec_pkg.sv
@@ -1,6 +1,6 @@
 package fec_pkg;
 
   // repair rows, 6 to 10; the partition is hardened at this value
-  localparam int N_ROWS = 10;
+  localparam int N_ROWS = 8;
 
 endpackage
