module east_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [63:0]  beat_descriptor,
  input  logic [255:0] north_lanes,
  input  logic [255:0] south_lanes,
  input  logic         tx_credit,
  output logic         tx_valid,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_desc,
  output logic         credit_east
);

  // output register, zero between beats
  always_ff @(posedge clk) begin
    if (!rst_n || !beat_valid) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_desc  <= '0;
    end else begin
      tx_valid <= 1'b1;
      tx_data  <= {south_lanes, north_lanes};
      tx_desc  <= beat_descriptor;
    end
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_east <= 1'b0;
    end else begin
      credit_east <= tx_credit;
    end
  end

endmodule
