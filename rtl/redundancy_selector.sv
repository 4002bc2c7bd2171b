module redundancy_selector #(
  parameter int N_ROWS = fec_pkg::N_ROWS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0][7:0]       losses,
  input  logic [15:0]            path_mask,
  input  logic [N_ROWS-1:0][7:0] thresholds,
  input  logic [3:0]             repair_min,
  input  logic [3:0]             repair_max,
  output logic [3:0]             repair_count
);

  // worst loss over the active paths, by a tree of pairs
  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [15:0][7:0] active_losses;
  logic [7:0][7:0]  pair_max;
  logic [3:0][7:0]  quad_max;
  logic [1:0][7:0]  half_max;
  logic [7:0]       worst_next;
  logic [7:0]       worst;

  for (genvar p = 0; p < 16; p++) begin : g_active
    assign active_losses[p] = path_mask[p] ? losses[p] : 8'd0;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_max[i] = larger(active_losses[2*i], active_losses[2*i+1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_max[i] = larger(pair_max[2*i], pair_max[2*i+1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_max[i] = larger(quad_max[2*i], quad_max[2*i+1]);
  end

  assign worst_next = larger(half_max[0], half_max[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      worst <= 8'd0;
    end else begin
      worst <= worst_next;
    end
  end

  // rows whose threshold is exceeded
  logic [3:0] raw_next;
  logic [3:0] raw;

  always_comb begin
    raw_next = 4'd0;
    for (int i = 0; i < N_ROWS; i++) begin
      raw_next = raw_next + {3'd0, worst > thresholds[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw <= 4'd0;
    end else begin
      raw <= raw_next;
    end
  end

  // clamp to the configured range and the rows built
  logic [3:0] raised;
  logic [3:0] limit;
  logic [3:0] repair_next;

  assign raised      = (raw < repair_min) ? repair_min : raw;
  assign limit       = (repair_max < 4'(N_ROWS)) ? repair_max : 4'(N_ROWS);
  assign repair_next = (raised < limit) ? raised : limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_count <= 4'd0;
    end else begin
      repair_count <= repair_next;
    end
  end

endmodule
