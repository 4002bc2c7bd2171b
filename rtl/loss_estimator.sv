module loss_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lr_valid,
  input  logic [3:0]       lr_path,
  input  logic [7:0]       lr_sample,
  input  logic [2:0]       loss_shift,
  output logic [15:0][7:0] losses
);

  // report register
  logic       report_valid;
  logic [3:0] report_path;
  logic [7:0] report_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= lr_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_path   <= lr_path;
    report_sample <= lr_sample;
  end

  // moving average of the reported path
  logic [15:0][11:0] averages;
  logic [11:0]       average;
  logic [12:0]       difference;
  logic [11:0]       step;
  logic [11:0]       updated;

  assign average    = averages[report_path];
  assign difference = {1'b0, report_sample, 4'd0} - {1'b0, average};
  assign step       = 12'($signed(difference) >>> loss_shift);

  // The new average lies between the old one and the sample, so the sum
  // fits in twelve bits.
  assign updated = average + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      averages <= '0;
    end else if (report_valid) begin
      averages[report_path] <= updated;
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_loss
    assign losses[p] = averages[p][11:4];
  end

endmodule
