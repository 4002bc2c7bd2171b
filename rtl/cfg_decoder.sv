module cfg_decoder #(
  parameter int N_ROWS = fec_pkg::N_ROWS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_valid,
  input  logic [7:0]             write_address,
  input  logic [15:0]            write_data,
  output logic [15:0]            path_mask,
  output logic [3:0]             repair_min,
  output logic [3:0]             repair_max,
  output logic [2:0]             loss_shift,
  output logic [N_ROWS-1:0][7:0] thresholds
);

  localparam logic [7:0] ADDRESS_PATH_MASK = 8'h00;
  localparam logic [7:0] ADDRESS_REPAIR    = 8'h01;
  localparam logic [7:0] ADDRESS_LOSS      = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_mask  <= 16'hFFFF;
      repair_min <= 4'd0;
      repair_max <= 4'd15;
      loss_shift <= 3'd3;
    end else if (write_valid) begin
      if (write_address == ADDRESS_PATH_MASK) begin
        path_mask <= write_data[15:0];
      end
      if (write_address == ADDRESS_REPAIR) begin
        repair_min <= write_data[3:0];
        repair_max <= write_data[11:8];
      end
      if (write_address == ADDRESS_LOSS) begin
        loss_shift <= write_data[2:0];
      end
    end
  end

  // thresholds of the rows that exist
  for (genvar i = 0; i < N_ROWS; i++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        thresholds[i] <= 8'hFF;
      end else if (write_valid && write_address == ADDRESS_THRESHOLD + 8'(i)) begin
        thresholds[i] <= write_data[7:0];
      end
    end
  end

endmodule
