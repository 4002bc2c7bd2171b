--- a/rtl/desc_builder.sv
+++ b/rtl/desc_builder.sv
@@ -27,6 +27,8 @@
   logic [5:0]  drain_address;
   logic [3:0]  drain_repair_count;
   logic [4:0]  drain_last_block;
+  logic [23:0] drain_tag;
+  logic        drain_end_of_message;
   logic [15:0] window_number;
   logic        window_closes;
   logic        drain_row_ends;
@@ -61,10 +63,13 @@
     end
   end
 
+  // fields of the closing beat, kept for the drain
   always_ff @(posedge clk) begin
     if (window_closes) begin
-      drain_repair_count <= beat_repair_count;
-      drain_last_block   <= block_index;
+      drain_repair_count   <= beat_repair_count;
+      drain_last_block     <= block_index;
+      drain_tag            <= beat_tag;
+      drain_end_of_message <= block_end_of_message;
     end
   end
 
@@ -148,10 +153,10 @@
       next_first_block  = 1'b0;
       next_address      = drain_address;
       next_repair_count = drain_repair_count;
-      next_descriptor   = {24'd0,
+      next_descriptor   = {drain_tag,
                            1'b0,
                            drain_last_block,
-                           1'b0,
+                           drain_end_of_message,
                            drain_address == 6'd63,
                            drain_address == 6'd0,
                            drain_repair_count,
