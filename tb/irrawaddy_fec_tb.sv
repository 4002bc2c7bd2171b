module irrawaddy_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N_ROWS = fec_pkg::N_ROWS;
  localparam int BEATS = 64;
  localparam int BEAT_BYTES = 64;
  localparam int WINDOW_BLOCKS = 32;
  localparam int PATHS = 16;
  localparam int CREDIT_LIMIT = 4095;
  localparam int SOURCE_LATENCY = 9;
  localparam int REPAIR_LATENCY = 10;
  localparam int MAC_DELAY = 1;
  localparam int CREDIT_LOOP = 13 + MAC_DELAY;
  localparam int MINIMUM_POOL = BEATS * (N_ROWS + 1) + CREDIT_LOOP;
  localparam int VECTOR_WORDS = 8192;
  localparam int VECTOR_ROWS = 16;
  localparam int VECTOR_CASES = 64;
  localparam int ERROR_LIMIT = 20;
  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;
  localparam string VECTOR_FILE = "tests/cases/fec_cases.memh";

  localparam int MAC_AMPLE = 0;
  localparam int MAC_BURSTY = 1;
  localparam int MAC_PACKET = 2;
  localparam int MAC_HOLD = 3;

  localparam int ANCHOR_NONE = 0;
  localparam int ANCHOR_WINDOW_END = 1;
  localparam int ANCHOR_MID_BLOCK = 2;

  localparam int OFFER_NONE = 0;
  localparam int OFFER_DATA = 1;
  localparam int OFFER_INSERT = 2;
  localparam int OFFER_JUNK = 3;

  localparam int CONFIG_ANY = 0;
  localparam int CONFIG_REPAIR_RANGE = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mb_valid = 1'b0;
  logic [511:0] mb_data = '0;
  logic [63:0] mb_desc = '0;
  logic mb_ready;
  logic lr_valid = 1'b0;
  logic [31:0] lr_data = '0;
  logic tx_valid;
  logic [511:0] tx_data;
  logic [63:0] tx_desc;
  logic tx_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  irrawaddy_fec dut (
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

  // clock
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run control
  string test_name;
  longint cycle;
  longint cycle_limit;
  int error_count;
  string first_error;
  int stall_limit;
  int stall_cycles;

  // random numbers
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = random_word();
    return value;
  endfunction

  function automatic bit [63:0] random_descriptor();
    return {random_word(), random_word()};
  endfunction

  // galois field
  bit [7:0] gf_exp [0:509];
  int gf_log [0:255];
  int coefficient_log [0:VECTOR_ROWS-1][0:WINDOW_BLOCKS-1];

  function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0) return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_multiply_bitwise(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    bit [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1d) : (shifted << 1);
    end
    return product;
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = 8'(value);
      gf_exp[power + 255] = 8'(value);
      gf_log[value] = power;
      value = value << 1;
      if (value >= 256) value = value ^ 'h11d;
    end
    gf_log[0] = 0;
    for (int row = 0; row < VECTOR_ROWS; row++) begin
      for (int block = 0; block < WINDOW_BLOCKS; block++) begin
        coefficient_log[row][block] = (255 - gf_log[(32 + row) ^ block]) % 255;
      end
    end
  endtask

  // the tables must agree with shift-and-add multiplication, and c(r, b) times its divisor must be 1
  task automatic check_field();
    int faults;
    faults = 0;
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        if (gf_multiply(8'(a), 8'(b)) != gf_multiply_bitwise(8'(a), 8'(b))) faults++;
      end
    end
    for (int row = 0; row < VECTOR_ROWS; row++) begin
      for (int block = 0; block < WINDOW_BLOCKS; block++) begin
        if (gf_multiply_bitwise(gf_exp[coefficient_log[row][block]], 8'((32 + row) ^ block)) != 8'd1) faults++;
      end
    end
    if (faults != 0) report_error($sformatf("scoreboard field arithmetic: %0d faults", faults));
  endtask

  // message buffer knobs
  bit mb_enabled;
  bit mb_stopped;
  int mb_stop_after_windows;
  longint mb_start_cycle;
  int mb_gap_percent;
  int mb_idle_percent;
  int message_min_blocks;
  int message_max_blocks;
  int message_long_percent;
  bit eom_noise;
  int config_mode;
  int config_window_percent;
  int config_block_percent;
  int config_mid_percent;
  int config_late_percent;
  int config_repair_cap;
  bit config_mask_allowed;
  int reserved_percent;
  bit offer_in_reset;
  bit vector_mode;
  int vector_base;
  int vector_blocks;

  // message buffer state
  int gen_beat;
  int gen_block;
  int gen_message_left;
  bit gen_block_eom;
  int gen_mid_insert_beat;
  bit mb_item_ready;
  bit [511:0] item_data;
  bit [63:0] item_desc;
  int mb_windows_sent;
  int mb_idle_left;
  bit [511:0] insert_data [$];
  bit [63:0] insert_desc [$];
  bit insert_late [$];

  // this cycle
  bit reset_now;
  bit offer_valid;
  int offer_source;
  bit [511:0] offer_data;
  bit [63:0] offer_desc;
  bit accepted_now;
  bit lr_valid_now;
  bit [31:0] lr_data_now;
  bit tx_credit_now;
  logic seen_ready;
  logic seen_tx_valid;
  logic [511:0] seen_tx_data;
  logic [63:0] seen_tx_desc;

  // reset control
  longint reset_at;
  longint reset_length;
  bit previous_reset;
  longint reset_begin;
  longint reset_release;
  int resets_done;
  int anchor_kind;
  int anchor_offset;
  int anchor_length;
  longint anchor_cycle;
  longint ready_low_from;
  longint ready_low_until;
  longint east_low_from;
  longint east_low_until;
  longint ready_check_from;
  longint east_check_from;
  longint last_config_accept;

  // loss report knobs and state
  bit lr_enabled;
  int lr_percent;
  int lr_burst_percent;
  bit [15:0] lr_hot_paths;
  int lr_hot_low;
  int lr_cold_high;
  int lr_burst_left;
  int lr_burst_path;
  longint lr_quiet_until;
  bit [31:0] lr_forced [longint];
  bit [31:0] lr_with_config [$];
  bit [31:0] lr_after_config [$];
  int reports_sent;

  // mac knobs and state
  int mac_policy;
  int mac_pool;
  bit mac_probe;
  int mac_pending;
  int mac_held;
  int mac_packet_beats;
  longint mac_advert_cycle;
  longint mac_pause_until;
  bit mac_burst_on;
  int mac_burst_left;
  int credits_sent;

  // scoreboard model
  bit [15:0] model_path_mask;
  int model_repair_min;
  int model_repair_max;
  int model_loss_shift;
  int model_threshold [0:N_ROWS-1];
  int model_loss [0:PATHS-1];
  int model_loss_ring [0:3][0:PATHS-1];
  int model_lagged [0:PATHS-1];
  int model_credits;
  int model_credits_counted;
  int model_saturated_meets;
  bit model_credit_pipe [0:2];
  int model_drain_left;
  int model_config_hold;
  int model_need;
  bit model_expected_ready;
  bit model_window_open;
  int model_window_repairs;
  int model_window_id;
  int model_window_next;
  int model_block;
  int model_beat;
  bit model_block_eom;
  int model_block_path;
  int model_last_path;
  bit rst_history [0:7];
  bit [7:0] repair_acc [0:N_ROWS-1][0:BEATS-1][0:BEAT_BYTES-1];
  bit [511:0] east_data [longint];
  bit [63:0] east_desc [longint];
  int window_repairs_log [int];
  int window_blocks_log [int];
  longint window_open_log [int];
  int model_windows_closed;
  int model_beats_accepted;
  int model_config_accepted;
  int model_reserved_accepted;
  int model_repair_beats;
  int dut_beats_accepted;

  // east observations and figures
  longint accept_cycles [$];
  longint east_beats;
  int worst_passthrough;
  int worst_repair_start;
  int drain_gaps;
  bit in_drain;
  longint last_source_east;
  int repair_windows_seen;
  longint window_start_cycle [int];
  longint window_start_count [int];
  longint window_end_cycle [int];
  longint window_end_count [int];

  // model vectors
  bit [511:0] vector_words [0:VECTOR_WORDS-1];
  bit vector_compare;
  int vector_cases;
  int vector_source_base [0:VECTOR_CASES-1];
  int vector_repair_base [0:VECTOR_CASES-1];
  int vector_case_blocks [0:VECTOR_CASES-1];
  int vector_rows [0:VECTOR_CASES-1];
  int vector_beat;
  int vector_beats_compared;
  int vector_beats_expected;

  // reporting
  task automatic report_error(string message);
    error_count++;
    if (error_count == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count <= ERROR_LIMIT) $display("error: cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) finish_bench();
  endtask

  task automatic require(bit condition, string message);
    if (!condition) report_error({"test: ", message});
  endtask

  function automatic string descriptor_text(logic [63:0] desc);
    return $sformatf("kind %0d path %0d window %0d index %0d R %0d first %0d last %0d eom %0d blocks-1 %0d tag %06h",
                     desc[1:0], desc[5:2], desc[21:6], desc[26:22], desc[30:27], desc[31], desc[32], desc[33],
                     desc[38:34], desc[63:40]);
  endfunction

  function automatic string data_difference(logic [511:0] seen, logic [511:0] expected);
    for (int j = 0; j < BEAT_BYTES; j++) begin
      if (seen[8 * j +: 8] !== expected[8 * j +: 8]) begin
        return $sformatf("byte %0d is %02h, expected %02h", j, seen[8 * j +: 8], expected[8 * j +: 8]);
      end
    end
    return "equal";
  endfunction

  task automatic print_latency_figures();
    if (east_beats == 0) return;
    $display("FIGURE passthrough_cycles %0d", worst_passthrough);
    if (repair_windows_seen > 0) begin
      $display("FIGURE repair_start_cycles %0d", worst_repair_start);
      $display("FIGURE drain_gap_cycles %0d", drain_gaps);
    end
  endtask

  task automatic finish_bench();
    $display("summary: test %s, cycles %0d, beats accepted %0d, configuration beats %0d, reserved beats %0d, windows %0d, east beats %0d, repair beats %0d, resets %0d, loss reports %0d, credits %0d",
             test_name, cycle, model_beats_accepted, model_config_accepted, model_reserved_accepted, model_windows_closed,
             east_beats, model_repair_beats, resets_done, reports_sent, credits_sent);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // message buffer
  function automatic int draw_message_length();
    if (chance(message_long_percent)) return random_range(WINDOW_BLOCKS, 70);
    return random_range(message_min_blocks, message_max_blocks);
  endfunction

  task automatic push_config(int address, bit [31:0] value, bit late);
    bit [511:0] data;
    bit [63:0] desc;
    data = random_beat();
    desc = random_descriptor();
    data[31:0] = value;
    desc[1:0] = 2'd1;
    desc[15:8] = 8'(address);
    insert_data.push_back(data);
    insert_desc.push_back(desc);
    insert_late.push_back(late);
  endtask

  task automatic push_reserved();
    bit [63:0] desc;
    desc = random_descriptor();
    desc[1:0] = chance(50) ? 2'd2 : 2'd3;
    insert_data.push_back(random_beat());
    insert_desc.push_back(desc);
    insert_late.push_back(1'b0);
  endtask

  task automatic push_random_config(bit late);
    bit [31:0] value;
    int address;
    int pick;
    value = random_word();
    if (config_mode == CONFIG_REPAIR_RANGE) begin
      case (random_range(0, 6))
        0, 1: value[3:0] = 4'd0;
        2: value[3:0] = 4'd1;
        3: value[3:0] = 4'd2;
        4: value[3:0] = 4'd3;
        5: value[3:0] = 4'(N_ROWS);
        default: value[3:0] = 4'd15;
      endcase
      value[11:8] = chance(80) ? 4'd15 : 4'(random_range(0, 15));
      push_config(1, value, late);
      return;
    end
    pick = random_range(0, 9);
    if (pick == 2 && !config_mask_allowed) pick = 3;
    case (pick)
      0, 1: begin
        address = 1;
        value[3:0] = 4'(random_range(0, config_repair_cap));
        value[11:8] = 4'(random_range(0, config_repair_cap));
      end
      2: begin
        address = 0;
        case (random_range(0, 4))
          0: value[15:0] = 16'hffff;
          1: value[15:0] = 16'h0000;
          2: value[15:0] = 16'(1 << random_range(0, 15));
          default: ;
        endcase
      end
      3: address = 2;
      4, 5, 6, 7: address = 8'h10 + random_range(0, N_ROWS - 1);
      8: address = chance(50) ? 8'h18 : 8'h19;
      default: begin
        case (random_range(0, 5))
          0: address = 8'h03;
          1: address = 8'h0f;
          2: address = 8'h1a;
          3: address = 8'h20;
          4: address = 8'h80;
          default: address = 8'hff;
        endcase
      end
    endcase
    push_config(address, value, late);
  endtask

  task automatic mb_generate();
    bit [31:0] noise;
    if (gen_beat == 0) begin
      if (gen_message_left <= 0) gen_message_left = vector_mode ? vector_blocks : draw_message_length();
      gen_block_eom = gen_message_left == 1;
      if (gen_block == 0) begin
        if (chance(config_window_percent)) push_random_config(chance(config_late_percent));
      end else if (chance(config_block_percent)) begin
        push_random_config(1'b0);
      end
      gen_mid_insert_beat = chance(config_mid_percent) ? random_range(1, BEATS - 1) : -1;
    end
    if (gen_beat == gen_mid_insert_beat) push_random_config(1'b0);
    if (chance(reserved_percent)) push_reserved();
    item_data = vector_mode ? vector_words[vector_base + BEATS * gen_block + gen_beat] : random_beat();
    item_desc = random_descriptor();
    item_desc[1:0] = 2'd0;
    noise = random_word();
    item_desc[2] = (eom_noise && gen_beat != 0) ? noise[0] : gen_block_eom;
    mb_item_ready = 1'b1;
  endtask

  task automatic mb_advance();
    mb_item_ready = 1'b0;
    gen_beat++;
    if (gen_beat == BEATS) begin
      gen_beat = 0;
      gen_message_left--;
      gen_block++;
      if (gen_block_eom || gen_block == WINDOW_BLOCKS) begin
        gen_block = 0;
        mb_windows_sent++;
        if (mb_stop_after_windows > 0 && mb_windows_sent >= mb_stop_after_windows) mb_stopped = 1'b1;
      end
    end
  endtask

  task automatic mb_restart();
    gen_beat = 0;
    gen_block = 0;
    gen_message_left = 0;
    gen_mid_insert_beat = -1;
    mb_item_ready = 1'b0;
    mb_idle_left = 0;
    insert_data.delete();
    insert_desc.delete();
    insert_late.delete();
  endtask

  task automatic mb_decide();
    offer_valid = 1'b0;
    offer_source = OFFER_NONE;
    offer_data = random_beat();
    offer_desc = random_descriptor();
    if (reset_now) begin
      if (previous_reset && offer_in_reset && chance(50)) begin
        offer_valid = 1'b1;
        offer_source = OFFER_JUNK;
      end
      return;
    end
    if (mb_enabled && !mb_stopped && cycle >= mb_start_cycle && !mb_item_ready) mb_generate();
    if (mb_idle_left > 0) begin
      mb_idle_left--;
      return;
    end
    if (chance(mb_idle_percent)) begin
      mb_idle_left = random_range(4, 40);
      return;
    end
    if (chance(mb_gap_percent)) return;
    if (insert_desc.size() > 0 && (!insert_late[0] || seen_ready === 1'b1)) begin
      offer_valid = 1'b1;
      offer_source = OFFER_INSERT;
      offer_data = insert_data[0];
      offer_desc = insert_desc[0];
    end else if (mb_item_ready) begin
      offer_valid = 1'b1;
      offer_source = OFFER_DATA;
      offer_data = item_data;
      offer_desc = item_desc;
    end
  endtask

  // loss reports
  function automatic bit [31:0] loss_report(int path, int loss);
    bit [31:0] report;
    report = random_word();
    report[3:0] = 4'(path);
    report[15:8] = 8'(loss);
    return report;
  endfunction

  function automatic int draw_loss(int path);
    if (lr_hot_paths[path]) return random_range(lr_hot_low, 255);
    return random_range(0, lr_cold_high);
  endfunction

  // a report in the cycle of a configuration beat still sees the old LOSS_SHIFT
  task automatic lr_decide(bit config_now);
    int path;
    lr_valid_now = 1'b0;
    lr_data_now = random_word();
    if (config_now && lr_after_config.size() > 0) lr_forced[cycle + 1] = lr_after_config.pop_front();
    if (config_now && lr_with_config.size() > 0) begin
      lr_valid_now = 1'b1;
      lr_data_now = lr_with_config.pop_front();
    end else if (lr_forced.exists(cycle)) begin
      lr_valid_now = 1'b1;
      lr_data_now = lr_forced[cycle];
      lr_forced.delete(cycle);
    end else if (lr_enabled && !reset_now && cycle >= lr_quiet_until) begin
      if (lr_burst_left > 0) begin
        lr_burst_left--;
        lr_valid_now = 1'b1;
        lr_data_now = loss_report(lr_burst_path, draw_loss(lr_burst_path));
      end else if (chance(lr_percent)) begin
        path = random_range(0, PATHS - 1);
        if (chance(lr_burst_percent)) begin
          lr_burst_path = path;
          lr_burst_left = random_range(1, 7);
        end
        lr_valid_now = 1'b1;
        lr_data_now = loss_report(path, draw_loss(path));
      end
    end
    if (lr_valid_now) reports_sent++;
  endtask

  // mac
  task automatic mac_decide();
    tx_credit_now = 1'b0;
    if (reset_now) begin
      mac_pending = 0;
      mac_held = 0;
      mac_packet_beats = 0;
      return;
    end
    if (cycle == mac_advert_cycle) begin
      mac_pending += mac_pool;
      mac_pause_until = mac_probe ? cycle + 8 : cycle;
    end
    if (mac_burst_left > 0) begin
      mac_burst_left--;
    end else begin
      mac_burst_on = !mac_burst_on;
      mac_burst_left = mac_burst_on ? random_range(1, 77) : random_range(1, 21);
    end

    // a probe credit one cycle before the advertisement must be dropped
    if (mac_probe && cycle == mac_advert_cycle - 1) begin
      tx_credit_now = 1'b1;
    end else if (cycle >= mac_advert_cycle && mac_pending > 0 && (cycle == mac_advert_cycle || cycle >= mac_pause_until) &&
                 (mac_policy != MAC_BURSTY || mac_burst_on)) begin
      tx_credit_now = 1'b1;
      mac_pending--;
    end
    if (tx_credit_now) credits_sent++;
  endtask

  task automatic mac_receive(bit last);
    if (reset_now || cycle < mac_advert_cycle) return;
    case (mac_policy)
      MAC_PACKET: begin
        mac_packet_beats++;
        if (last) begin
          mac_pending += mac_packet_beats;
          mac_packet_beats = 0;
        end
      end
      MAC_HOLD: mac_held++;
      default: mac_pending++;
    endcase
  endtask

  // reset control
  task automatic check_anchor();
    bit hit;
    hit = 1'b0;
    case (anchor_kind)
      ANCHOR_WINDOW_END: hit = gen_beat == BEATS - 1 && (gen_block_eom || gen_block == WINDOW_BLOCKS - 1) &&
                               model_window_open && model_window_repairs > 0;
      ANCHOR_MID_BLOCK: hit = gen_beat == 20;
      default: hit = 1'b0;
    endcase
    if (hit) begin
      anchor_kind = ANCHOR_NONE;
      anchor_cycle = cycle;
      reset_at = cycle + anchor_offset;
      reset_length = anchor_length;
      if (anchor_offset == 0) reset_now = 1'b1;
    end
  endtask

  task automatic track_reset();
    if (reset_now && !previous_reset) begin
      reset_begin = cycle;
      resets_done++;
      ready_low_from = cycle + 1;
      ready_low_until = FOREVER;
      east_low_from = cycle + 5;
      east_low_until = FOREVER;
      lr_quiet_until = FOREVER;
      mac_advert_cycle = FOREVER;
    end
    if (!reset_now && previous_reset) begin
      reset_release = cycle;
      ready_low_until = cycle + 7;
      east_low_until = cycle + 16;
      lr_quiet_until = cycle + 4;
      mac_advert_cycle = cycle + 4;
    end
    previous_reset = reset_now;
  endtask

  task automatic drive_inputs();
    bit config_now;
    reset_now = cycle >= reset_at && cycle < reset_at + reset_length;
    mb_decide();
    accepted_now = offer_valid && seen_ready === 1'b1;
    if (accepted_now && offer_source == OFFER_DATA) check_anchor();
    track_reset();
    config_now = accepted_now && offer_desc[1:0] == 2'd1;
    lr_decide(config_now);
    mac_decide();

    if (accepted_now) begin
      stall_cycles = 0;
      if (offer_desc[1:0] == 2'd0) begin
        accept_cycles.push_back(cycle);
        dut_beats_accepted++;
      end
      if (config_now) last_config_accept = cycle;
      if (offer_source == OFFER_INSERT) begin
        void'(insert_data.pop_front());
        void'(insert_desc.pop_front());
        void'(insert_late.pop_front());
      end else if (offer_source == OFFER_DATA) begin
        mb_advance();
      end
    end else if (!reset_now && (mb_item_ready || insert_desc.size() > 0)) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (reset_now) mb_restart();

    rst_n = !reset_now;
    mb_valid = offer_valid;
    mb_data = offer_data;
    mb_desc = offer_desc;
    lr_valid = lr_valid_now;
    lr_data = lr_data_now;
    tx_credit = tx_credit_now;
  endtask

  // scoreboard model
  function automatic bit [63:0] east_descriptor(int kind, int path, int window, int index, int repairs, bit first, bit last,
                                                bit eom, int blocks_minus_one, bit [23:0] tag);
    bit [63:0] desc;
    desc = 64'd0;
    desc[1:0] = 2'(kind);
    desc[5:2] = 4'(path);
    desc[21:6] = 16'(window);
    desc[26:22] = 5'(index);
    desc[30:27] = 4'(repairs);
    desc[31] = first;
    desc[32] = last;
    desc[33] = eom;
    desc[38:34] = 5'(blocks_minus_one);
    desc[63:40] = tag;
    return desc;
  endfunction

  function automatic int loss_update(int average, int loss, int shift);
    int difference;
    difference = loss * 16 - average;
    return average + (difference >>> shift);
  endfunction

  function automatic int next_path();
    int path;
    if (model_path_mask == 16'd0) return 0;
    for (int step = 1; step <= PATHS; step++) begin
      path = (model_last_path + step) % PATHS;
      if (model_path_mask[path]) begin
        model_last_path = path;
        return path;
      end
    end
    return 0;
  endfunction

  function automatic int select_repairs();
    int worst;
    int raw;
    int repairs;
    worst = 0;
    raw = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (model_path_mask[path] && (model_lagged[path] >> 4) > worst) worst = model_lagged[path] >> 4;
    end
    for (int row = 0; row < N_ROWS; row++) begin
      if (worst > model_threshold[row]) raw++;
    end
    repairs = raw < model_repair_min ? model_repair_min : raw;
    if (repairs > model_repair_max) repairs = model_repair_max;
    if (repairs > N_ROWS) repairs = N_ROWS;
    return repairs;
  endfunction

  function automatic int model_next_need();
    if (model_window_open && model_beat == BEATS - 1 && (model_block_eom || model_block == WINDOW_BLOCKS - 1)) begin
      return 1 + BEATS * model_window_repairs;
    end
    return 1;
  endfunction

  task automatic model_clear();
    model_path_mask = 16'hffff;
    model_repair_min = 0;
    model_repair_max = 15;
    model_loss_shift = 3;
    for (int row = 0; row < N_ROWS; row++) model_threshold[row] = 255;
    for (int path = 0; path < PATHS; path++) begin
      model_loss[path] = 0;
      model_lagged[path] = 0;
      for (int slot = 0; slot < 4; slot++) model_loss_ring[slot][path] = 0;
    end
    model_credits = 0;
    for (int stage = 0; stage < 3; stage++) model_credit_pipe[stage] = 1'b0;
    model_drain_left = 0;
    model_config_hold = 0;
    model_need = 1;
    model_window_open = 1'b0;
    model_window_repairs = 0;
    model_window_id = 0;
    model_window_next = 0;
    model_block = 0;
    model_beat = 0;
    model_block_eom = 1'b0;
    model_block_path = 0;
    model_last_path = 15;
  endtask

  task automatic expect_east(longint at, bit [511:0] data, bit [63:0] desc);
    if (east_desc.exists(at)) report_error($sformatf("scoreboard: two beats expected in cycle %0d", at));
    east_data[at] = data;
    east_desc[at] = desc;
  endtask

  task automatic purge_expectations();
    longint stale [$];
    foreach (east_desc[at]) begin
      if (at > cycle) stale.push_back(at);
    end
    foreach (stale[i]) begin
      east_desc.delete(stale[i]);
      east_data.delete(stale[i]);
    end
  endtask

  task automatic model_configure(int address, bit [31:0] value);
    case (address)
      8'h00: model_path_mask = value[15:0];
      8'h01: begin
        model_repair_min = value[3:0];
        model_repair_max = value[11:8];
      end
      8'h02: model_loss_shift = value[2:0];
      default: begin
        if (address >= 8'h10 && address < 8'h10 + N_ROWS) model_threshold[address - 8'h10] = value[7:0];
      end
    endcase
    model_config_accepted++;
  endtask

  task automatic accumulate(bit [511:0] data, int block, int beat, int rows);
    int value;
    int value_log;
    bit [7:0] product;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      value = data[8 * j +: 8];
      if (value == 0) begin
        if (block == 0) begin
          for (int row = 0; row < rows; row++) repair_acc[row][beat][j] = 8'd0;
        end
      end else begin
        value_log = gf_log[value];
        for (int row = 0; row < rows; row++) begin
          product = gf_exp[value_log + coefficient_log[row][block]];
          repair_acc[row][beat][j] = block == 0 ? product : repair_acc[row][beat][j] ^ product;
        end
      end
    end
  endtask

  task automatic model_close_window();
    bit [511:0] word;
    int path;
    for (int row = 0; row < model_window_repairs; row++) begin
      path = next_path();
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int j = 0; j < BEAT_BYTES; j++) word[8 * j +: 8] = repair_acc[row][beat][j];
        expect_east(cycle + REPAIR_LATENCY + BEATS * row + beat, word,
                    east_descriptor(1, path, model_window_id, row, model_window_repairs, beat == 0, beat == BEATS - 1, 1'b0,
                                    model_block - 1, 24'd0));
      end
    end
    model_drain_left = BEATS * model_window_repairs;
    model_repair_beats += BEATS * model_window_repairs;
    window_blocks_log[model_window_id] = model_block;
    model_window_open = 1'b0;
    model_windows_closed++;
  endtask

  task automatic model_data_beat(bit [511:0] data, bit [63:0] desc, output int need);
    bit last_of_window;
    if (!model_window_open) begin
      model_window_open = 1'b1;
      model_window_repairs = select_repairs();
      model_window_id = model_window_next;
      model_window_next = (model_window_next + 1) % 65536;
      model_block = 0;
      model_beat = 0;
      window_repairs_log[model_window_id] = model_window_repairs;
      window_open_log[model_window_id] = cycle;
    end
    if (model_beat == 0) begin
      model_block_eom = desc[2];
      model_block_path = next_path();
    end
    last_of_window = model_beat == BEATS - 1 && (model_block_eom || model_block == WINDOW_BLOCKS - 1);
    need = last_of_window ? 1 + BEATS * model_window_repairs : 1;
    expect_east(cycle + SOURCE_LATENCY, data,
                east_descriptor(0, model_block_path, model_window_id, model_block, model_window_repairs, model_beat == 0,
                                model_beat == BEATS - 1, model_block_eom, 0, desc[63:40]));
    accumulate(data, model_block, model_beat, model_window_repairs);
    model_beats_accepted++;
    model_beat++;
    if (model_beat == BEATS) begin
      model_beat = 0;
      model_block++;
      if (last_of_window) model_close_window();
    end
  endtask

  // the registers take their reset values at the edge that ends a cycle four after rst_n was sampled low
  task automatic model_step();
    bit reset_edge;
    int credit_in;
    int need;
    int path;
    rst_history[cycle % 8] = !reset_now;
    reset_edge = !rst_history[(cycle + 4) % 8];
    if (reset_edge) begin
      model_clear();
      purge_expectations();
      accept_cycles.delete();
      in_drain = 1'b0;
      model_expected_ready = 1'b0;
      return;
    end

    if (model_drain_left > 0) model_drain_left--;
    if (model_config_hold > 0) model_config_hold--;

    // loss table, R sees it four cycles late
    for (path = 0; path < PATHS; path++) model_lagged[path] = model_loss_ring[cycle % 4][path];
    if (lr_valid_now) begin
      path = lr_data_now[3:0];
      model_loss[path] = loss_update(model_loss[path], lr_data_now[15:8], model_loss_shift);
    end
    for (path = 0; path < PATHS; path++) model_loss_ring[cycle % 4][path] = model_loss[path];

    // credit reaches the count three edges after the pin
    credit_in = model_credit_pipe[2];
    model_credit_pipe[2] = model_credit_pipe[1];
    model_credit_pipe[1] = model_credit_pipe[0];
    model_credit_pipe[0] = tx_credit_now;

    need = 0;
    if (accepted_now) begin
      case (offer_desc[1:0])
        2'd0: model_data_beat(offer_data, offer_desc, need);
        2'd1: begin
          model_configure(offer_desc[15:8], offer_data[31:0]);
          model_config_hold = 3;
        end
        default: model_reserved_accepted++;
      endcase
    end

    if (credit_in && need > 0 && model_credits == CREDIT_LIMIT) model_saturated_meets++;
    model_credits = model_credits - need + credit_in;
    if (model_credits > CREDIT_LIMIT) model_credits = CREDIT_LIMIT;
    else if (credit_in) model_credits_counted++;
    model_need = model_next_need();
    model_expected_ready = !reset_now && model_drain_left == 0 && model_config_hold == 0 && model_credits >= model_need;
  endtask

  // interface rules
  task automatic check_interface();
    if (cycle >= ready_check_from) begin
      if (cycle >= ready_low_from && cycle <= ready_low_until && seen_ready !== 1'b0) begin
        report_error($sformatf("mb_ready %b in reset (rst_n low from cycle %0d)", seen_ready, reset_begin));
      end
      if (cycle > last_config_accept && cycle <= last_config_accept + 3 && seen_ready !== 1'b0) begin
        report_error($sformatf("mb_ready %b within three cycles of a configuration beat", seen_ready));
      end
    end
    if (cycle >= east_check_from) begin
      if ($isunknown(seen_tx_valid)) begin
        report_error("tx_valid unknown");
      end else if (!seen_tx_valid && (seen_tx_data !== '0 || seen_tx_desc !== '0)) begin
        report_error("tx_data or tx_desc not zero while tx_valid is low");
      end
      if (seen_tx_valid === 1'b1) begin
        if (seen_tx_desc[39] !== 1'b0 || seen_tx_desc[1] !== 1'b0) begin
          report_error($sformatf("tx_desc reserved bits set: %s", descriptor_text(seen_tx_desc)));
        end
        if (seen_tx_desc[0] === 1'b0 && seen_tx_desc[38:34] !== 5'd0) report_error("source beat with a block count");
        if (seen_tx_desc[0] === 1'b1 && (seen_tx_desc[33] !== 1'b0 || seen_tx_desc[63:40] !== 24'd0)) begin
          report_error("repair beat with end of message or tag");
        end
      end
      if (cycle >= east_low_from && cycle <= east_low_until && seen_tx_valid !== 1'b0) begin
        report_error($sformatf("tx_valid %b after reset (rst_n low from cycle %0d)", seen_tx_valid, reset_begin));
      end
    end
  endtask

  task automatic check_scoreboard();
    bit expected_valid;
    bit [511:0] expected_data;
    bit [63:0] expected_desc;
    if (cycle >= ready_check_from && seen_ready !== model_expected_ready) begin
      report_error($sformatf("mb_ready %b, expected %b (credits %0d, need %0d, drain %0d, configuration hold %0d)", seen_ready,
                             model_expected_ready, model_credits, model_need, model_drain_left, model_config_hold));
    end
    expected_valid = east_desc.exists(cycle);
    expected_data = '0;
    expected_desc = '0;
    if (expected_valid) begin
      expected_data = east_data[cycle];
      expected_desc = east_desc[cycle];
      east_data.delete(cycle);
      east_desc.delete(cycle);
    end
    if (cycle < east_check_from) return;
    if (seen_tx_valid !== expected_valid) begin
      if (expected_valid) begin
        report_error($sformatf("tx_valid %b, expected beat %s", seen_tx_valid, descriptor_text(expected_desc)));
      end else begin
        report_error($sformatf("tx_valid %b, no beat expected (seen %s)", seen_tx_valid, descriptor_text(seen_tx_desc)));
      end
    end else if (expected_valid) begin
      if (seen_tx_desc !== expected_desc) begin
        report_error($sformatf("tx_desc %s, expected %s", descriptor_text(seen_tx_desc), descriptor_text(expected_desc)));
      end
      if (seen_tx_data !== expected_data) begin
        report_error($sformatf("tx_data of %s: %s", descriptor_text(expected_desc), data_difference(seen_tx_data, expected_data)));
      end
    end
  endtask

  // figures come from what the east pins show
  task automatic observe_east();
    int kind;
    int window;
    int index;
    int repairs;
    bit first;
    bit last;
    int latency;
    if (cycle < east_check_from) return;
    if (seen_tx_valid !== 1'b1) begin
      if (in_drain) drain_gaps++;
      return;
    end
    east_beats++;
    kind = seen_tx_desc[1:0];
    window = seen_tx_desc[21:6];
    index = seen_tx_desc[26:22];
    repairs = seen_tx_desc[30:27];
    first = seen_tx_desc[31];
    last = seen_tx_desc[32];
    mac_receive(last);

    if (kind == 0) begin
      if (accept_cycles.size() > 0) begin
        latency = int'(cycle - accept_cycles.pop_front() + 1);
        if (latency > worst_passthrough) worst_passthrough = latency;
      end
      if (first && index == 0) begin
        window_start_cycle[window] = cycle;
        window_start_count[window] = east_beats - 1;
      end
      if (last && (seen_tx_desc[33] || index == WINDOW_BLOCKS - 1)) begin
        last_source_east = cycle;
        if (repairs == 0) begin
          window_end_cycle[window] = cycle;
          window_end_count[window] = east_beats;
        end else begin
          in_drain = 1'b1;
        end
      end
    end else if (kind == 1) begin
      if (first && index == 0) begin
        repair_windows_seen++;
        if (cycle - last_source_east > worst_repair_start) worst_repair_start = int'(cycle - last_source_east);
      end
      if (last && index == repairs - 1) begin
        in_drain = 1'b0;
        window_end_cycle[window] = cycle;
        window_end_count[window] = east_beats;
      end
      if (vector_compare && window < vector_cases) begin
        if (first) vector_beat = 0;
        if (index < vector_rows[window] && vector_beat < BEATS) begin
          if (seen_tx_data !== vector_words[vector_repair_base[window] + BEATS * index + vector_beat]) begin
            report_error($sformatf("repair beat %0d of row %0d, window %0d, differs from the model vectors: %s", vector_beat, index,
                                   window, data_difference(seen_tx_data, vector_words[vector_repair_base[window] + BEATS * index + vector_beat])));
          end
          vector_beats_compared++;
        end
        vector_beat++;
      end
    end
  endtask

  task automatic watchdog();
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_bench();
    end
    if (stall_limit > 0 && stall_cycles > stall_limit) begin
      report_error($sformatf("watchdog: no beat accepted in %0d cycles (credits %0d, need %0d, drain %0d)", stall_cycles,
                             model_credits, model_need, model_drain_left));
      finish_bench();
    end
  endtask

  task automatic step();
    cycle++;
    seen_ready = mb_ready;
    seen_tx_valid = tx_valid;
    seen_tx_data = tx_data;
    seen_tx_desc = tx_desc;
    check_interface();
    check_scoreboard();
    drive_inputs();
    observe_east();
    model_step();
    watchdog();
  endtask

  task automatic initialize();
    longint seed;
    bit [63:0] name_hash;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name_hash = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < test_name.len(); i++) name_hash = (name_hash ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    random_state = name_hash ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 64'd0) random_state = 64'd1;

    cycle = 0;
    cycle_limit = 20000;
    error_count = 0;
    first_error = "";
    stall_limit = 2000;
    stall_cycles = 0;

    mb_enabled = 1'b0;
    mb_stopped = 1'b0;
    mb_stop_after_windows = 0;
    mb_start_cycle = 0;
    mb_gap_percent = 0;
    mb_idle_percent = 0;
    message_min_blocks = 1;
    message_max_blocks = 40;
    message_long_percent = 0;
    eom_noise = 1'b0;
    config_mode = CONFIG_ANY;
    config_window_percent = 0;
    config_block_percent = 0;
    config_mid_percent = 0;
    config_late_percent = 0;
    config_repair_cap = N_ROWS;
    config_mask_allowed = 1'b1;
    reserved_percent = 0;
    offer_in_reset = 1'b0;
    vector_mode = 1'b0;
    vector_base = 0;
    vector_blocks = 1;
    mb_windows_sent = 0;
    mb_restart();
    item_data = '0;
    item_desc = '0;
    gen_block_eom = 1'b0;

    reset_now = 1'b1;
    offer_valid = 1'b0;
    offer_source = OFFER_NONE;
    offer_data = '0;
    offer_desc = '0;
    accepted_now = 1'b0;
    lr_valid_now = 1'b0;
    lr_data_now = 32'd0;
    tx_credit_now = 1'b0;

    reset_at = 0;
    reset_length = 8;
    previous_reset = 1'b1;
    reset_begin = 0;
    reset_release = FOREVER;
    resets_done = 0;
    anchor_kind = ANCHOR_NONE;
    anchor_offset = 0;
    anchor_length = 4;
    anchor_cycle = 0;
    ready_low_from = 1;
    ready_low_until = FOREVER;
    east_low_from = 5;
    east_low_until = FOREVER;
    ready_check_from = 2;
    east_check_from = 6;
    last_config_accept = -100;

    lr_enabled = 1'b0;
    lr_percent = 0;
    lr_burst_percent = 0;
    lr_hot_paths = 16'd0;
    lr_hot_low = 128;
    lr_cold_high = 32;
    lr_burst_left = 0;
    lr_burst_path = 0;
    lr_quiet_until = FOREVER;
    reports_sent = 0;

    mac_policy = MAC_AMPLE;
    mac_pool = 1024;
    mac_probe = 1'b0;
    mac_pending = 0;
    mac_held = 0;
    mac_packet_beats = 0;
    mac_advert_cycle = FOREVER;
    mac_pause_until = 0;
    mac_burst_on = 1'b0;
    mac_burst_left = 0;
    credits_sent = 0;

    model_clear();
    for (int slot = 0; slot < 8; slot++) rst_history[slot] = 1'b0;
    model_expected_ready = 1'b0;
    model_windows_closed = 0;
    model_credits_counted = 0;
    model_saturated_meets = 0;
    model_beats_accepted = 0;
    model_config_accepted = 0;
    model_reserved_accepted = 0;
    model_repair_beats = 0;
    dut_beats_accepted = 0;

    east_beats = 0;
    worst_passthrough = 0;
    worst_repair_start = 0;
    drain_gaps = 0;
    in_drain = 1'b0;
    last_source_east = 0;
    repair_windows_seen = 0;

    vector_compare = 1'b0;
    vector_cases = 0;
    vector_beat = 0;
    vector_beats_compared = 0;
    vector_beats_expected = 0;
    for (int k = 0; k < VECTOR_CASES; k++) begin
      vector_source_base[k] = 0;
      vector_repair_base[k] = 0;
      vector_case_blocks[k] = 0;
      vector_rows[k] = 0;
    end

    build_field();
  endtask

  // test program helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_released();
    while (previous_reset) @(posedge clk);
  endtask

  task automatic wait_reset_begins(int count);
    while (resets_done < count) @(posedge clk);
  endtask

  task automatic wait_advert_done();
    while (previous_reset || cycle <= mac_advert_cycle || mac_pending > 0) @(posedge clk);
  endtask

  task automatic wait_mb_stopped();
    while (!mb_stopped) @(posedge clk);
  endtask

  task automatic wait_windows_closed(int count);
    while (model_windows_closed < count) @(posedge clk);
  endtask

  task automatic wait_position(int window, int block, int beat);
    while (!(mb_windows_sent == window && gen_block == block && gen_beat == beat)) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (east_desc.size() > 0 || model_drain_left > 0 || insert_desc.size() > 0) @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic configure_now(int address, bit [31:0] value);
    int target;
    target = model_config_accepted + 1;
    push_config(address, value, 1'b0);
    while (model_config_accepted < target) @(posedge clk);
  endtask

  task automatic report_now(int path, int loss);
    lr_forced[cycle + 2] = loss_report(path, loss);
    wait_cycles(3);
  endtask

  task automatic start_traffic(int windows);
    mb_stop_after_windows = mb_windows_sent + windows;
    mb_stopped = 1'b0;
    mb_enabled = 1'b1;
  endtask

  task automatic finish_traffic();
    wait_mb_stopped();
    wait_idle();
    require(east_desc.size() == 0 && accept_cycles.size() == 0, "beats still outstanding at the end");
  endtask

  // the window starts in exactly the cycle given, so the reports around it fall where the test wants them
  task automatic start_window_at(longint start);
    mb_start_cycle = start;
    start_traffic(1);
    wait_mb_stopped();
    wait_idle();
    mb_start_cycle = 0;
    require(window_open_log.exists(model_window_next - 1) && window_open_log[model_window_next - 1] == start,
            $sformatf("window %0d did not start in cycle %0d", model_window_next - 1, start));
  endtask

  task automatic require_repairs(int window, int repairs);
    require(window_repairs_log.exists(window) && window_repairs_log[window] == repairs,
            $sformatf("window %0d took R %0d, the test meant %0d", window,
                      window_repairs_log.exists(window) ? window_repairs_log[window] : -1, repairs));
  endtask

  task automatic print_rate(int first_window, int last_window);
    longint beats;
    longint cycles;
    if (!window_start_cycle.exists(first_window) || !window_end_cycle.exists(last_window)) begin
      report_error("rate: windows not seen on the east pins");
      return;
    end
    beats = window_end_count[last_window] - window_start_count[first_window];
    cycles = window_end_cycle[last_window] - window_start_cycle[first_window] + 1;
    $display("FIGURE tx_gbps %0.1f", 512.0 * real'(beats) / real'(cycles));
  endtask

  // tests
  task automatic test_workload();
    cycle_limit = 16000;
    mac_pool = 1024;
    lr_enabled = 1'b1;
    lr_percent = 5;
    lr_cold_high = 40;
    message_min_blocks = 1000;
    message_max_blocks = 1000;
    wait_advert_done();
    push_config(1, 32'h0000_0f08, 1'b0);
    start_traffic(4);
    finish_traffic();
    require(model_windows_closed == 4 && window_blocks_log[3] == WINDOW_BLOCKS, "four full windows");
    for (int window = 0; window < 4; window++) require_repairs(window, 8);
    print_rate(0, 3);
    print_latency_figures();
  endtask

  task automatic check_vector_case(int index);
    int faults;
    bit [7:0] sum;
    int blocks;
    faults = 0;
    blocks = vector_case_blocks[index];
    for (int row = 0; row < vector_rows[index]; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int j = 0; j < BEAT_BYTES; j++) begin
          sum = 8'd0;
          for (int block = 0; block < blocks; block++) begin
            sum = sum ^ gf_multiply(gf_exp[coefficient_log[row][block]],
                                    vector_words[vector_source_base[index] + BEATS * block + beat][8 * j +: 8]);
          end
          if (sum != vector_words[vector_repair_base[index] + BEATS * row + beat][8 * j +: 8]) faults++;
        end
      end
    end
    if (faults != 0) report_error($sformatf("case %0d: scoreboard arithmetic and model vectors differ in %0d bytes", index, faults));
  endtask

  task automatic test_vectors();
    int file;
    int index;
    int blocks;
    int rows;
    cycle_limit = 12000;
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      report_error({"cannot read ", VECTOR_FILE});
      finish_bench();
    end
    $fclose(file);
    $readmemh(VECTOR_FILE, vector_words);
    vector_cases = int'(vector_words[0]);
    require(vector_cases >= 1 && vector_cases <= VECTOR_CASES, $sformatf("vector file holds %0d cases", vector_cases));
    if (vector_cases < 1 || vector_cases > VECTOR_CASES) finish_bench();
    index = 1;
    for (int k = 0; k < vector_cases; k++) begin
      blocks = vector_words[index][7:0];
      rows = vector_words[index][15:8];
      require(blocks >= 1 && blocks <= WINDOW_BLOCKS && rows < VECTOR_ROWS, $sformatf("case %0d has B %0d, R %0d", k, blocks, rows));
      if (blocks < 1 || blocks > WINDOW_BLOCKS || rows >= VECTOR_ROWS) finish_bench();
      vector_case_blocks[k] = blocks;
      vector_rows[k] = rows;
      vector_source_base[k] = index + 1;
      vector_repair_base[k] = index + 1 + BEATS * blocks;
      index += 1 + BEATS * (blocks + rows);
      require(index <= VECTOR_WORDS, "vector file larger than the bench memory");
      if (index > VECTOR_WORDS) finish_bench();
      check_vector_case(k);
    end

    mac_pool = 1024;
    wait_advert_done();
    vector_mode = 1'b1;
    vector_compare = 1'b1;
    for (int k = 0; k < vector_cases; k++) begin
      rows = vector_rows[k];
      push_config(1, (32'(rows) << 8) | 32'(rows), 1'b0);
      vector_base = vector_source_base[k];
      vector_blocks = vector_case_blocks[k];
      start_traffic(1);
      wait_mb_stopped();
      vector_beats_expected += BEATS * (rows < N_ROWS ? rows : N_ROWS);
    end
    finish_traffic();
    require(model_windows_closed == vector_cases, "every case sent as one window");
    require(vector_beats_compared == vector_beats_expected,
            $sformatf("%0d repair beats compared with the model vectors, %0d expected", vector_beats_compared, vector_beats_expected));
    $display("vectors: %0d cases, %0d repair beats equal to the model", vector_cases, vector_beats_compared);
    print_latency_figures();
  endtask

  task automatic test_credits_400g();
    cycle_limit = 24000;
    mac_policy = MAC_BURSTY;
    mac_pool = 1024;
    wait_released();
    for (int row = 0; row < N_ROWS; row++) push_config(8'h10 + row, 32'(8 + 12 * row), 1'b0);
    push_config(1, 32'h0000_0802, 1'b0);
    lr_enabled = 1'b1;
    lr_percent = 10;
    lr_burst_percent = 20;
    lr_hot_paths = 16'h0208;
    lr_hot_low = 0;
    lr_cold_high = 30;
    message_min_blocks = 1;
    message_max_blocks = 12;
    eom_noise = 1'b1;
    mb_gap_percent = 5;
    reserved_percent = 1;
    config_window_percent = 5;
    config_repair_cap = N_ROWS;
    start_traffic(12);
    finish_traffic();
    require(model_windows_closed == 12 && repair_windows_seen >= 8, "windows with repair packets under bursty credits");
    print_latency_figures();
  endtask

  task automatic test_packet_mac();
    cycle_limit = 30000;
    mac_policy = MAC_PACKET;
    mac_pool = MINIMUM_POOL;
    wait_released();
    push_config(1, 32'h0000_0f08, 1'b0);
    message_min_blocks = 1;
    message_max_blocks = 3;
    message_long_percent = 40;
    start_traffic(6);
    finish_traffic();
    require(model_windows_closed == 6 && repair_windows_seen == 6, "six windows at R = N_ROWS through the packet-holding mac");
    print_latency_figures();
  endtask

  task automatic test_windows();
    int short_windows;
    int full_windows;
    int zero_windows;
    int full_repair_windows;
    cycle_limit = 30000;
    mac_pool = 1024;
    wait_advert_done();

    // a full window, then the rest of its message as a short one
    message_min_blocks = 40;
    message_max_blocks = 40;
    push_config(1, 32'h0000_0f00 | 32'(N_ROWS), 1'b0);
    start_traffic(2);
    wait_mb_stopped();

    message_min_blocks = 1;
    message_max_blocks = 3;
    message_long_percent = 5;
    eom_noise = 1'b1;
    reserved_percent = 3;
    mb_gap_percent = 10;
    mb_idle_percent = 1;
    config_mode = CONFIG_REPAIR_RANGE;
    config_window_percent = 60;
    config_late_percent = 50;
    config_block_percent = 10;
    config_mid_percent = 10;
    lr_enabled = 1'b1;
    lr_percent = 5;
    start_traffic(24);
    finish_traffic();
    short_windows = 0;
    full_windows = 0;
    zero_windows = 0;
    full_repair_windows = 0;
    for (int window = 0; window < model_windows_closed; window++) begin
      if (window_blocks_log[window] < WINDOW_BLOCKS) short_windows++;
      else full_windows++;
      if (window_repairs_log[window] == 0) zero_windows++;
      if (window_repairs_log[window] == N_ROWS) full_repair_windows++;
    end
    $display("windows: %0d short, %0d full, %0d at R = 0, %0d at R = %0d", short_windows, full_windows, zero_windows,
             full_repair_windows, N_ROWS);
    require(short_windows >= 10 && full_windows >= 1 && zero_windows >= 2 && full_repair_windows >= 2, "window mix");
    print_latency_figures();
  endtask

  task automatic test_config();
    cycle_limit = 30000;
    mac_pool = 1024;
    wait_advert_done();
    message_min_blocks = 2;
    message_max_blocks = 2;
    push_config(1, 32'h0000_0f02, 1'b0);
    start_traffic(7);

    // mask mid-block, range between blocks, range at the drain
    wait_position(0, 0, 30);
    push_config(0, 32'h0000_0005, 1'b0);
    wait_position(0, 1, 0);
    push_config(1, 32'h0000_0f03, 1'b0);
    wait_windows_closed(1);
    push_config(1, 32'h0000_0f01, 1'b0);

    // offered in the cycle the next window would start
    wait_windows_closed(2);
    push_config(1, 32'h0000_0f05, 1'b1);
    for (int path = 0; path < PATHS; path++) lr_forced[cycle + 2 + path] = loss_report(path, 200);

    // no active path, then paths 1 and 3 with every threshold at zero
    wait_windows_closed(3);
    push_config(0, 32'h0000_0000, 1'b0);
    push_config(1, 32'h0000_0f00, 1'b0);
    for (int row = 0; row < N_ROWS; row++) push_config(8'h10 + row, 32'h0000_0000, 1'b0);
    wait_position(3, 1, 40);
    push_config(0, 32'h0000_000a, 1'b0);

    // REPAIR_MIN above N_ROWS, then REPAIR_MIN above REPAIR_MAX with ignored writes
    wait_windows_closed(5);
    push_config(0, 32'hffff_ffff, 1'b0);
    for (int row = 0; row < N_ROWS; row++) push_config(8'h10 + row, 32'h0000_00ff, 1'b0);
    push_config(1, 32'h0000_0f0f, 1'b0);
    wait_windows_closed(6);
    push_config(1, 32'h0000_0305, 1'b0);
    push_config(8'h18, 32'h0000_0000, 1'b0);
    push_config(8'h19, 32'h0000_0000, 1'b0);
    push_config(8'h03, random_word(), 1'b0);
    push_config(8'h1a, random_word(), 1'b0);
    push_config(8'hff, random_word(), 1'b0);
    push_config(0, 32'habcd_0001, 1'b0);
    finish_traffic();
    require_repairs(0, 2);
    require_repairs(1, 1);
    require_repairs(2, 5);
    require_repairs(3, 0);
    require_repairs(4, N_ROWS);
    require_repairs(5, N_ROWS);
    require_repairs(6, 3);

    // configuration at every point
    message_min_blocks = 1;
    message_max_blocks = 6;
    config_window_percent = 30;
    config_block_percent = 20;
    config_mid_percent = 20;
    config_late_percent = 30;
    config_repair_cap = 4;
    lr_enabled = 1'b1;
    lr_percent = 10;
    lr_burst_percent = 20;
    lr_hot_paths = 16'h00f0;
    reserved_percent = 2;
    mb_gap_percent = 5;
    start_traffic(20);
    finish_traffic();
    require(model_config_accepted >= 40, "configuration beats accepted");
    print_latency_figures();
  endtask

  task automatic test_loss();
    longint start;
    cycle_limit = 30000;
    mac_pool = 1024;
    wait_advert_done();
    message_min_blocks = 1;
    message_max_blocks = 1;
    configure_now(2, 32'h0000_0000);
    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'(199 + 7 * row > 255 ? 255 : 199 + 7 * row));
    wait_cycles(8);

    // a report four cycles before the window's first beat counts, three cycles before does not
    start = cycle + 8;
    lr_forced[start - 4] = loss_report(2, 200);
    lr_forced[start - 3] = loss_report(2, 255);
    start_window_at(start);
    require_repairs(0, 1);

    report_now(2, 0);
    wait_cycles(4);
    start = cycle + 8;
    lr_forced[start - 4] = loss_report(5, 220);
    lr_forced[start - 3] = loss_report(2, 255);
    start_window_at(start);
    require_repairs(1, 3);

    // three reports on one path in consecutive cycles
    report_now(2, 0);
    report_now(5, 0);
    configure_now(2, 32'h0000_0002);
    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'(100 + 15 * row));
    start = cycle + 2;
    for (int i = 0; i < 3; i++) lr_forced[start + i] = loss_report(7, 255);
    wait_cycles(8);
    start_window_at(cycle + 2);
    require_repairs(2, 4);

    // 31 + (-31 >>> 1) is 15 (loss 0), where rounding toward zero would give 16 (loss 1)
    configure_now(0, 32'h0000_0800);
    configure_now(8'h10, 32'h0000_0000);
    configure_now(2, 32'h0000_0000);
    report_now(11, 2);
    configure_now(2, 32'h0000_0005);
    report_now(11, 0);
    configure_now(2, 32'h0000_0001);
    report_now(11, 0);
    wait_cycles(4);
    start_window_at(cycle + 2);
    require_repairs(3, 0);

    // each threshold at W = T and W = T + 1, with T a multiple of four
    configure_now(2, 32'h0000_0000);
    for (int row = 0; row < N_ROWS; row++) configure_now(8'h10 + row, 32'h0000_00ff);
    for (int row = 0; row < N_ROWS; row++) begin
      configure_now(8'h10 + row, 32'(4 + 24 * row));
      for (int above = 0; above < 2; above++) begin
        report_now(11, 4 + 24 * row + above);
        wait_cycles(4);
        start_window_at(cycle + 2);
        require_repairs(model_window_next - 1, above);
      end
      configure_now(8'h10 + row, 32'h0000_00ff);
    end

    // a report with a LOSS_SHIFT write takes the old shift, one a cycle later the new one
    configure_now(0, 32'h0000_0018);
    configure_now(8'h10, 32'd100);
    report_now(3, 0);
    report_now(4, 0);
    lr_with_config.push_back(loss_report(3, 255));
    configure_now(2, 32'h0000_0003);
    wait_cycles(4);
    start_window_at(cycle + 2);
    require_repairs(model_window_next - 1, 1);
    configure_now(2, 32'h0000_0000);
    report_now(3, 0);
    lr_after_config.push_back(loss_report(4, 255));
    configure_now(2, 32'h0000_0003);
    wait_cycles(4);
    start_window_at(cycle + 2);
    require_repairs(model_window_next - 1, 0);

    // heavy reports with bursts and changing settings
    configure_now(0, 32'h0000_ffff);
    lr_enabled = 1'b1;
    lr_percent = 40;
    lr_burst_percent = 40;
    lr_hot_paths = 16'h0421;
    lr_hot_low = 100;
    lr_cold_high = 60;
    message_min_blocks = 1;
    message_max_blocks = 4;
    config_window_percent = 30;
    config_block_percent = 20;
    config_mid_percent = 20;
    config_repair_cap = 4;
    mb_gap_percent = 5;
    start_traffic(25);
    finish_traffic();
    require(reports_sent >= 2000, "loss reports sent");
    print_latency_figures();
  endtask

  // probe credits, reports at H + 3 and H + 4 and an early access after each reset
  task automatic reset_epoch(int iteration);
    int windows;
    wait_released();
    lr_forced[reset_release + 3] = loss_report(1, 255);
    lr_forced[reset_release + 4] = loss_report(2, 100);
    if (iteration % 2 == 0) begin
      push_config(8'h10, 32'd5, 1'b0);
      push_config(8'h11, 32'd14, 1'b0);
    end
    start_traffic(1000);
    if (iteration % 2 == 1) begin
      windows = model_windows_closed;
      while (model_windows_closed == windows || previous_reset) @(posedge clk);
      push_config(8'h10, 32'd5, 1'b0);
      push_config(8'h11, 32'd14, 1'b0);
    end
  endtask

  task automatic test_reset_sweep();
    int anchored_repairs;
    cycle_limit = 30000;
    mac_pool = 200;
    mac_probe = 1'b1;
    offer_in_reset = 1'b1;
    message_min_blocks = 2;
    message_max_blocks = 2;
    anchored_repairs = 0;

    // reset in each cycle of a window's last beat and drain start, then of a mid-block beat
    for (int iteration = 0; iteration < 21; iteration++) begin
      reset_epoch(iteration);
      anchor_kind = iteration < 11 ? ANCHOR_WINDOW_END : ANCHOR_MID_BLOCK;
      anchor_offset = iteration < 11 ? iteration : iteration - 11;
      anchor_length = 4;
      wait_reset_begins(resets_done + 1);
      require(reset_begin == anchor_cycle + anchor_offset, "reset placed on its anchor");
      if (window_repairs_log.exists(model_window_id) && window_repairs_log[model_window_id] == 1) anchored_repairs++;
    end
    require(anchored_repairs == 21, "windows took R from the report at H + 4 only");

    // mid-drain at R = N_ROWS, then full traffic
    mac_pool = 1024;
    mac_probe = 1'b0;
    message_min_blocks = 4;
    message_max_blocks = 4;
    wait_released();
    push_config(1, 32'h0000_0f08, 1'b0);
    start_traffic(1000);
    anchor_kind = ANCHOR_WINDOW_END;
    anchor_offset = 200;
    anchor_length = 4;
    wait_reset_begins(resets_done + 1);
    wait_released();
    push_config(1, 32'h0000_0f08, 1'b0);
    start_traffic(3);
    finish_traffic();
    require(resets_done == 22 && model_window_next == 3, "reset sweep count");
    print_latency_figures();
  endtask

  task automatic randomize_knobs();
    mac_policy = random_range(MAC_AMPLE, MAC_PACKET);
    mac_pool = mac_policy == MAC_PACKET ? random_range(MINIMUM_POOL, 800) : random_range(MINIMUM_POOL, 1500);
    mac_probe = chance(50);
    message_min_blocks = 1;
    message_max_blocks = random_range(1, 40);
    message_long_percent = random_range(0, 20);
    mb_gap_percent = random_range(0, 20);
    mb_idle_percent = random_range(0, 2);
    config_mode = CONFIG_ANY;
    config_window_percent = random_range(0, 40);
    config_block_percent = random_range(0, 20);
    config_mid_percent = random_range(0, 20);
    config_late_percent = random_range(0, 50);
    config_repair_cap = random_range(0, N_ROWS);
    config_mask_allowed = chance(50);
    reserved_percent = random_range(0, 3);
    eom_noise = chance(50);
    offer_in_reset = chance(50);
    lr_enabled = 1'b1;
    lr_percent = random_range(0, 40);
    lr_burst_percent = random_range(0, 40);
    lr_hot_paths = 16'(random_word());
    lr_hot_low = random_range(0, 200);
    lr_cold_high = random_range(0, 60);
  endtask

  task automatic test_reset_random();
    longint deadline;
    cycle_limit = 34000;
    for (int phase = 0; phase < 6; phase++) begin
      randomize_knobs();
      wait_released();
      start_traffic(1000);
      if (chance(50)) begin
        anchor_kind = ANCHOR_WINDOW_END;
        anchor_offset = random_range(0, 600);
        anchor_length = random_range(4, 8);
        deadline = cycle + 3000;
        while (anchor_kind != ANCHOR_NONE && cycle < deadline) @(posedge clk);
        if (anchor_kind != ANCHOR_NONE) begin
          anchor_kind = ANCHOR_NONE;
          reset_at = cycle + 2;
          reset_length = random_range(4, 12);
        end
      end else begin
        wait_cycles(random_range(300, 2500));
      end
      if (resets_done == phase && reset_at < cycle) begin
        reset_at = cycle + 2;
        reset_length = random_range(4, 12);
      end
      wait_reset_begins(phase + 1);
    end
    mac_policy = MAC_AMPLE;
    mac_pool = 1024;
    mac_probe = 1'b0;
    mb_gap_percent = 0;
    mb_idle_percent = 0;
    wait_released();
    start_traffic(3);
    finish_traffic();
    require(resets_done == 6, "six resets");
    print_latency_figures();
  endtask

  task automatic test_credit_saturation();
    int start_beats;
    int start_counted;
    int quiet;
    cycle_limit = 16000;
    mac_pool = CREDIT_LIMIT + 505;
    message_min_blocks = 1000;
    message_max_blocks = 1000;
    wait_released();
    while (model_credits < CREDIT_LIMIT) @(posedge clk);
    wait_cycles(100);
    require(mac_pending >= 300, "credits still to come after the count saturated");

    // Beats start while credits still arrive, so each credit meets a beat at
    // 4095 for a while. The mac then holds every credit, and the beats that
    // enter are the 4095 held plus every credit counted since the start.
    mac_policy = MAC_HOLD;
    start_beats = dut_beats_accepted;
    start_counted = model_credits_counted;
    start_traffic(1000);
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = accepted_now ? 0 : quiet + 1;
    end
    $display("saturation: %0d credits met a beat at 4095, %0d beats entered", model_saturated_meets,
             dut_beats_accepted - start_beats);
    require(model_saturated_meets >= 100, $sformatf("only %0d credits met a beat at 4095", model_saturated_meets));
    require(dut_beats_accepted - start_beats == CREDIT_LIMIT + model_credits_counted - start_counted,
            $sformatf("%0d beats accepted from a saturated count with %0d credits counted", dut_beats_accepted - start_beats,
                      model_credits_counted - start_counted));

    mac_policy = MAC_AMPLE;
    mac_pending += mac_held;
    mac_held = 0;
    wait_cycles(600);
    mb_stop_after_windows = mb_windows_sent + 1;
    finish_traffic();
    print_latency_figures();
  endtask

  initial begin
    initialize();
    check_field();
    fork
      forever begin
        @(negedge clk);
        step();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "credits_400g": test_credits_400g();
      "packet_mac": test_packet_mac();
      "windows": test_windows();
      "config": test_config();
      "loss": test_loss();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "credit_saturation": test_credit_saturation();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
