package fec_pkg;

  // repair rows, 6 to 10; the partition is hardened at this value
  localparam int N_ROWS = 10;

endpackage
