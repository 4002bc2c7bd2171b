module sram_2p_64x64 (
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        test_enable
);

  logic read_clock_gated;
  logic write_clock_gated;

  // each port clock runs only in cycles that use the port, because the
  // macro's Liberty charges energy on every edge
  clock_gate u_read_gate (
    .clk         (read_clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock_gated)
  );

  clock_gate u_write_gate (
    .clk         (write_clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock_gated)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock_gated),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock_gated),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
