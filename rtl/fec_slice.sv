module fec_slice #(
  parameter  int N_ROWS = fec_pkg::N_ROWS,
  localparam int CTRL_W = 17 + 8 * N_ROWS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [255:0]      in_lanes,
  input  logic [CTRL_W-1:0] in_ctrl,
  output logic [255:0]      out_lanes,
  output logic [CTRL_W-1:0] out_ctrl,
  input  logic              scan_en,
  // scan chains are stitched in layout, and scan_in has no load before then
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]        scan_out
);

  // reset station
  logic station_rst_n;

  always_ff @(posedge clk) begin
    station_rst_n <= rst_n;
  end

  // S1 input register
  logic                   s1_valid;
  logic                   s1_kind;
  logic                   s1_first;
  logic [5:0]             s1_address;
  logic [3:0]             s1_drain_row;
  logic [3:0]             s1_repair_count;
  logic [N_ROWS-1:0][7:0] s1_coefficients;
  logic [255:0]           s1_lanes;

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_ctrl[0];
    end
  end

  always_ff @(posedge clk) begin
    s1_kind         <= in_ctrl[1];
    s1_first        <= in_ctrl[2];
    s1_address      <= in_ctrl[8:3];
    s1_drain_row    <= in_ctrl[12:9];
    s1_repair_count <= in_ctrl[16:13];
    s1_coefficients <= in_ctrl[CTRL_W-1:17];
    s1_lanes        <= in_lanes;
  end

  assign out_ctrl = {s1_coefficients, s1_repair_count, s1_drain_row, s1_address, s1_first, s1_kind, s1_valid};

  // S2 register
  logic        s2_valid;
  logic        s2_kind;
  logic        s2_first;
  logic [5:0]  s2_address;
  logic [3:0]  s2_drain_row;
  logic [3:0]  s2_repair_count;
  logic [63:0] s2_lane;

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind         <= s1_kind;
    s2_first        <= s1_first;
    s2_address      <= s1_address;
    s2_drain_row    <= s1_drain_row;
    s2_repair_count <= s1_repair_count;
    s2_lane         <= s1_lanes[63:0];
  end

  // repair rows
  logic [N_ROWS-1:0][63:0] read_data;

  for (genvar r = 0; r < N_ROWS; r++) begin : g_row
    logic        row_active_s1;
    logic        row_active_s2;
    logic        product_enable;
    logic        product_clock;
    logic        read_enable;
    logic        write_enable;
    logic [63:0] product;
    logic [63:0] s2_product;
    logic [63:0] write_data;

    assign row_active_s1 = s1_repair_count > 4'(r);
    assign row_active_s2 = s2_repair_count > 4'(r);

    for (genvar j = 0; j < 8; j++) begin : g_byte
      gf_mul u_multiply (
        .a       (s1_lanes[8*j +: 8]),
        .b       (s1_coefficients[r]),
        .product (product[8*j +: 8])
      );
    end

    assign product_enable = s1_valid & ~s1_kind & row_active_s1;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_enable),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
      s2_product <= product;
    end

    // no row needs clearing after reset, because first-block beats write
    // without reading
    assign read_enable = s1_valid & row_active_s1 & (s1_kind ? (s1_drain_row == 4'(r)) : ~s1_first);

    assign write_enable = s2_valid & ~s2_kind & row_active_s2;
    assign write_data   = s2_product ^ (read_data[r] & {64{~s2_first}});

    // the write of address a lands one edge after its read, when the next
    // beat reads a + 1. address a returns 64 beats later and needs no forwarding.
    sram_2p_64x64 u_row (
      .read_clock    (clk),
      .read_enable   (read_enable),
      .read_address  (s1_address),
      .read_data     (read_data[r]),
      .write_clock   (clk),
      .write_enable  (write_enable),
      .write_address (s2_address),
      .write_data    (write_data),
      .test_enable   (scan_en)
    );
  end

  // drain select
  logic [63:0] drain_word;

  always_comb begin
    drain_word = '0;
    for (int r = 0; r < N_ROWS; r++) begin
      drain_word = drain_word | (read_data[r] & {64{s2_drain_row == 4'(r)}});
    end
  end

  // S3 output register
  logic [63:0] s3_next;
  logic [63:0] s3_lane;

  always_comb begin
    if (!s2_valid) begin
      s3_next = '0;
    end else if (s2_kind) begin
      s3_next = drain_word;
    end else begin
      s3_next = s2_lane;
    end
  end

  always_ff @(posedge clk) begin
    s3_lane <= s3_next;
  end

  assign out_lanes = {s3_lane, s1_lanes[255:64]};

  assign scan_out = '0;

endmodule
