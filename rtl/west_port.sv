module west_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  input  logic         mb_valid,
  input  logic [511:0] mb_data,
  input  logic [1:0]   mb_kind,
  input  logic         mb_end_of_message,
  input  logic [7:0]   mb_address,
  input  logic [23:0]  mb_tag,
  output logic         mb_ready,
  input  logic         credit,
  input  logic [3:0]   selected_repair_count,
  output logic         beat_valid,
  output logic         config_valid,
  output logic [511:0] beat_data,
  output logic [7:0]   config_address,
  output logic [23:0]  beat_tag,
  output logic [5:0]   beat_index,
  output logic [4:0]   block_index,
  output logic         block_end_of_message,
  output logic         block_closes_window,
  output logic [3:0]   beat_repair_count
);

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // admission state
  logic [11:0] credit_count;
  logic [5:0]  beat_count;
  logic [4:0]  block_count;
  logic        block_last;
  logic        message_end;
  logic [3:0]  window_repair_count;
  logic [9:0]  drain_hold;
  logic [1:0]  config_hold;

  // need of the next data beat and of the one after it
  logic        last_beat_now;
  logic        last_beat_after;
  logic [9:0]  drain_need;
  logic [9:0]  need_now;
  logic [9:0]  need_after;

  assign last_beat_now   = (beat_count == 6'd63) & block_last;
  assign last_beat_after = (beat_count == 6'd62) & block_last;
  assign drain_need      = {window_repair_count, 6'd1};
  assign need_now        = last_beat_now ? drain_need : 10'd1;
  assign need_after      = last_beat_after ? drain_need : 10'd1;

  // counts with and without a beat
  logic [12:0] credits_held;
  logic [11:0] count_if_idle;
  logic [11:0] count_if_data;
  logic        enough_if_idle;
  logic        enough_if_data;

  assign credits_held   = {1'b0, credit_count} + {12'd0, credit};
  assign count_if_idle  = credits_held[12] ? 12'hFFF : credits_held[11:0];
  assign count_if_data  = credits_held[11:0] - {2'd0, need_now};
  assign enough_if_idle = credits_held >= {3'd0, need_now};
  assign enough_if_data = {1'b0, credits_held} >= {4'd0, need_now} + {4'd0, need_after};

  // Both outcomes come from registers, so the late pins only select
  // between them.
  logic holding;
  logic drain_starts;
  logic ready_if_idle;
  logic ready_if_data;

  assign holding       = (drain_hold != 10'd0) | (config_hold != 2'd0);
  assign drain_starts  = last_beat_now & (window_repair_count != 4'd0);
  assign ready_if_idle = ~holding & enough_if_idle;
  assign ready_if_data = ~holding & enough_if_data & ~drain_starts;

  logic data_accept;
  logic config_accept;

  assign data_accept   = mb_valid & mb_ready & (mb_kind == KIND_DATA);
  assign config_accept = mb_valid & mb_ready & (mb_kind == KIND_CONFIG);

  // The pin clears mb_ready at once, because the reset tree reaches this
  // region only four edges later.
  always_ff @(posedge clk) begin
    if (!rst_n_pin || !rst_n) begin
      mb_ready <= 1'b0;
    end else if (data_accept) begin
      mb_ready <= ready_if_data;
    end else if (config_accept) begin
      mb_ready <= 1'b0;
    end else begin
      mb_ready <= ready_if_idle;
    end
  end

  // credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 12'd0;
    end else if (data_accept) begin
      credit_count <= count_if_data;
    end else begin
      credit_count <= count_if_idle;
    end
  end

  // A hold that is running keeps mb_ready low, so no beat is accepted then
  // and the pins can come last in the priority.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_hold <= 10'd0;
    end else if (drain_hold != 10'd0) begin
      drain_hold <= drain_hold - 10'd1;
    end else if (data_accept && drain_starts) begin
      drain_hold <= {window_repair_count - 4'd1, 6'd63};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_hold <= 2'd0;
    end else if (config_hold != 2'd0) begin
      config_hold <= config_hold - 2'd1;
    end else if (config_accept) begin
      config_hold <= 2'd2;
    end
  end

  // beat and block counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count  <= 6'd0;
      block_count <= 5'd0;
      block_last  <= 1'b0;
      message_end <= 1'b0;
    end else if (data_accept) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd0) begin
        block_last  <= (block_count == 5'd31) | mb_end_of_message;
        message_end <= mb_end_of_message;
      end
      if (beat_count == 6'd63) begin
        block_count <= block_last ? 5'd0 : block_count + 5'd1;
      end
    end
  end

  // west register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      beat_valid   <= data_accept;
      config_valid <= config_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data      <= mb_data;
    config_address <= mb_address;
    beat_tag       <= mb_tag;
    beat_index     <= beat_count;
    block_index    <= block_count;
    if (beat_count == 6'd0) begin
      block_end_of_message <= mb_end_of_message;
      block_closes_window  <= (block_count == 5'd31) | mb_end_of_message;
    end else begin
      block_end_of_message <= message_end;
      block_closes_window  <= block_last;
    end
  end

  // repair count of the window
  logic window_first;

  assign window_first      = beat_valid & (beat_index == 6'd0) & (block_index == 5'd0);
  assign beat_repair_count = window_first ? selected_repair_count : window_repair_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_repair_count <= 4'd0;
    end else if (window_first) begin
      window_repair_count <= selected_repair_count;
    end
  end

endmodule
