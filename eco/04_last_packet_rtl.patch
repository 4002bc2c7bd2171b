--- a/rtl/desc_builder.sv
+++ b/rtl/desc_builder.sv
@@ -129,6 +129,13 @@
     end
   end
 
+  // last packet of the window (Interface, East output): the source block
+  // that closes a window at R = 0, or repair row R - 1
+  logic last_packet;
+
+  assign last_packet = beat_valid ? block_closes_window & (beat_repair_count == 4'd0)
+                                  : drain_row == drain_repair_count - 4'd1;
+
   // next beat for the issue stage
   assign next_valid = beat_valid | drain_active;
   assign next_drain = ~beat_valid;
@@ -139,7 +146,7 @@
       next_address      = beat_index;
       next_repair_count = beat_repair_count;
       next_descriptor   = {beat_tag,
-                           1'b0,
+                           last_packet,
                            5'd0,
                            block_end_of_message,
                            beat_index == 6'd63,
@@ -154,7 +161,7 @@
       next_address      = drain_address;
       next_repair_count = drain_repair_count;
       next_descriptor   = {drain_tag,
-                           1'b0,
+                           last_packet,
                            drain_last_block,
                            drain_end_of_message,
                            drain_address == 6'd63,
