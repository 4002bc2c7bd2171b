module issue_stage #(
  parameter  int N_ROWS = fec_pkg::N_ROWS,
  localparam int CTRL_W = 17 + 8 * N_ROWS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   next_valid,
  input  logic                   next_drain,
  input  logic                   next_first_block,
  input  logic [5:0]             next_address,
  input  logic [3:0]             next_drain_row,
  input  logic [3:0]             next_repair_count,
  input  logic [N_ROWS-1:0][7:0] next_coefficients,
  input  logic [63:0]            next_descriptor,
  input  logic [511:0]           next_data,
  output logic [255:0]           north_lanes,
  output logic [255:0]           south_lanes,
  output logic [CTRL_W-1:0]      north_ctrl,
  output logic [CTRL_W-1:0]      south_ctrl,
  output logic                   issue_valid,
  output logic [63:0]            issue_descriptor
);

  logic [CTRL_W-1:1] bundle;
  logic              north_valid;
  logic              south_valid;
  logic [CTRL_W-1:1] north_bundle;
  logic [CTRL_W-1:1] south_bundle;

  assign bundle = {next_coefficients, next_repair_count, next_drain_row, next_address, next_first_block, next_drain};

  // Each chain and the spine get their own copy, because they leave the
  // west region in three directions. The keep attribute stops synthesis from
  // joining the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      north_valid <= next_valid;
      south_valid <= next_valid;
      issue_valid <= next_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_bundle <= bundle;
    south_bundle <= bundle;
  end

  assign north_ctrl = {north_bundle, north_valid};
  assign south_ctrl = {south_bundle, south_valid};

  // lanes and descriptor
  always_ff @(posedge clk) begin
    north_lanes      <= next_data[255:0];
    south_lanes      <= next_data[511:256];
    issue_descriptor <= next_descriptor;
  end

endmodule
