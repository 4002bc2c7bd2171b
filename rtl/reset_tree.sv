module reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] slice_rst_n,
  output logic       west_rst_n,
  output logic       spine_rst_n,
  output logic       east_rst_n
);

  logic       reset_station_1;
  logic       reset_station_2;
  logic       reset_station_3_n0;
  logic       reset_station_3_n1;
  logic       reset_station_3_n2;
  logic       reset_station_3_n3;
  logic       reset_station_3_s0;
  logic       reset_station_3_s1;
  logic       reset_station_3_s2;
  logic       reset_station_3_s3;
  logic       reset_station_3_west;
  logic       reset_station_3_spine;
  logic       reset_station_3_east;
  logic       reset_station_4_west;
  logic       reset_station_4_spine;
  logic       reset_station_4_east;

  // Every station reaches its registers at the same depth, so all of them
  // leave reset at one edge. The keep attribute stops synthesis from joining
  // the equal stations of one level into a single flop.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_station_1       <= rst_n;
    reset_station_2       <= reset_station_1;
    reset_station_3_n0    <= reset_station_2;
    reset_station_3_n1    <= reset_station_2;
    reset_station_3_n2    <= reset_station_2;
    reset_station_3_n3    <= reset_station_2;
    reset_station_3_s0    <= reset_station_2;
    reset_station_3_s1    <= reset_station_2;
    reset_station_3_s2    <= reset_station_2;
    reset_station_3_s3    <= reset_station_2;
    reset_station_3_west  <= reset_station_2;
    reset_station_3_spine <= reset_station_2;
    reset_station_3_east  <= reset_station_2;
    reset_station_4_west  <= reset_station_3_west;
    reset_station_4_spine <= reset_station_3_spine;
    reset_station_4_east  <= reset_station_3_east;
  end

  // slices add their own fourth station
  assign slice_rst_n = {reset_station_3_s3, reset_station_3_s2, reset_station_3_s1, reset_station_3_s0,
                        reset_station_3_n3, reset_station_3_n2, reset_station_3_n1, reset_station_3_n0};
  assign west_rst_n  = reset_station_4_west;
  assign spine_rst_n = reset_station_4_spine;
  assign east_rst_n  = reset_station_4_east;

endmodule
