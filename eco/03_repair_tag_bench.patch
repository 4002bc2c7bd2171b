--- a/tb/irrawaddy_fec_tb.sv
+++ b/tb/irrawaddy_fec_tb.sv
@@ -199,6 +199,8 @@
   bit vector_mode;
   int vector_base;
   int vector_blocks;
+  int message_plan [$];
+  int close_repairs [$];
 
   // message buffer state
   int gen_beat;
@@ -210,6 +212,7 @@
   bit [511:0] item_data;
   bit [63:0] item_desc;
   int mb_windows_sent;
+  bit mb_window_ended;
   int mb_idle_left;
   bit [511:0] insert_data [$];
   bit [63:0] insert_desc [$];
@@ -248,6 +251,9 @@
   longint ready_check_from;
   longint east_check_from;
   longint last_config_accept;
+  bit previous_accept_closed;
+  int config_after_close;
+  int reserved_after_close;
 
   // loss report knobs and state
   bit lr_enabled;
@@ -309,6 +315,7 @@
   bit [63:0] east_desc [longint];
   int window_repairs_log [int];
   int window_blocks_log [int];
+  bit window_eom_log [int];
   longint window_open_log [int];
   int model_windows_closed;
   int model_beats_accepted;
@@ -325,6 +332,9 @@
   int drain_gaps;
   bit in_drain;
   longint last_source_east;
+  bit [23:0] closing_tag_east;
+  bit closing_eom_east;
+  int repair_beats_checked;
   int repair_windows_seen;
   longint window_start_cycle [int];
   longint window_start_count [int];
@@ -393,6 +403,7 @@
 
   // message buffer
   function automatic int draw_message_length();
+    if (message_plan.size() > 0) return message_plan.pop_front();
     if (chance(message_long_percent)) return random_range(WINDOW_BLOCKS, 70);
     return random_range(message_min_blocks, message_max_blocks);
   endfunction
@@ -495,6 +506,7 @@
 
   task automatic mb_advance();
     mb_item_ready = 1'b0;
+    mb_window_ended = 1'b0;
     gen_beat++;
     if (gen_beat == BEATS) begin
       gen_beat = 0;
@@ -503,7 +515,15 @@
       if (gen_block_eom || gen_block == WINDOW_BLOCKS) begin
         gen_block = 0;
         mb_windows_sent++;
+        mb_window_ended = 1'b1;
         if (mb_stop_after_windows > 0 && mb_windows_sent >= mb_stop_after_windows) mb_stopped = 1'b1;
+
+        // the next window's R, after a reserved beat on every other window
+        if (close_repairs.size() > 0) begin
+          if (mb_windows_sent % 2 == 1) push_reserved();
+          push_config(1, (32'(close_repairs[0]) << 8) | 32'(close_repairs[0]), 1'b0);
+          void'(close_repairs.pop_front());
+        end
       end
     end
   endtask
@@ -704,19 +724,26 @@
         dut_beats_accepted++;
       end
       if (config_now) last_config_accept = cycle;
+      if (previous_accept_closed && config_now) config_after_close++;
+      if (previous_accept_closed && offer_desc[1]) reserved_after_close++;
+      previous_accept_closed = 1'b0;
       if (offer_source == OFFER_INSERT) begin
         void'(insert_data.pop_front());
         void'(insert_desc.pop_front());
         void'(insert_late.pop_front());
       end else if (offer_source == OFFER_DATA) begin
         mb_advance();
+        previous_accept_closed = mb_window_ended;
       end
     end else if (!reset_now && (mb_item_ready || insert_desc.size() > 0)) begin
       stall_cycles++;
     end else begin
       stall_cycles = 0;
     end
-    if (reset_now) mb_restart();
+    if (reset_now) begin
+      mb_restart();
+      previous_accept_closed = 1'b0;
+    end
 
     rst_n = !reset_now;
     mb_valid = offer_valid;
@@ -868,7 +895,7 @@
     end
   endtask
 
-  task automatic model_close_window();
+  task automatic model_close_window(bit [23:0] last_tag);
     bit [511:0] word;
     int path;
     for (int row = 0; row < model_window_repairs; row++) begin
@@ -876,13 +903,14 @@
       for (int beat = 0; beat < BEATS; beat++) begin
         for (int j = 0; j < BEAT_BYTES; j++) word[8 * j +: 8] = repair_acc[row][beat][j];
         expect_east(cycle + REPAIR_LATENCY + BEATS * row + beat, word,
-                    east_descriptor(1, path, model_window_id, row, model_window_repairs, beat == 0, beat == BEATS - 1, 1'b0,
-                                    model_block - 1, 24'd0));
+                    east_descriptor(1, path, model_window_id, row, model_window_repairs, beat == 0, beat == BEATS - 1,
+                                    model_block_eom, model_block - 1, last_tag));
       end
     end
     model_drain_left = BEATS * model_window_repairs;
     model_repair_beats += BEATS * model_window_repairs;
     window_blocks_log[model_window_id] = model_block;
+    window_eom_log[model_window_id] = model_block_eom;
     model_window_open = 1'b0;
     model_windows_closed++;
   endtask
@@ -914,7 +942,7 @@
     if (model_beat == BEATS) begin
       model_beat = 0;
       model_block++;
-      if (last_of_window) model_close_window();
+      if (last_of_window) model_close_window(desc[63:40]);
     end
   endtask
 
@@ -993,8 +1021,18 @@
           report_error($sformatf("tx_desc reserved bits set: %s", descriptor_text(seen_tx_desc)));
         end
         if (seen_tx_desc[0] === 1'b0 && seen_tx_desc[38:34] !== 5'd0) report_error("source beat with a block count");
-        if (seen_tx_desc[0] === 1'b1 && (seen_tx_desc[33] !== 1'b0 || seen_tx_desc[63:40] !== 24'd0)) begin
-          report_error("repair beat with end of message or tag");
+
+        // repair beats repeat the tag and end of message of the window's last source beat
+        if (seen_tx_desc[0] === 1'b0 && seen_tx_desc[32] === 1'b1 && (seen_tx_desc[33] === 1'b1 || seen_tx_desc[26:22] === 5'd31)) begin
+          closing_tag_east = seen_tx_desc[63:40];
+          closing_eom_east = seen_tx_desc[33];
+        end
+        if (seen_tx_desc[0] === 1'b1) begin
+          if (seen_tx_desc[63:40] !== closing_tag_east || seen_tx_desc[33] !== closing_eom_east) begin
+            report_error($sformatf("repair beat %s, the window's last source beat had tag %06h eom %0d",
+                                   descriptor_text(seen_tx_desc), closing_tag_east, closing_eom_east));
+          end
+          repair_beats_checked++;
         end
       end
       if (cycle >= east_low_from && cycle <= east_low_until && seen_tx_valid !== 1'b0) begin
@@ -1170,6 +1208,7 @@
     vector_base = 0;
     vector_blocks = 1;
     mb_windows_sent = 0;
+    mb_window_ended = 1'b0;
     mb_restart();
     item_data = '0;
     item_desc = '0;
@@ -1202,6 +1241,9 @@
     ready_check_from = 2;
     east_check_from = 6;
     last_config_accept = -100;
+    previous_accept_closed = 1'b0;
+    config_after_close = 0;
+    reserved_after_close = 0;
 
     lr_enabled = 1'b0;
     lr_percent = 0;
@@ -1244,6 +1286,9 @@
     drain_gaps = 0;
     in_drain = 1'b0;
     last_source_east = 0;
+    closing_tag_east = 24'd0;
+    closing_eom_east = 1'b0;
+    repair_beats_checked = 0;
     repair_windows_seen = 0;
 
     vector_compare = 1'b0;
@@ -1530,6 +1575,55 @@
     print_latency_figures();
   endtask
 
+  task automatic test_repair_tag();
+    int lengths [$];
+    int repairs [$];
+    cycle_limit = 14000;
+    mac_pool = 1024;
+    eom_noise = 1'b1;
+    wait_released();
+
+    // Two full windows, the second closed by a marked 32nd block, then short
+    // windows. After each of the first nine windows a configuration beat sets
+    // the next R, and every other time a reserved beat comes first. The last
+    // three windows follow each other with nothing between them.
+    lengths = '{64, 1, 2, 1, 1, 3, 2, 1, 2, 2, 2};
+    repairs = '{1, N_ROWS, 0, 3, 0, 0, 1, N_ROWS, 0, 2, 2, 2};
+    foreach (lengths[i]) message_plan.push_back(lengths[i]);
+    for (int window = 1; window < 10; window++) close_repairs.push_back(repairs[window]);
+    push_config(1, (32'(repairs[0]) << 8) | 32'(repairs[0]), 1'b0);
+    start_traffic(12);
+    finish_traffic();
+    require(window_blocks_log[0] == WINDOW_BLOCKS && !window_eom_log[0], "window 0 closed by its 32nd block");
+    require(window_blocks_log[1] == WINDOW_BLOCKS && window_eom_log[1], "window 1 closed by a marked 32nd block");
+    foreach (repairs[window]) require_repairs(window, repairs[window]);
+    require(config_after_close == 4 && reserved_after_close == 5,
+            $sformatf("%0d configuration and %0d reserved beats directly after a window's last beat", config_after_close,
+                      reserved_after_close));
+
+    // reset five cycles after a window's last beat, before its drain, then in mid-drain
+    message_min_blocks = 1;
+    message_max_blocks = 1;
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_released();
+      push_config(1, 32'h0000_0303, 1'b0);
+      start_traffic(1000);
+      anchor_kind = ANCHOR_WINDOW_END;
+      anchor_offset = phase == 0 ? 5 : 100;
+      anchor_length = 4;
+      wait_reset_begins(phase + 1);
+    end
+
+    // the first windows after the reset carry their own tags
+    wait_released();
+    push_config(1, 32'h0000_0202, 1'b0);
+    start_traffic(2);
+    finish_traffic();
+    require(resets_done == 2 && model_window_next == 2, "two windows after the second reset");
+    $display("repair tags: %0d repair beats checked on the east pins", repair_beats_checked);
+    print_latency_figures();
+  endtask
+
   task automatic test_config();
     cycle_limit = 30000;
     mac_pool = 1024;
@@ -1888,6 +1982,7 @@
       "credits_400g": test_credits_400g();
       "packet_mac": test_packet_mac();
       "windows": test_windows();
+      "repair_tag": test_repair_tag();
       "config": test_config();
       "loss": test_loss();
       "reset_sweep": test_reset_sweep();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -3,6 +3,9 @@
 +test=credits_400g           credits returned at 0.78 a cycle in bursts, latency, repair start and drain gaps checked on every window
 +test=packet_mac             a MAC that returns a packet's credits only when it is complete, at the minimum advertisement of 590 credits
 +test=windows                windows closed by end of message, R from 0 to N_ROWS, reserved kinds, the first beat after each drain
++test=repair_tag             repair tag and end of message: windows closed by the 32nd block with and without the mark, R = 0 then
+                             R > 0 and N_ROWS, configuration and reserved beats directly after a window's last beat, back-to-back
+                             windows, reset before a drain and in mid-drain
 +test=config                 configuration mid-block, mid-window, at a drain and in a window's first cycle, no active path, ignored addresses
 +test=loss                   report latency of four cycles, bursts on one path, rounding of the shift, W = T and T + 1 at every
                              threshold, reports with and after a LOSS_SHIFT write, heavy random reports
