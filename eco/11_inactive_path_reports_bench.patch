--- a/tb/irrawaddy_fec_tb.sv
+++ b/tb/irrawaddy_fec_tb.sv
@@ -268,6 +268,9 @@
   bit [31:0] lr_forced [longint];
   bit [31:0] lr_with_config [$];
   bit [31:0] lr_after_config [$];
+  int lr_stream_path;
+  int lr_stream_loss;
+  int lr_stream_period;
   int reports_sent;
 
   // mac knobs and state
@@ -322,6 +325,7 @@
   int model_config_accepted;
   int model_reserved_accepted;
   int model_repair_beats;
+  int model_reports_dropped;
   int dut_beats_accepted;
 
   // east observations and figures
@@ -345,6 +349,11 @@
   int last_packet_gaps;
   int packet_gaps;
   int repair_windows_seen;
+  int window_meant [int];
+  string window_case [int];
+  int window_sent_repairs [int];
+  int window_sent_packets [int];
+  int windows_meant_checked;
   longint window_start_cycle [int];
   longint window_start_count [int];
   longint window_end_cycle [int];
@@ -611,6 +620,9 @@
       lr_valid_now = 1'b1;
       lr_data_now = lr_forced[cycle];
       lr_forced.delete(cycle);
+    end else if (lr_stream_period > 0 && !reset_now && cycle % lr_stream_period == 0) begin
+      lr_valid_now = 1'b1;
+      lr_data_now = loss_report(lr_stream_path, lr_stream_loss);
     end else if (lr_enabled && !reset_now && cycle >= lr_quiet_until) begin
       if (lr_burst_left > 0) begin
         lr_burst_left--;
@@ -982,9 +994,15 @@
 
     // loss table, R sees it four cycles late
     for (path = 0; path < PATHS; path++) model_lagged[path] = model_loss_ring[cycle % 4][path];
-    if (lr_valid_now) begin
+
+    // A report of an inactive path is dropped. The mask is read before the
+    // configuration below, so a report in the cycle of a PATH_MASK write
+    // sees the old mask, as it sees the old LOSS_SHIFT.
+    if (lr_valid_now && model_path_mask[lr_data_now[3:0]]) begin
       path = lr_data_now[3:0];
       model_loss[path] = loss_update(model_loss[path], lr_data_now[15:8], model_loss_shift);
+    end else if (lr_valid_now) begin
+      model_reports_dropped++;
     end
     for (path = 0; path < PATHS; path++) model_loss_ring[cycle % 4][path] = model_loss[path];
 
@@ -1107,6 +1125,21 @@
     end
   endtask
 
+  // The R that a test meant for a window is checked on the window's first
+  // beat, ahead of the scoreboard, so that a wrong R is named as such.
+  task automatic check_meant_repairs();
+    int window;
+    if (cycle < east_check_from || seen_tx_valid !== 1'b1) return;
+    if (seen_tx_desc[1:0] !== 2'd0 || seen_tx_desc[31] !== 1'b1 || seen_tx_desc[26:22] !== 5'd0) return;
+    window = seen_tx_desc[21:6];
+    if (!window_meant.exists(window)) return;
+    window_sent_repairs[window] = seen_tx_desc[30:27];
+    if (window_sent_repairs[window] != window_meant[window]) begin
+      report_error($sformatf("inactive path reports: window %0d left with R %0d, expected %0d: %s", window,
+                             window_sent_repairs[window], window_meant[window], window_case[window]));
+    end
+  endtask
+
   task automatic check_scoreboard();
     bit expected_valid;
     bit [511:0] expected_data;
@@ -1183,6 +1216,7 @@
         end
       end
     end else if (kind == 1) begin
+      if (first) window_sent_packets[window] = window_sent_packets.exists(window) ? window_sent_packets[window] + 1 : 1;
       if (first && index == 0) begin
         repair_windows_seen++;
         if (cycle - last_source_east > worst_repair_start) worst_repair_start = int'(cycle - last_source_east);
@@ -1225,6 +1259,7 @@
     seen_tx_data = tx_data;
     seen_tx_desc = tx_desc;
     check_interface();
+    check_meant_repairs();
     check_scoreboard();
     drive_inputs();
     observe_east();
@@ -1320,6 +1355,9 @@
     lr_burst_left = 0;
     lr_burst_path = 0;
     lr_quiet_until = FOREVER;
+    lr_stream_path = 0;
+    lr_stream_loss = 0;
+    lr_stream_period = 0;
     reports_sent = 0;
 
     mac_policy = MAC_AMPLE;
@@ -1344,6 +1382,7 @@
     model_config_accepted = 0;
     model_reserved_accepted = 0;
     model_repair_beats = 0;
+    model_reports_dropped = 0;
     dut_beats_accepted = 0;
 
     east_beats = 0;
@@ -1365,6 +1404,7 @@
     last_packet_gaps = 0;
     packet_gaps = 0;
     repair_windows_seen = 0;
+    windows_meant_checked = 0;
 
     vector_compare = 1'b0;
     vector_cases = 0;
@@ -1839,7 +1879,11 @@
     push_config(0, 32'h0000_0000, 1'b0);
     push_config(1, 32'h0000_0f00, 1'b0);
     for (int row = 0; row < N_ROWS; row++) push_config(8'h10 + row, 32'h0000_0000, 1'b0);
+    // Paths 1 and 3 were masked when the sixteen reports came, so they
+    // still hold a loss of 0. A report on path 1 in the cycle after the
+    // write gives window 4 its loss.
     wait_position(3, 1, 40);
+    lr_after_config.push_back(loss_report(1, 200));
     push_config(0, 32'h0000_000a, 1'b0);
 
     // REPAIR_MIN above N_ROWS, then REPAIR_MIN above REPAIR_MAX with ignored writes
@@ -2155,6 +2199,203 @@
     print_latency_figures();
   endtask
 
+  // inactive paths
+  task automatic configure_at(longint at, int address, bit [31:0] value);
+    int target;
+    target = model_config_accepted + 1;
+    while (cycle < at - 1) @(posedge clk);
+    push_config(address, value, 1'b0);
+    while (model_config_accepted < target) @(posedge clk);
+    require(last_config_accept == at, $sformatf("configuration beat accepted in cycle %0d, not %0d", last_config_accept, at));
+  endtask
+
+  task automatic mean_repairs(int window, int repairs, string text);
+    window_meant[window] = repairs;
+    window_case[window] = text;
+    window_sent_packets[window] = 0;
+    window_sent_repairs.delete(window);
+  endtask
+
+  task automatic check_sent_repairs(int window);
+    require_repairs(window, window_meant[window]);
+    if (!window_sent_repairs.exists(window)) begin
+      report_error($sformatf("inactive path reports: window %0d did not reach the east pins: %s", window, window_case[window]));
+    end else if (window_sent_packets[window] != window_meant[window]) begin
+      report_error($sformatf("inactive path reports: window %0d sent %0d repair packets, expected %0d: %s", window,
+                             window_sent_packets[window], window_meant[window], window_case[window]));
+    end
+    windows_meant_checked++;
+  endtask
+
+  function automatic string offset_text(int offset);
+    if (offset == 0) return "in the cycle of";
+    return $sformatf("%0d cycle%s %s", offset < 0 ? -offset : offset, (offset == 1 || offset == -1) ? "" : "s",
+                     offset < 0 ? "before" : "after");
+  endfunction
+
+  task automatic test_inactive_paths();
+    longint at;
+    int path;
+    int first;
+    bit masking;
+    bit dropped;
+    cycle_limit = 30000;
+    mac_pool = 1024;
+    wait_advert_done();
+    message_min_blocks = 1;
+    message_max_blocks = 1;
+
+    // At a shift of 0 a report sets its path's loss to the sample, and
+    // thresholds 10 + 20 i give R = 2 at loss 40, 5 at 100 and 6 at 120 or 130.
+    configure_now(2, 32'h0000_0000);
+    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'(10 + 20 * row));
+
+    // A report of 100 on a path at loss 40, from two cycles before to three
+    // after the write that masks the path, then the write that enables it.
+    // The window after each case runs with every path active.
+    for (int pass = 0; pass < 2; pass++) begin
+      masking = pass == 0;
+      for (int offset = -2; offset <= 3; offset++) begin
+        path = 6 * pass + offset + 3;
+        dropped = masking ? offset >= 1 : offset <= 0;
+        report_now(path, 40);
+        if (!masking) configure_now(0, ~(32'd1 << path));
+        at = cycle + 6;
+        lr_forced[at + offset] = loss_report(path, 100);
+        configure_at(at, 0, masking ? ~(32'd1 << path) : 32'h0000_ffff);
+        if (masking) configure_now(0, 32'h0000_ffff);
+        wait_cycles(8);
+        first = model_window_next;
+        mean_repairs(first, dropped ? 2 : 5, $sformatf("path %0d at loss 40 reported 100 %s the write that %s it, so the report is %s",
+                                                       path, offset_text(offset), masking ? "masks" : "enables",
+                                                       dropped ? "dropped" : "applied"));
+        start_window_at(cycle + 2);
+        check_sent_repairs(first);
+        report_now(path, 0);
+      end
+    end
+
+    // Path 6 is masked while its reports of 255 keep coming, then enabled
+    // again. Its kept loss of 130 equals THRESHOLD_6, so any climb raises R.
+    report_now(6, 130);
+    report_now(9, 30);
+    configure_now(2, 32'h0000_0002);
+    configure_now(0, 32'h0000_ffbf);
+    lr_stream_path = 6;
+    lr_stream_loss = 255;
+    lr_stream_period = 5;
+    first = model_window_next;
+    for (int i = 0; i < 2; i++) mean_repairs(first + i, 1, "path 6 masked, so path 9 at loss 30 gives W");
+    start_traffic(2);
+    finish_traffic();
+    for (int i = 0; i < 2; i++) check_sent_repairs(first + i);
+
+    // reports of 130 from before the write on, so the kept loss stays put
+    lr_stream_loss = 130;
+    wait_cycles(12);
+    configure_now(0, 32'h0000_ffff);
+    first = model_window_next;
+    for (int i = 0; i < 3; i++) begin
+      mean_repairs(first + i, 6, "path 6 enabled again keeps its loss of 130, its reports of 255 while masked were dropped");
+    end
+    start_traffic(3);
+    finish_traffic();
+    for (int i = 0; i < 3; i++) check_sent_repairs(first + i);
+
+    // once active, its reports move the kept value
+    lr_stream_loss = 150;
+    wait_cycles(100);
+    first = model_window_next;
+    mean_repairs(first, 7, "path 6 active again, its reports of 150 raise its loss above 130");
+    start_traffic(1);
+    finish_traffic();
+    check_sent_repairs(first);
+    lr_stream_period = 0;
+
+    // Two reports on one path in consecutive cycles, the first in the cycle
+    // of the write. At a shift of 1 from loss 40, 200 gives 120, then 0
+    // would give 60. Path 10 is masked by the write, path 11 enabled by it.
+    configure_now(2, 32'h0000_0000);
+    report_now(6, 0);
+    report_now(9, 0);
+    report_now(10, 40);
+    report_now(11, 40);
+    configure_now(0, 32'h0000_f7ff);
+    configure_now(2, 32'h0000_0001);
+    at = cycle + 6;
+    lr_forced[at] = loss_report(10, 200);
+    lr_forced[at + 1] = loss_report(10, 0);
+    configure_at(at, 0, 32'h0000_f3ff);
+    configure_now(0, 32'h0000_f7ff);
+    wait_cycles(4);
+    first = model_window_next;
+    mean_repairs(first, 6, "path 10 reported 200 then 0, masked by a write in the cycle of the first, keeps loss 120");
+    start_window_at(cycle + 2);
+    check_sent_repairs(first);
+
+    at = cycle + 6;
+    lr_forced[at] = loss_report(11, 255);
+    lr_forced[at + 1] = loss_report(11, 200);
+    configure_at(at, 0, 32'h0000_fbff);
+    wait_cycles(4);
+    first = model_window_next;
+    mean_repairs(first, 6, "path 11 reported 255 then 200, enabled by a write in the cycle of the first, takes only the second");
+    start_window_at(cycle + 2);
+    check_sent_repairs(first);
+
+    // every path masked under random reports of 200 to 255
+    configure_now(2, 32'h0000_0000);
+    configure_now(0, 32'h0000_ffff);
+    report_now(10, 0);
+    report_now(11, 0);
+    report_now(4, 100);
+    configure_now(0, 32'h0000_0000);
+    lr_enabled = 1'b1;
+    lr_percent = 30;
+    lr_hot_paths = 16'hffff;
+    lr_hot_low = 200;
+    first = model_window_next;
+    for (int i = 0; i < 2; i++) mean_repairs(first + i, 0, "every path masked, so W is 0");
+    start_traffic(2);
+    finish_traffic();
+    for (int i = 0; i < 2; i++) check_sent_repairs(first + i);
+    lr_enabled = 1'b0;
+    wait_cycles(4);
+    configure_now(0, 32'h0000_ffff);
+    wait_cycles(4);
+    first = model_window_next;
+    mean_repairs(first, 5, "every path enabled again, path 4 keeps loss 100, the reports while every path was masked were dropped");
+    start_window_at(cycle + 2);
+    check_sent_repairs(first);
+
+    // Paths 7 and 12 are masked before a reset. After it every path is
+    // active at a shift of 3, so the report of 120 at H + 4 on path 12 gives
+    // loss 15, and 255 at H + 3 on path 7 would have given 31.
+    configure_now(0, 32'h0000_ef7f);
+    reset_at = cycle + 2;
+    reset_length = 4;
+    wait_reset_begins(resets_done + 1);
+    wait_released();
+    lr_forced[reset_release + 3] = loss_report(7, 255);
+    lr_forced[reset_release + 4] = loss_report(12, 120);
+    window_meant.delete();
+    window_case.delete();
+    window_sent_repairs.delete();
+    window_sent_packets.delete();
+    wait_advert_done();
+    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'(10 + 20 * row));
+    wait_cycles(4);
+    mean_repairs(0, 1, "report at H + 3 not taken, report at H + 4 on path 12, masked before the reset, applied");
+    start_window_at(cycle + 2);
+    check_sent_repairs(0);
+    require(resets_done == 1 && model_window_next == 1, "one window after the reset");
+
+    require(model_reports_dropped >= 50, $sformatf("only %0d reports of inactive paths", model_reports_dropped));
+    $display("inactive paths: %0d windows checked on the east pins, %0d reports of inactive paths dropped", windows_meant_checked,
+             model_reports_dropped);
+    print_latency_figures();
+  endtask
+
   initial begin
     initialize();
     check_field();
@@ -2177,6 +2418,7 @@
       "reset_sweep": test_reset_sweep();
       "reset_random": test_reset_random();
       "credit_saturation": test_credit_saturation();
+      "inactive_paths": test_inactive_paths();
       default: report_error({"unknown test ", test_name});
     endcase
     finish_bench();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -14,3 +14,6 @@
 +test=reset_random           resets of random length at random moments under random traffic and credit policies, then full traffic
 +test=reset_random +seed=2   the same from another seed
 +test=credit_saturation      credits that meet a beat at a count of 4095, then exactly the count and the credits counted admitted
++test=inactive_paths         reports of a path at offsets of -2 to +3 cycles from the PATH_MASK write that masks or enables it,
+                             a path masked and enabled again under its own reports, two reports across a mask write, every
+                             path masked, reports at H + 3 and H + 4 on paths masked before a reset
