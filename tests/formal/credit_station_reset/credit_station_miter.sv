module credit_station_miter #(
  parameter int MIN_RESET_CYCLES = 4,
  parameter bit CHECK_REGISTERS  = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         mb_valid,
  input logic [511:0] mb_data,
  input logic [63:0]  mb_desc,
  input logic         lr_valid,
  input logic [31:0]  lr_data,
  input logic         tx_credit,
  input logic         scan_en,
  input logic [31:0]  scan_in
);

  // The ports left open are the outputs of the instances that were cut out.
  // Both copies read the same free value there, which holds only while the
  // instances' inputs agree, and those inputs are part of the boundary.
  logic state_equal;
  logic steady_equal;
  logic credit_count_equal;
  logic boundary_equal;

  credit_station_pair pair (
    .in_clk           (clk),
    .in_rst_n         (rst_n),
    .in_mb_valid      (mb_valid),
    .in_mb_data       (mb_data),
    .in_mb_desc       (mb_desc),
    .in_lr_valid      (lr_valid),
    .in_lr_data       (lr_data),
    .in_tx_credit     (tx_credit),
    .in_scan_en       (scan_en),
    .in_scan_in       (scan_in),
    .cmp_state        (state_equal),
    .cmp_steady       (steady_equal),
    .cmp_credit_count (credit_count_equal),
    .cmp_boundary     (boundary_equal)
  );

  // cycle count and length of the present run of rst_n low
  logic [3:0] cycle      = 4'd0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd7) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  // reset from the first cycle, and no reset shorter than the minimum
  always_comb begin
    if (cycle == 4'd0 || (low_cycles != 3'd0 && low_cycles < MIN_RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // one power-up state for both copies
  always_comb begin
    if (cycle == 4'd0) begin
      assume (state_equal);
    end
  end

  always_comb begin
    assert (boundary_equal);
  end

  // Until the west port's reset arrives at the end of cycle 4, its credit
  // count can take a credit that only one copy passed on.
  always_comb begin
    if (CHECK_REGISTERS) begin
      assert (steady_equal);
      if (cycle >= 4'd5) begin
        assert (credit_count_equal);
      end
    end
  end

endmodule
