--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic                   write_valid,
   input  logic [7:0]             write_address,
   input  logic [15:0]            write_data,
@@ -18,7 +19,17 @@
   localparam logic [7:0] ADDRESS_LOSS      = 8'h02;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h10;
 
-  always_ff @(posedge clk) begin
+  // The registers are clocked only in reset and on configuration writes.
+  logic register_clock;
+
+  clock_gate u_register_gate (
+    .clk         (clk),
+    .enable      (~rst_n | write_valid),
+    .test_enable (scan_en),
+    .gated_clk   (register_clock)
+  );
+
+  always_ff @(posedge register_clock) begin
     if (!rst_n) begin
       path_mask  <= 16'hFFFF;
       repair_min <= 4'd0;
@@ -40,7 +51,7 @@
 
   // thresholds of the rows that exist
   for (genvar i = 0; i < N_ROWS; i++) begin : g_threshold
-    always_ff @(posedge clk) begin
+    always_ff @(posedge register_clock) begin
       if (!rst_n) begin
         thresholds[i] <= 8'hFF;
       end else if (write_valid && write_address == ADDRESS_THRESHOLD + 8'(i)) begin
--- a/rtl/fec_slice.sv
+++ b/rtl/fec_slice.sv
@@ -31,7 +31,8 @@
   logic [3:0]             s1_drain_row;
   logic [3:0]             s1_repair_count;
   logic [N_ROWS-1:0][7:0] s1_coefficients;
-  logic [255:0]           s1_lanes;
+  logic [255:64]          s1_lanes;
+  logic [63:0]            s1_lane_0;
 
   always_ff @(posedge clk) begin
     if (!station_rst_n) begin
@@ -48,7 +49,24 @@
     s1_drain_row    <= in_ctrl[12:9];
     s1_repair_count <= in_ctrl[16:13];
     s1_coefficients <= in_ctrl[CTRL_W-1:17];
-    s1_lanes        <= in_lanes;
+    s1_lanes        <= in_lanes[255:64];
+  end
+
+  // lane 0
+  // Only source beats read lane 0, in the multipliers and in S2, so its
+  // register is clocked only when one enters. The multipliers' input trees
+  // then stay still on drain and idle beats.
+  logic lane_clock;
+
+  clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      (in_ctrl[0] & ~in_ctrl[1]),
+    .test_enable (scan_en),
+    .gated_clk   (lane_clock)
+  );
+
+  always_ff @(posedge lane_clock) begin
+    s1_lane_0 <= in_lanes[63:0];
   end
 
   assign out_ctrl = {s1_coefficients, s1_repair_count, s1_drain_row, s1_address, s1_first, s1_kind, s1_valid};
@@ -76,7 +94,7 @@
     s2_address      <= s1_address;
     s2_drain_row    <= s1_drain_row;
     s2_repair_count <= s1_repair_count;
-    s2_lane         <= s1_lanes[63:0];
+    s2_lane         <= s1_lane_0;
   end
 
   // repair rows
@@ -92,20 +110,25 @@
     logic [63:0] product;
     logic [63:0] s2_product;
     logic [63:0] write_data;
+    logic [7:0]  coefficient;
 
     assign row_active_s1 = s1_repair_count > 4'(r);
     assign row_active_s2 = s2_repair_count > 4'(r);
 
+    assign product_enable = s1_valid & ~s1_kind & row_active_s1;
+
+    // The coefficient is zero unless the product is taken, which keeps the
+    // multipliers of rows at or above R still.
+    assign coefficient = s1_coefficients[r] & {8{product_enable}};
+
     for (genvar j = 0; j < 8; j++) begin : g_byte
       gf_mul u_multiply (
-        .a       (s1_lanes[8*j +: 8]),
-        .b       (s1_coefficients[r]),
+        .a       (s1_lane_0[8*j +: 8]),
+        .b       (coefficient),
         .product (product[8*j +: 8])
       );
     end
 
-    assign product_enable = s1_valid & ~s1_kind & row_active_s1;
-
     clock_gate u_product_gate (
       .clk         (clk),
       .enable      (product_enable),
--- a/rtl/irrawaddy_fec.sv
+++ b/rtl/irrawaddy_fec.sv
@@ -105,6 +105,7 @@
   cfg_decoder #(.N_ROWS(N_ROWS)) u_cfg_decoder (
     .clk           (clk),
     .rst_n         (west_rst_n),
+    .scan_en       (scan_en),
     .write_valid   (config_valid),
     .write_address (config_address),
     .write_data    (beat_data[15:0]),
@@ -121,6 +122,7 @@
   loss_estimator u_loss_estimator (
     .clk        (clk),
     .rst_n      (west_rst_n),
+    .scan_en    (scan_en),
     .lr_valid   (lr_valid),
     .lr_path    (lr_data[3:0]),
     .lr_sample  (lr_data[15:8]),
@@ -185,6 +187,7 @@
   issue_stage #(.N_ROWS(N_ROWS)) u_issue_stage (
     .clk               (clk),
     .rst_n             (west_rst_n),
+    .scan_en           (scan_en),
     .next_valid        (next_valid),
     .next_drain        (next_drain),
     .next_first_block  (next_first_block),
--- a/rtl/issue_stage.sv
+++ b/rtl/issue_stage.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic                   next_valid,
   input  logic                   next_drain,
   input  logic                   next_first_block,
@@ -21,13 +22,15 @@
   output logic [63:0]            issue_descriptor
 );
 
-  logic [CTRL_W-1:1] bundle;
-  logic              north_valid;
-  logic              south_valid;
-  logic [CTRL_W-1:1] north_bundle;
-  logic [CTRL_W-1:1] south_bundle;
+  logic [16:1]            bundle;
+  logic                   north_valid;
+  logic                   south_valid;
+  logic [16:1]            north_bundle;
+  logic [16:1]            south_bundle;
+  logic [N_ROWS-1:0][7:0] north_coefficients;
+  logic [N_ROWS-1:0][7:0] south_coefficients;
 
-  assign bundle = {next_coefficients, next_repair_count, next_drain_row, next_address, next_first_block, next_drain};
+  assign bundle = {next_repair_count, next_drain_row, next_address, next_first_block, next_drain};
 
   // Each chain and the spine get their own copy, because they leave the
   // west region in three directions. The keep attribute stops synthesis from
@@ -51,8 +54,25 @@
     south_bundle <= bundle;
   end
 
-  assign north_ctrl = {north_bundle, north_valid};
-  assign south_ctrl = {south_bundle, south_valid};
+  // A block's coefficients are loaded at its first source beat and held
+  // through the block, because the slices use them only on source beats.
+  logic coefficient_clock;
+
+  clock_gate u_coefficient_gate (
+    .clk         (clk),
+    .enable      (next_valid & ~next_drain & (next_address == 6'd0)),
+    .test_enable (scan_en),
+    .gated_clk   (coefficient_clock)
+  );
+
+  (* keep *)
+  always_ff @(posedge coefficient_clock) begin
+    north_coefficients <= next_coefficients;
+    south_coefficients <= next_coefficients;
+  end
+
+  assign north_ctrl = {north_coefficients, north_bundle, north_valid};
+  assign south_ctrl = {south_coefficients, south_bundle, south_valid};
 
   // lanes and descriptor
   always_ff @(posedge clk) begin
--- a/rtl/loss_estimator.sv
+++ b/rtl/loss_estimator.sv
@@ -1,6 +1,7 @@
 module loss_estimator (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             lr_valid,
   input  logic [3:0]       lr_path,
   input  logic [7:0]       lr_sample,
@@ -41,7 +42,17 @@
   // fits in twelve bits.
   assign updated = average + step;
 
-  always_ff @(posedge clk) begin
+  // The averages are clocked only in reset and on reports.
+  logic average_clock;
+
+  clock_gate u_average_gate (
+    .clk         (clk),
+    .enable      (~rst_n | report_valid),
+    .test_enable (scan_en),
+    .gated_clk   (average_clock)
+  );
+
+  always_ff @(posedge average_clock) begin
     if (!rst_n) begin
       averages <= '0;
     end else if (report_valid) begin
