module power_intent_slice #(
  parameter int N_ROWS = fec_pkg::N_ROWS
) (
  input logic       clk,
  input logic       scan_en,
  input logic       station_rst_n,
  input logic       in_valid,
  input logic       in_drain,
  input logic       s1_valid,
  input logic       s1_drain,
  input logic       s1_first_block,
  input logic [3:0] s1_drain_row,
  input logic [3:0] s1_repair_count,
  input logic       s2_valid,
  input logic       s2_drain,
  input logic [3:0] s2_repair_count
);

  // Registers start from any value. An edge at which the slice's reset
  // station is low clears the valid bits of S1 and S2, and in the top also
  // the valid bit that reaches the slice's input, because both levels enter
  // reset at one edge. The gates are judged only from the cycle after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // lane 0
  logic lane_expected;
  logic lane_enable;
  logic lane_test_enable;

  assign lane_expected    = in_valid && !in_drain;
  assign lane_enable      = fec_slice.u_lane_gate.enable;
  assign lane_test_enable = fec_slice.u_lane_gate.test_enable;

  always_ff @(posedge clk) begin
    if (reset_seen && !scan_en) begin
      assert ((lane_enable || lane_test_enable) == lane_expected)
        else $error("power intent: lane 0 gate runs %b, its cycles give %b", lane_enable || lane_test_enable,
                    lane_expected);
    end
  end

  always_ff @(posedge clk) begin
    assert (lane_test_enable === scan_en)
      else $error("power intent: lane 0 gate test enable %b, scan_en %b", lane_test_enable, scan_en);
  end

  // rows
  for (genvar r = 0; r < N_ROWS; r++) begin : g_row
    logic            s1_row_used;
    logic            s2_row_used;
    logic            s1_drain_of_row;
    logic            s1_source_after_first;
    logic            read_expected;
    logic            write_expected;
    logic            product_expected;
    logic            read_enable;
    logic            read_test_enable;
    logic            write_enable;
    logic            write_test_enable;
    logic            product_enable;
    logic            product_test_enable;
    logic [7:0][7:0] coefficient;

    // cycles of the table
    assign s1_row_used           = 4'(r) < s1_repair_count;
    assign s2_row_used           = 4'(r) < s2_repair_count;
    assign s1_drain_of_row       = s1_valid && s1_drain && s1_drain_row == 4'(r);
    assign s1_source_after_first = s1_valid && !s1_drain && !s1_first_block;
    assign read_expected         = s1_row_used && (s1_drain_of_row || s1_source_after_first);
    assign write_expected        = s2_valid && !s2_drain && s2_row_used;
    assign product_expected      = s1_valid && !s1_drain && s1_row_used;

    // pins of the row's gates and multipliers
    assign read_enable         = fec_slice.g_row[r].u_row.u_read_gate.enable;
    assign read_test_enable    = fec_slice.g_row[r].u_row.u_read_gate.test_enable;
    assign write_enable        = fec_slice.g_row[r].u_row.u_write_gate.enable;
    assign write_test_enable   = fec_slice.g_row[r].u_row.u_write_gate.test_enable;
    assign product_enable      = fec_slice.g_row[r].u_product_gate.enable;
    assign product_test_enable = fec_slice.g_row[r].u_product_gate.test_enable;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign coefficient[j] = fec_slice.g_row[r].g_byte[j].u_multiply.b;
    end

    // A gate runs when either of its enables is high, so a test enable that
    // is wrongly high also shows as a row that runs outside its cycles.
    always_ff @(posedge clk) begin
      if (reset_seen && !scan_en) begin
        assert ((read_enable || read_test_enable) == read_expected)
          else $error("power intent: row %0d read port gate runs %b, its cycles give %b", r,
                      read_enable || read_test_enable, read_expected);
        assert ((write_enable || write_test_enable) == write_expected)
          else $error("power intent: row %0d write port gate runs %b, its cycles give %b", r,
                      write_enable || write_test_enable, write_expected);
        assert ((product_enable || product_test_enable) == product_expected)
          else $error("power intent: row %0d product gate runs %b, its cycles give %b", r,
                      product_enable || product_test_enable, product_expected);
        assert (product_expected || coefficient == '0)
          else $error("power intent: row %0d multipliers take coefficients %h while the product gate is off", r,
                      coefficient);
      end
    end

    // Test enables read no register, so they are judged from the first edge.
    always_ff @(posedge clk) begin
      assert (read_test_enable === scan_en)
        else $error("power intent: row %0d read port gate test enable %b, scan_en %b", r, read_test_enable, scan_en);
      assert (write_test_enable === scan_en)
        else $error("power intent: row %0d write port gate test enable %b, scan_en %b", r, write_test_enable, scan_en);
      assert (product_test_enable === scan_en)
        else $error("power intent: row %0d product gate test enable %b, scan_en %b", r, product_test_enable, scan_en);
    end
  end

endmodule

bind fec_slice power_intent_slice #(.N_ROWS(N_ROWS)) u_power_intent (
  .clk             (clk),
  .scan_en         (scan_en),
  .station_rst_n   (station_rst_n),
  .in_valid        (in_ctrl[0]),
  .in_drain        (in_ctrl[1]),
  .s1_valid        (s1_valid),
  .s1_drain        (s1_kind),
  .s1_first_block  (s1_first),
  .s1_drain_row    (s1_drain_row),
  .s1_repair_count (s1_repair_count),
  .s2_valid        (s2_valid),
  .s2_drain        (s2_kind),
  .s2_repair_count (s2_repair_count)
);
