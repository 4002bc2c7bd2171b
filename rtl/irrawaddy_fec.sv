module irrawaddy_fec #(
  localparam int N_ROWS = fec_pkg::N_ROWS,
  localparam int CTRL_W = 17 + 8 * N_ROWS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mb_valid,
  input  logic [511:0] mb_data,
  // reserved fields are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  mb_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         mb_ready,
  input  logic         lr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  lr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tx_valid,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_desc,
  input  logic         tx_credit,
  input  logic         scan_en,
  // chains 0 to 7 are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  // reset tree
  logic [7:0] slice_rst_n;
  logic       west_rst_n;
  logic       spine_rst_n;
  logic       east_rst_n;

  reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .west_rst_n  (west_rst_n),
    .spine_rst_n (spine_rst_n),
    .east_rst_n  (east_rst_n)
  );

  // credit return along the spine
  logic credit_east;
  logic credit_station_0;
  logic credit_station_1;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      credit_station_0 <= 1'b0;
      credit_station_1 <= 1'b0;
    end else begin
      credit_station_0 <= credit_east;
      credit_station_1 <= credit_station_0;
    end
  end

  // west port
  logic         beat_valid;
  logic         config_valid;
  logic [511:0] beat_data;
  logic [7:0]   config_address;
  logic [23:0]  beat_tag;
  logic [5:0]   beat_index;
  logic [4:0]   block_index;
  logic         block_end_of_message;
  logic         block_closes_window;
  logic [3:0]   beat_repair_count;
  logic [3:0]   selected_repair_count;

  west_port u_west_port (
    .clk                   (clk),
    .rst_n                 (west_rst_n),
    .rst_n_pin             (rst_n),
    .mb_valid              (mb_valid),
    .mb_data               (mb_data),
    .mb_kind               (mb_desc[1:0]),
    .mb_end_of_message     (mb_desc[2]),
    .mb_address            (mb_desc[15:8]),
    .mb_tag                (mb_desc[63:40]),
    .mb_ready              (mb_ready),
    .credit                (credit_station_1),
    .selected_repair_count (selected_repair_count),
    .beat_valid            (beat_valid),
    .config_valid          (config_valid),
    .beat_data             (beat_data),
    .config_address        (config_address),
    .beat_tag              (beat_tag),
    .beat_index            (beat_index),
    .block_index           (block_index),
    .block_end_of_message  (block_end_of_message),
    .block_closes_window   (block_closes_window),
    .beat_repair_count     (beat_repair_count)
  );

  // configuration
  logic [15:0]            path_mask;
  logic [3:0]             repair_min;
  logic [3:0]             repair_max;
  logic [2:0]             loss_shift;
  logic [N_ROWS-1:0][7:0] thresholds;

  cfg_decoder #(.N_ROWS(N_ROWS)) u_cfg_decoder (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .write_valid   (config_valid),
    .write_address (config_address),
    .write_data    (beat_data[15:0]),
    .path_mask     (path_mask),
    .repair_min    (repair_min),
    .repair_max    (repair_max),
    .loss_shift    (loss_shift),
    .thresholds    (thresholds)
  );

  // loss and repair count
  logic [15:0][7:0] losses;

  loss_estimator u_loss_estimator (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .lr_valid   (lr_valid),
    .lr_path    (lr_data[3:0]),
    .lr_sample  (lr_data[15:8]),
    .loss_shift (loss_shift),
    .losses     (losses)
  );

  redundancy_selector #(.N_ROWS(N_ROWS)) u_redundancy_selector (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .losses       (losses),
    .path_mask    (path_mask),
    .thresholds   (thresholds),
    .repair_min   (repair_min),
    .repair_max   (repair_max),
    .repair_count (selected_repair_count)
  );

  // next beat and its coefficients
  logic                   next_valid;
  logic                   next_drain;
  logic                   next_first_block;
  logic [5:0]             next_address;
  logic [3:0]             next_drain_row;
  logic [3:0]             next_repair_count;
  logic [63:0]            next_descriptor;
  logic [N_ROWS-1:0][7:0] next_coefficients;

  desc_builder u_desc_builder (
    .clk                  (clk),
    .rst_n                (west_rst_n),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .block_index          (block_index),
    .block_end_of_message (block_end_of_message),
    .block_closes_window  (block_closes_window),
    .beat_tag             (beat_tag),
    .beat_repair_count    (beat_repair_count),
    .path_mask            (path_mask),
    .next_valid           (next_valid),
    .next_drain           (next_drain),
    .next_first_block     (next_first_block),
    .next_address         (next_address),
    .next_drain_row       (next_drain_row),
    .next_repair_count    (next_repair_count),
    .next_descriptor      (next_descriptor)
  );

  coef_generator #(.N_ROWS(N_ROWS)) u_coef_generator (
    .block        (block_index),
    .coefficients (next_coefficients)
  );

  // issue stage
  logic [255:0]      north_lanes;
  logic [255:0]      south_lanes;
  logic [CTRL_W-1:0] north_ctrl;
  logic [CTRL_W-1:0] south_ctrl;
  logic              issue_valid;
  logic [63:0]       issue_descriptor;

  issue_stage #(.N_ROWS(N_ROWS)) u_issue_stage (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .next_valid        (next_valid),
    .next_drain        (next_drain),
    .next_first_block  (next_first_block),
    .next_address      (next_address),
    .next_drain_row    (next_drain_row),
    .next_repair_count (next_repair_count),
    .next_coefficients (next_coefficients),
    .next_descriptor   (next_descriptor),
    .next_data         (beat_data),
    .north_lanes       (north_lanes),
    .south_lanes       (south_lanes),
    .north_ctrl        (north_ctrl),
    .south_ctrl        (south_ctrl),
    .issue_valid       (issue_valid),
    .issue_descriptor  (issue_descriptor)
  );

  // slice chains
  logic [255:0]      north_lanes_0;
  logic [255:0]      north_lanes_1;
  logic [255:0]      north_lanes_2;
  logic [255:0]      north_lanes_3;
  logic [255:0]      south_lanes_0;
  logic [255:0]      south_lanes_1;
  logic [255:0]      south_lanes_2;
  logic [255:0]      south_lanes_3;
  logic [CTRL_W-1:0] north_ctrl_0;
  logic [CTRL_W-1:0] north_ctrl_1;
  logic [CTRL_W-1:0] north_ctrl_2;
  logic [CTRL_W-1:0] south_ctrl_0;
  logic [CTRL_W-1:0] south_ctrl_1;
  logic [CTRL_W-1:0] south_ctrl_2;

  // the bundle leaves the last slice of a chain unread
  // verilator lint_off UNUSEDSIGNAL
  logic [CTRL_W-1:0] north_ctrl_end;
  logic [CTRL_W-1:0] south_ctrl_end;
  // verilator lint_on UNUSEDSIGNAL

  fec_slice u_slice_n0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .in_lanes  (north_lanes),
    .in_ctrl   (north_ctrl),
    .out_lanes (north_lanes_0),
    .out_ctrl  (north_ctrl_0),
    .scan_en   (scan_en),
    .scan_in   (scan_in[10:8]),
    .scan_out  (scan_out[10:8])
  );

  fec_slice u_slice_n1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .in_lanes  (north_lanes_0),
    .in_ctrl   (north_ctrl_0),
    .out_lanes (north_lanes_1),
    .out_ctrl  (north_ctrl_1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:11]),
    .scan_out  (scan_out[13:11])
  );

  fec_slice u_slice_n2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .in_lanes  (north_lanes_1),
    .in_ctrl   (north_ctrl_1),
    .out_lanes (north_lanes_2),
    .out_ctrl  (north_ctrl_2),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16:14]),
    .scan_out  (scan_out[16:14])
  );

  fec_slice u_slice_n3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .in_lanes  (north_lanes_2),
    .in_ctrl   (north_ctrl_2),
    .out_lanes (north_lanes_3),
    .out_ctrl  (north_ctrl_end),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:17]),
    .scan_out  (scan_out[19:17])
  );

  fec_slice u_slice_s0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[4]),
    .in_lanes  (south_lanes),
    .in_ctrl   (south_ctrl),
    .out_lanes (south_lanes_0),
    .out_ctrl  (south_ctrl_0),
    .scan_en   (scan_en),
    .scan_in   (scan_in[22:20]),
    .scan_out  (scan_out[22:20])
  );

  fec_slice u_slice_s1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[5]),
    .in_lanes  (south_lanes_0),
    .in_ctrl   (south_ctrl_0),
    .out_lanes (south_lanes_1),
    .out_ctrl  (south_ctrl_1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[25:23]),
    .scan_out  (scan_out[25:23])
  );

  fec_slice u_slice_s2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[6]),
    .in_lanes  (south_lanes_1),
    .in_ctrl   (south_ctrl_1),
    .out_lanes (south_lanes_2),
    .out_ctrl  (south_ctrl_2),
    .scan_en   (scan_en),
    .scan_in   (scan_in[28:26]),
    .scan_out  (scan_out[28:26])
  );

  fec_slice u_slice_s3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[7]),
    .in_lanes  (south_lanes_2),
    .in_ctrl   (south_ctrl_2),
    .out_lanes (south_lanes_3),
    .out_ctrl  (south_ctrl_end),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:29]),
    .scan_out  (scan_out[31:29])
  );

  // descriptor stations along the spine
  logic [5:0]       station_valid;
  logic [5:0][63:0] station_descriptor;

  spine_station #(.WIDTH(64)) desc_station_0 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (issue_valid),
    .in_data   (issue_descriptor),
    .out_valid (station_valid[0]),
    .out_data  (station_descriptor[0])
  );

  spine_station #(.WIDTH(64)) desc_station_1 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (station_valid[0]),
    .in_data   (station_descriptor[0]),
    .out_valid (station_valid[1]),
    .out_data  (station_descriptor[1])
  );

  spine_station #(.WIDTH(64)) desc_station_2 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (station_valid[1]),
    .in_data   (station_descriptor[1]),
    .out_valid (station_valid[2]),
    .out_data  (station_descriptor[2])
  );

  spine_station #(.WIDTH(64)) desc_station_3 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (station_valid[2]),
    .in_data   (station_descriptor[2]),
    .out_valid (station_valid[3]),
    .out_data  (station_descriptor[3])
  );

  spine_station #(.WIDTH(64)) desc_station_4 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (station_valid[3]),
    .in_data   (station_descriptor[3]),
    .out_valid (station_valid[4]),
    .out_data  (station_descriptor[4])
  );

  spine_station #(.WIDTH(64)) desc_station_5 (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .in_valid  (station_valid[4]),
    .in_data   (station_descriptor[4]),
    .out_valid (station_valid[5]),
    .out_data  (station_descriptor[5])
  );

  // east port
  east_port u_east_port (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .beat_valid      (station_valid[5]),
    .beat_descriptor (station_descriptor[5]),
    .north_lanes     (north_lanes_3),
    .south_lanes     (south_lanes_3),
    .tx_credit       (tx_credit),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_desc         (tx_desc),
    .credit_east     (credit_east)
  );

  // top chains, stitched in layout
  assign scan_out[7:0] = 8'd0;

endmodule
