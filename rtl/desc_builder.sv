module desc_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  input  logic [4:0]  block_index,
  input  logic        block_end_of_message,
  input  logic        block_closes_window,
  input  logic [23:0] beat_tag,
  input  logic [3:0]  beat_repair_count,
  input  logic [15:0] path_mask,
  output logic        next_valid,
  output logic        next_drain,
  output logic        next_first_block,
  output logic [5:0]  next_address,
  output logic [3:0]  next_drain_row,
  output logic [3:0]  next_repair_count,
  output logic [63:0] next_descriptor
);

  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_REPAIR = 2'd1;

  // window sequencing and drain
  logic        drain_active;
  logic [3:0]  drain_row;
  logic [5:0]  drain_address;
  logic [3:0]  drain_repair_count;
  logic [4:0]  drain_last_block;
  logic [15:0] window_number;
  logic        window_closes;
  logic        drain_row_ends;
  logic        drain_ends;

  assign window_closes  = beat_valid & block_closes_window & (beat_index == 6'd63);
  assign drain_row_ends = drain_active & (drain_address == 6'd63);
  assign drain_ends     = drain_row_ends & (drain_row == drain_repair_count - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active  <= 1'b0;
      drain_row     <= 4'd0;
      drain_address <= 6'd0;
      window_number <= 16'd0;
    end else if (window_closes) begin
      drain_active  <= beat_repair_count != 4'd0;
      drain_row     <= 4'd0;
      drain_address <= 6'd0;
      if (beat_repair_count == 4'd0) begin
        window_number <= window_number + 16'd1;
      end
    end else if (drain_active) begin
      drain_address <= drain_address + 6'd1;
      if (drain_row_ends) begin
        drain_row <= drain_row + 4'd1;
      end
      if (drain_ends) begin
        drain_active  <= 1'b0;
        window_number <= window_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_closes) begin
      drain_repair_count <= beat_repair_count;
      drain_last_block   <= block_index;
    end
  end

  // first active path after the last one used
  function automatic logic [3:0] lowest(input logic [15:0] paths);
    logic [3:0] index;
    index = 4'd0;
    for (int p = 15; p >= 0; p--) begin
      if (paths[p]) begin
        index = 4'(p);
      end
    end
    return index;
  endfunction

  logic [3:0]  last_path;
  logic [3:0]  next_path;
  logic        next_found;
  logic [15:0] above_last;
  logic [15:0] later_paths;
  logic [3:0]  search_path;

  assign above_last  = ~((16'd2 << last_path) - 16'd1);
  assign later_paths = path_mask & above_last;
  assign search_path = (later_paths != 16'd0) ? lowest(later_paths) : lowest(path_mask);

  // A packet starts at most once in 64 cycles, so the search result may be
  // a cycle old when it is used.
  always_ff @(posedge clk) begin
    next_path  <= search_path;
    next_found <= path_mask != 16'd0;
  end

  // path of each packet
  logic       packet_first;
  logic       packet_start;
  logic [3:0] chosen_path;
  logic [3:0] packet_path;
  logic [3:0] beat_path;

  assign packet_first = beat_valid ? (beat_index == 6'd0) : (drain_address == 6'd0);
  assign packet_start = (beat_valid | drain_active) & packet_first;
  assign chosen_path  = next_found ? next_path : 4'd0;
  assign beat_path    = packet_first ? chosen_path : packet_path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_path <= 4'd15;
    end else if (packet_start && next_found) begin
      last_path <= next_path;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_path <= chosen_path;
    end
  end

  // next beat for the issue stage
  assign next_valid = beat_valid | drain_active;
  assign next_drain = ~beat_valid;

  always_comb begin
    if (beat_valid) begin
      next_first_block  = block_index == 5'd0;
      next_address      = beat_index;
      next_repair_count = beat_repair_count;
      next_descriptor   = {beat_tag,
                           1'b0,
                           5'd0,
                           block_end_of_message,
                           beat_index == 6'd63,
                           beat_index == 6'd0,
                           beat_repair_count,
                           block_index,
                           window_number,
                           beat_path,
                           KIND_SOURCE};
    end else begin
      next_first_block  = 1'b0;
      next_address      = drain_address;
      next_repair_count = drain_repair_count;
      next_descriptor   = {24'd0,
                           1'b0,
                           drain_last_block,
                           1'b0,
                           drain_address == 6'd63,
                           drain_address == 6'd0,
                           drain_repair_count,
                           {1'b0, drain_row},
                           window_number,
                           beat_path,
                           KIND_REPAIR};
    end
  end

  assign next_drain_row = drain_row;

endmodule
