--- a/tb/irrawaddy_fec_tb.sv
+++ b/tb/irrawaddy_fec_tb.sv
@@ -335,6 +335,15 @@
   bit [23:0] closing_tag_east;
   bit closing_eom_east;
   int repair_beats_checked;
+  bit east_window_seen;
+  int east_window;
+  bit east_window_closed;
+  bit east_packet_open;
+  bit east_packet_mark;
+  int last_packets_seen;
+  int last_packet_beats;
+  int last_packet_gaps;
+  int packet_gaps;
   int repair_windows_seen;
   longint window_start_cycle [int];
   longint window_start_count [int];
@@ -366,9 +375,9 @@
   endtask
 
   function automatic string descriptor_text(logic [63:0] desc);
-    return $sformatf("kind %0d path %0d window %0d index %0d R %0d first %0d last %0d eom %0d blocks-1 %0d tag %06h",
+    return $sformatf("kind %0d path %0d window %0d index %0d R %0d first %0d last %0d eom %0d blocks-1 %0d last packet %0d tag %06h",
                      desc[1:0], desc[5:2], desc[21:6], desc[26:22], desc[30:27], desc[31], desc[32], desc[33],
-                     desc[38:34], desc[63:40]);
+                     desc[38:34], desc[39], desc[63:40]);
   endfunction
 
   function automatic string data_difference(logic [511:0] seen, logic [511:0] expected);
@@ -756,7 +765,7 @@
 
   // scoreboard model
   function automatic bit [63:0] east_descriptor(int kind, int path, int window, int index, int repairs, bit first, bit last,
-                                                bit eom, int blocks_minus_one, bit [23:0] tag);
+                                                bit eom, int blocks_minus_one, bit last_packet, bit [23:0] tag);
     bit [63:0] desc;
     desc = 64'd0;
     desc[1:0] = 2'(kind);
@@ -768,6 +777,7 @@
     desc[32] = last;
     desc[33] = eom;
     desc[38:34] = 5'(blocks_minus_one);
+    desc[39] = last_packet;
     desc[63:40] = tag;
     return desc;
   endfunction
@@ -904,7 +914,7 @@
         for (int j = 0; j < BEAT_BYTES; j++) word[8 * j +: 8] = repair_acc[row][beat][j];
         expect_east(cycle + REPAIR_LATENCY + BEATS * row + beat, word,
                     east_descriptor(1, path, model_window_id, row, model_window_repairs, beat == 0, beat == BEATS - 1,
-                                    model_block_eom, model_block - 1, last_tag));
+                                    model_block_eom, model_block - 1, row == model_window_repairs - 1, last_tag));
       end
     end
     model_drain_left = BEATS * model_window_repairs;
@@ -916,6 +926,7 @@
   endtask
 
   task automatic model_data_beat(bit [511:0] data, bit [63:0] desc, output int need);
+    bit last_block;
     bit last_of_window;
     if (!model_window_open) begin
       model_window_open = 1'b1;
@@ -931,11 +942,12 @@
       model_block_eom = desc[2];
       model_block_path = next_path();
     end
-    last_of_window = model_beat == BEATS - 1 && (model_block_eom || model_block == WINDOW_BLOCKS - 1);
+    last_block = model_block_eom || model_block == WINDOW_BLOCKS - 1;
+    last_of_window = model_beat == BEATS - 1 && last_block;
     need = last_of_window ? 1 + BEATS * model_window_repairs : 1;
     expect_east(cycle + SOURCE_LATENCY, data,
                 east_descriptor(0, model_block_path, model_window_id, model_block, model_window_repairs, model_beat == 0,
-                                model_beat == BEATS - 1, model_block_eom, 0, desc[63:40]));
+                                model_beat == BEATS - 1, model_block_eom, 0, model_window_repairs == 0 && last_block, desc[63:40]));
     accumulate(data, model_block, model_beat, model_window_repairs);
     model_beats_accepted++;
     model_beat++;
@@ -959,6 +971,8 @@
       purge_expectations();
       accept_cycles.delete();
       in_drain = 1'b0;
+      east_window_seen = 1'b0;
+      east_packet_open = 1'b0;
       model_expected_ready = 1'b0;
       return;
     end
@@ -1000,6 +1014,51 @@
     model_expected_ready = !reset_now && model_drain_left == 0 && model_config_hold == 0 && model_credits >= model_need;
   endtask
 
+  // Bit 39 is checked against the beat's own fields and against the order of
+  // packets on the pins, apart from the scoreboard, so that an error shared by
+  // the scoreboard and the design still shows.
+  task automatic check_last_packet();
+    bit rule;
+    int window;
+    if (seen_tx_desc[0] === 1'b1) begin
+      rule = int'(seen_tx_desc[26:22]) == int'(seen_tx_desc[30:27]) - 1;
+    end else begin
+      rule = seen_tx_desc[30:27] == 4'd0 && (seen_tx_desc[33] === 1'b1 || seen_tx_desc[26:22] == 5'(WINDOW_BLOCKS - 1));
+    end
+    if (seen_tx_desc[39] !== rule) begin
+      report_error($sformatf("tx_desc[39] %b on %s", seen_tx_desc[39], descriptor_text(seen_tx_desc)));
+    end
+
+    // one marked packet per window, and no packet of the window after it
+    window = seen_tx_desc[21:6];
+    if (seen_tx_desc[31] === 1'b1) begin
+      if (east_window_seen && window == east_window && east_window_closed) begin
+        report_error($sformatf("packet after the last packet of window %0d: %s", window, descriptor_text(seen_tx_desc)));
+      end
+      if (east_window_seen && window != east_window && !east_window_closed) begin
+        report_error($sformatf("window %0d ended without a marked packet, next %s", east_window, descriptor_text(seen_tx_desc)));
+      end
+      if (!east_window_seen || window != east_window) begin
+        east_window_seen = 1'b1;
+        east_window = window;
+        east_window_closed = 1'b0;
+      end
+      east_packet_open = 1'b1;
+      east_packet_mark = seen_tx_desc[39];
+    end else if (east_packet_open && seen_tx_desc[39] !== east_packet_mark) begin
+      report_error($sformatf("tx_desc[39] %b inside a packet that began with %b: %s", seen_tx_desc[39], east_packet_mark,
+                             descriptor_text(seen_tx_desc)));
+    end
+    if (seen_tx_desc[39] === 1'b1) last_packet_beats++;
+    if (seen_tx_desc[32] === 1'b1) begin
+      east_packet_open = 1'b0;
+      if (seen_tx_desc[39] === 1'b1) begin
+        east_window_closed = 1'b1;
+        last_packets_seen++;
+      end
+    end
+  endtask
+
   // interface rules
   task automatic check_interface();
     if (cycle >= ready_check_from) begin
@@ -1013,13 +1072,20 @@
     if (cycle >= east_check_from) begin
       if ($isunknown(seen_tx_valid)) begin
         report_error("tx_valid unknown");
+      end else if (!seen_tx_valid && seen_tx_desc[39] !== 1'b0) begin
+        report_error($sformatf("tx_desc[39] %b while tx_valid is low", seen_tx_desc[39]));
       end else if (!seen_tx_valid && (seen_tx_data !== '0 || seen_tx_desc !== '0)) begin
         report_error("tx_data or tx_desc not zero while tx_valid is low");
       end
+      if (seen_tx_valid === 1'b0 && east_packet_open) begin
+        packet_gaps++;
+        if (east_packet_mark) last_packet_gaps++;
+      end
       if (seen_tx_valid === 1'b1) begin
-        if (seen_tx_desc[39] !== 1'b0 || seen_tx_desc[1] !== 1'b0) begin
-          report_error($sformatf("tx_desc reserved bits set: %s", descriptor_text(seen_tx_desc)));
+        if (seen_tx_desc[1] !== 1'b0) begin
+          report_error($sformatf("tx_desc reserved bit set: %s", descriptor_text(seen_tx_desc)));
         end
+        check_last_packet();
         if (seen_tx_desc[0] === 1'b0 && seen_tx_desc[38:34] !== 5'd0) report_error("source beat with a block count");
 
         // repair beats repeat the tag and end of message of the window's last source beat
@@ -1289,6 +1355,15 @@
     closing_tag_east = 24'd0;
     closing_eom_east = 1'b0;
     repair_beats_checked = 0;
+    east_window_seen = 1'b0;
+    east_window = 0;
+    east_window_closed = 1'b0;
+    east_packet_open = 1'b0;
+    east_packet_mark = 1'b0;
+    last_packets_seen = 0;
+    last_packet_beats = 0;
+    last_packet_gaps = 0;
+    packet_gaps = 0;
     repair_windows_seen = 0;
 
     vector_compare = 1'b0;
@@ -1362,6 +1437,7 @@
     wait_mb_stopped();
     wait_idle();
     require(east_desc.size() == 0 && accept_cycles.size() == 0, "beats still outstanding at the end");
+    require(!east_window_seen || east_window_closed, $sformatf("window %0d left the east pins without a marked packet", east_window));
   endtask
 
   // the window starts in exactly the cycle given, so the reports around it fall where the test wants them
@@ -1624,6 +1700,118 @@
     print_latency_figures();
   endtask
 
+  task automatic wait_credit_stall(int beats);
+    int start;
+    start = dut_beats_accepted;
+    while (dut_beats_accepted - start < beats || stall_cycles < 30) @(posedge clk);
+    require(dut_beats_accepted - start == beats, $sformatf("credits ran out after %0d beats, not %0d", dut_beats_accepted - start, beats));
+    mac_policy = MAC_AMPLE;
+    mac_pending += mac_held;
+    mac_held = 0;
+  endtask
+
+  task automatic test_last_packet();
+    int lengths [$];
+    int repairs [$];
+    int packets_before;
+    int beats_before;
+    int gaps_before;
+    cycle_limit = 14000;
+    mac_pool = 1024;
+    wait_released();
+
+    // Three full windows, the third with the mark on its 32nd block, then
+    // windows closed by end of message, two of them on their first block. A
+    // configuration beat sets R after each of the first seven windows, and
+    // the last three windows follow each other with nothing between them.
+    lengths = '{96, 1, 1, 3, 2, 1, 2, 1};
+    repairs = '{0, 1, N_ROWS, 0, N_ROWS, 1, 0, 2, 2, 2};
+    foreach (lengths[i]) message_plan.push_back(lengths[i]);
+    for (int window = 1; window < 8; window++) close_repairs.push_back(repairs[window]);
+    push_config(1, (32'(repairs[0]) << 8) | 32'(repairs[0]), 1'b0);
+    start_traffic(10);
+
+    // R = 3 written inside window 5, which keeps its R = 1
+    wait_position(5, 1, 0);
+    push_config(1, 32'h0000_0303, 1'b0);
+    finish_traffic();
+    require(window_blocks_log[0] == WINDOW_BLOCKS && !window_eom_log[0], "window 0 closed by its 32nd block");
+    require(window_blocks_log[2] == WINDOW_BLOCKS && window_eom_log[2], "window 2 closed by a marked 32nd block");
+    require(window_blocks_log[3] == 1 && window_blocks_log[4] == 1, "windows 3 and 4 closed on their first block");
+    foreach (repairs[window]) require_repairs(window, repairs[window]);
+    require(last_packets_seen == 10, $sformatf("%0d marked packets in ten windows", last_packets_seen));
+
+    // REPAIR_MAX = 0 against a raw count of N_ROWS, windows back to back with gaps in the packets
+    configure_now(2, 32'h0000_0000);
+    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'h0000_0000);
+    report_now(0, 200);
+    configure_now(1, 32'h0000_0005);
+    mb_gap_percent = 20;
+    lengths = '{1, 2, 1};
+    foreach (lengths[i]) message_plan.push_back(lengths[i]);
+    start_traffic(3);
+    finish_traffic();
+    mb_gap_percent = 0;
+    configure_now(1, 32'h0000_0f05);
+    message_plan.push_back(1);
+    start_traffic(1);
+    finish_traffic();
+    for (int window = 10; window < 13; window++) require_repairs(window, 0);
+    require_repairs(13, N_ROWS);
+    require(last_packets_seen == 14, $sformatf("%0d marked packets in 14 windows", last_packets_seen));
+
+    // reset in row 1 of three, then in row 2 after 23 of its beats have left
+    message_min_blocks = 1;
+    message_max_blocks = 1;
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_released();
+      packets_before = last_packets_seen;
+      beats_before = last_packet_beats;
+      push_config(1, 32'h0000_0303, 1'b0);
+      start_traffic(1000);
+      anchor_kind = ANCHOR_WINDOW_END;
+      anchor_offset = phase == 0 ? 100 : 156;
+      anchor_length = 4;
+      wait_reset_begins(phase + 1);
+      mb_stopped = 1'b1;
+
+      // the advertisement after the second reset is the pool of the stall test below
+      if (phase == 1) begin
+        mac_pool = 100;
+        mac_policy = MAC_HOLD;
+      end
+      wait_cycles(8);
+      require(last_packets_seen == packets_before && last_packet_beats == beats_before + (phase == 0 ? 0 : 23),
+              $sformatf("reset in a drain: %0d marked packets and %0d marked beats", last_packets_seen - packets_before,
+                        last_packet_beats - beats_before));
+    end
+
+    // A MAC that holds its credits stops the block inside the last source
+    // block at R = 0, and before the last beat at R = 1.
+    wait_released();
+    configure_now(1, 32'h0000_0000);
+    gaps_before = last_packet_gaps;
+    message_plan.push_back(2);
+    start_traffic(1);
+    wait_credit_stall(100);
+    finish_traffic();
+    require(last_packet_gaps - gaps_before >= 30, $sformatf("%0d idle cycles inside a marked packet", last_packet_gaps - gaps_before));
+    mac_policy = MAC_HOLD;
+    configure_now(1, 32'h0000_0101);
+    gaps_before = packet_gaps;
+    message_plan.push_back(1);
+    start_traffic(1);
+    wait_credit_stall(63);
+    finish_traffic();
+    require(packet_gaps - gaps_before >= 30, $sformatf("%0d idle cycles inside the last source block at R = 1", packet_gaps - gaps_before));
+    require_repairs(0, 0);
+    require_repairs(1, 1);
+    require(resets_done == 2 && model_window_next == 2 && last_packets_seen == 16, "two marked windows after the second reset");
+    $display("last packets: %0d marked packets, %0d marked beats, %0d idle cycles inside marked packets", last_packets_seen,
+             last_packet_beats, last_packet_gaps);
+    print_latency_figures();
+  endtask
+
   task automatic test_config();
     cycle_limit = 30000;
     mac_pool = 1024;
@@ -1983,6 +2171,7 @@
       "packet_mac": test_packet_mac();
       "windows": test_windows();
       "repair_tag": test_repair_tag();
+      "last_packet": test_last_packet();
       "config": test_config();
       "loss": test_loss();
       "reset_sweep": test_reset_sweep();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -6,6 +6,7 @@
 +test=repair_tag             repair tag and end of message: windows closed by the 32nd block with and without the mark, R = 0 then
                              R > 0 and N_ROWS, configuration and reserved beats directly after a window's last beat, back-to-back
                              windows, reset before a drain and in mid-drain
++test=last_packet            tx_desc[39] at R = 0, 1 and N_ROWS, REPAIR_MAX = 0, R changed between windows, resets in a drain, credit stalls
 +test=config                 configuration mid-block, mid-window, at a drain and in a window's first cycle, no active path, ignored addresses
 +test=loss                   report latency of four cycles, bursts on one path, rounding of the shift, W = T and T + 1 at every
                              threshold, reports with and after a LOSS_SHIFT write, heavy random reports
