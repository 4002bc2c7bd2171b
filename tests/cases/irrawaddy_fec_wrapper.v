module irrawaddy_fec_wrapper (
  input          clk,
  input          rst_n,
  input          mb_valid,
  input  [511:0] mb_data,
  input  [63:0]  mb_desc,
  output         mb_ready,
  input          lr_valid,
  input  [31:0]  lr_data,
  output         tx_valid,
  output [511:0] tx_data,
  output [63:0]  tx_desc,
  input          tx_credit,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  irrawaddy_fec u_fec (
    .clk       (clk),
    .rst_n     (rst_n),
    .mb_valid  (mb_valid),
    .mb_data   (mb_data),
    .mb_desc   (mb_desc),
    .mb_ready  (mb_ready),
    .lr_valid  (lr_valid),
    .lr_data   (lr_data),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .tx_desc   (tx_desc),
    .tx_credit (tx_credit),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
