module eight_rows_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 8;
  localparam int BEATS = 64;
  localparam int BEAT_BYTES = 64;
  localparam int WINDOW_BLOCKS = 32;
  localparam int PATHS = 16;
  localparam int CREDIT_LIMIT = 4095;
  localparam int SOURCE_LATENCY = 9;
  localparam int REPAIR_LATENCY = 10;
  localparam int CONFIG_HOLD = 3;
  localparam int CREDIT_LATENCY = 4;
  localparam int LOSS_LAG = 4;
  localparam int RESET_CYCLES = 6;
  localparam int MAX_WINDOWS = 64;
  localparam int ERROR_LIMIT = 20;

  localparam int MAC_DELAY = 3;
  localparam int CREDIT_LOOP = 13 + MAC_DELAY;
  localparam int LEAST_ADVERTISEMENT = BEATS * (ROWS + 1) + CREDIT_LOOP;
  localparam int AMPLE_ADVERTISEMENT = 1500;
  localparam int STALL_CYCLES = 4000;
  localparam int SPARSE_CREDITS = 8;
  localparam int SPARSE_SPACING = 9;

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

  always #0.5 clk = ~clk;

  // Cycle n ends with the rising edge that samples it, and the bench drives
  // the inputs of cycle n at the falling edge inside it.
  string test_name = "";
  int cycle = 0;
  int cycle_limit = 20000;
  int release_cycle = RESET_CYCLES;
  int errors = 0;
  string first_error = "";
  bit concluded = 1'b0;

  // registers and loss table as the block should hold them
  bit [15:0] path_mask = 16'hffff;
  int repair_min = 0;
  int repair_max = 15;
  int loss_shift = 3;
  int threshold [ROWS];
  int loss_average [PATHS];
  int last_report_cycle = -100;

  // admission
  int credit_count = 0;
  bit credit_line [CREDIT_LATENCY-1];
  int drain_until = -1;
  int config_until = -1;

  // window being accepted
  bit window_open = 1'b0;
  int window = 0;
  int windows_opened = 0;
  int window_repairs_now = 0;
  int block = 0;
  int beat = 0;
  bit block_eom = 1'b0;
  int block_path = 0;
  int last_path = PATHS - 1;
  bit [23:0] last_tag = '0;
  bit [7:0] repair_bytes [ROWS][BEATS][BEAT_BYTES];

  // per window
  int window_repairs [MAX_WINDOWS];
  int window_blocks [MAX_WINDOWS];
  int window_source_seen [MAX_WINDOWS];
  int window_repair_seen [MAX_WINDOWS];
  int window_marked_seen [MAX_WINDOWS];
  int window_rows_started [MAX_WINDOWS];
  int window_first_east [MAX_WINDOWS];
  int window_last_source_east [MAX_WINDOWS];
  int window_first_repair_east [MAX_WINDOWS];
  int window_last_east [MAX_WINDOWS];
  int window_last_count [MAX_WINDOWS];

  // east beats still to come
  int expect_cycle [$];
  int expect_window [$];
  bit [511:0] expect_data [$];
  bit [63:0] expect_desc [$];

  // counts
  int beats_accepted = 0;
  int configs_accepted = 0;
  int east_beats = 0;
  int beats_compared = 0;
  int repair_beats_compared = 0;
  int full_window_repair_beats = 0;
  int window_checks = 0;
  int hold_checks = 0;
  int last_east_cycle = -1;

  // sustained traffic
  bit measuring = 1'b0;
  int offer_stalls = 0;
  int credit_waits = 0;

  // mac: a queue of credits, each with the first cycle in which it may go out
  bit mac_packet_mode = 1'b0;
  int mac_queue [$];
  int mac_held = 0;
  int mac_credits_sent = 0;

  // field
  bit [7:0] gf_exp [510];
  int gf_log [256];
  int coefficient_log [ROWS][WINDOW_BLOCKS];

  // reporting
  task automatic conclude();
    if (concluded) return;
    concluded = 1'b1;
    $display("%s: %0d cycles, %0d data beats, %0d configuration beats, %0d windows, %0d east beats, %0d compared (%0d repair, %0d of full windows), %0d window checks, %0d credits sent",
             test_name, cycle, beats_accepted, configs_accepted, windows_opened, east_beats, beats_compared,
             repair_beats_compared, full_window_repair_beats, window_checks, mac_credits_sent);
    if (errors == 0) begin
      $display("EIGHT ROWS PASS %s", test_name);
      $finish;
    end else begin
      $display("EIGHT ROWS FAIL %s: %0d errors, first at %s", test_name, errors, first_error);
      $fatal(1, "eight-row bench failed");
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= ERROR_LIMIT) $display("error: cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) conclude();
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  function automatic string descriptor_text(logic [63:0] desc);
    return $sformatf("kind %0d path %0d window %0d index %0d R %0d first %0d last %0d eom %0d blocks-1 %0d marked %0d tag %06h",
                     desc[1:0], desc[5:2], desc[21:6], desc[26:22], desc[30:27], desc[31], desc[32], desc[33],
                     desc[38:34], desc[39], desc[63:40]);
  endfunction

  // field tables
  function automatic bit [7:0] multiply_bitwise(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    bit [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1d) : (shifted << 1);
    end
    return product;
  endfunction

  task automatic build_field();
    int value;
    bit seen [256];
    int faults;
    value = 1;
    faults = 0;
    for (int index = 0; index < 256; index++) seen[index] = 1'b0;
    for (int power = 0; power < 255; power++) begin
      if (seen[value]) faults++;
      seen[value] = 1'b1;
      gf_exp[power] = 8'(value);
      gf_exp[power + 255] = 8'(value);
      gf_log[value] = power;
      value = int'(multiply_bitwise(8'(value), 8'd2));
    end
    gf_log[0] = 0;

    // c(r, b) = 1 / (x_r + y_b) with x_r = 32 + r and y_b = b
    for (int row = 0; row < ROWS; row++) begin
      for (int source = 0; source < WINDOW_BLOCKS; source++) begin
        coefficient_log[row][source] = (255 - gf_log[(32 + row) ^ source]) % 255;
        if (multiply_bitwise(gf_exp[coefficient_log[row][source]], 8'((32 + row) ^ source)) != 8'd1) faults++;
      end
    end
    if (faults != 0) fail($sformatf("bench field tables: %0d faults", faults));
  endtask

  // redundancy selection and path choice
  function automatic int worst_loss();
    int worst;
    worst = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (path_mask[path] && (loss_average[path] >> 4) > worst) worst = loss_average[path] >> 4;
    end
    return worst;
  endfunction

  function automatic int expected_repairs();
    int worst;
    int raw;
    int repairs;
    worst = worst_loss();
    raw = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (worst > threshold[row]) raw++;
    end
    repairs = raw < repair_min ? repair_min : raw;
    if (repairs > repair_max) repairs = repair_max;
    if (repairs > ROWS) repairs = ROWS;
    return repairs;
  endfunction

  function automatic int choose_path();
    int path;
    if (path_mask == '0) return 0;
    for (int step = 1; step <= PATHS; step++) begin
      path = (last_path + step) % PATHS;
      if (path_mask[path]) begin
        last_path = path;
        return path;
      end
    end
    return 0;
  endfunction

  // admission
  function automatic int next_need();
    if (window_open && beat == BEATS - 1 && (block == WINDOW_BLOCKS - 1 || block_eom)) return 1 + BEATS * window_repairs_now;
    return 1;
  endfunction

  function automatic bit admission_open();
    if (cycle < release_cycle + 8) return 1'b0;
    if (cycle <= drain_until || cycle <= config_until) return 1'b0;
    return credit_count >= next_need();
  endfunction

  // expected east beats
  task automatic expect_beat(int at, int owner, bit [511:0] data, bit [63:0] desc);
    expect_cycle.push_back(at);
    expect_window.push_back(owner);
    expect_data.push_back(data);
    expect_desc.push_back(desc);
  endtask

  task automatic open_window();
    if (last_report_cycle > cycle - LOSS_LAG) fail("bench: a loss report within three cycles of a window start");
    if (windows_opened >= MAX_WINDOWS) fail("bench: too many windows");
    window = windows_opened % MAX_WINDOWS;
    windows_opened++;
    window_repairs_now = expected_repairs();
    window_repairs[window] = window_repairs_now;
    window_blocks[window] = 0;
    window_source_seen[window] = 0;
    window_repair_seen[window] = 0;
    window_marked_seen[window] = 0;
    window_rows_started[window] = 0;
    window_first_east[window] = -1;
    window_last_source_east[window] = -1;
    window_first_repair_east[window] = -1;
    window_last_east[window] = -1;
    window_last_count[window] = -1;
    window_open = 1'b1;
    block = 0;
    beat = 0;
  endtask

  task automatic accumulate(bit [511:0] data);
    bit [7:0] value;
    bit [7:0] product;
    int scale;
    for (int row = 0; row < ROWS; row++) begin
      scale = coefficient_log[row][block];
      for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
        value = data[8 * byte_index +: 8];
        product = value == 8'd0 ? 8'd0 : gf_exp[gf_log[value] + scale];
        if (block == 0) repair_bytes[row][beat][byte_index] = product;
        else repair_bytes[row][beat][byte_index] ^= product;
      end
    end
  endtask

  task automatic close_window();
    bit [511:0] data;
    bit [63:0] desc;
    int path;
    window_blocks[window] = block + 1;
    for (int row = 0; row < window_repairs_now; row++) begin
      path = choose_path();
      for (int index = 0; index < BEATS; index++) begin
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) data[8 * byte_index +: 8] = repair_bytes[row][index][byte_index];
        desc = '0;
        desc[1:0] = 2'd1;
        desc[5:2] = 4'(path);
        desc[21:6] = 16'(windows_opened - 1);
        desc[26:22] = 5'(row);
        desc[30:27] = 4'(window_repairs_now);
        desc[31] = index == 0;
        desc[32] = index == BEATS - 1;
        desc[33] = block_eom;
        desc[38:34] = 5'(block);
        desc[39] = row == window_repairs_now - 1;
        desc[63:40] = last_tag;
        expect_beat(cycle + REPAIR_LATENCY + BEATS * row + index, window, data, desc);
      end
    end
    drain_until = cycle + BEATS * window_repairs_now;
    window_open = 1'b0;
    block = 0;
    beat = 0;
  endtask

  task automatic accept_data();
    bit [63:0] desc;
    if (!window_open) open_window();
    if (beat == 0) begin
      block_eom = mb_desc[2];
      block_path = choose_path();
    end
    accumulate(mb_data);
    last_tag = mb_desc[63:40];
    desc = '0;
    desc[5:2] = 4'(block_path);
    desc[21:6] = 16'(windows_opened - 1);
    desc[26:22] = 5'(block);
    desc[30:27] = 4'(window_repairs_now);
    desc[31] = beat == 0;
    desc[32] = beat == BEATS - 1;
    desc[33] = block_eom;
    desc[39] = window_repairs_now == 0 && (block_eom || block == WINDOW_BLOCKS - 1);
    desc[63:40] = mb_desc[63:40];
    expect_beat(cycle + SOURCE_LATENCY, window, mb_data, desc);
    beats_accepted++;
    if (beat < BEATS - 1) begin
      beat++;
    end else if (block == WINDOW_BLOCKS - 1 || block_eom) begin
      window_last_count[window] = credit_count;
      close_window();
    end else begin
      block++;
      beat = 0;
    end
  endtask

  task automatic accept_config();
    int address;
    bit [31:0] value;
    address = int'(mb_desc[15:8]);
    value = mb_data[31:0];
    if (address == 'h00) path_mask = value[15:0];
    else if (address == 'h01) begin
      repair_min = int'(value[3:0]);
      repair_max = int'(value[11:8]);
    end else if (address == 'h02) loss_shift = int'(value[2:0]);
    else if (address >= 'h10 && address < 'h10 + ROWS) threshold[address - 'h10] = int'(value[7:0]);
    config_until = cycle + CONFIG_HOLD;
    configs_accepted++;
  endtask

  task automatic apply_report(bit [31:0] report);
    int path;
    int difference;
    path = int'(report[3:0]);
    difference = int'(report[15:8]) * 16 - loss_average[path];
    loss_average[path] = loss_average[path] + (difference >>> loss_shift);
    last_report_cycle = cycle;
  endtask

  // east pins
  task automatic check_east();
    int owner;
    bit [63:0] seen;
    while (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
      fail($sformatf("missing beat, expected in cycle %0d: %s", expect_cycle[0], descriptor_text(expect_desc[0])));
      void'(expect_cycle.pop_front());
      void'(expect_window.pop_front());
      void'(expect_data.pop_front());
      void'(expect_desc.pop_front());
    end
    if (tx_valid === 1'b1) begin
      east_beats++;
      last_east_cycle = cycle;
      seen = tx_desc;
      if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
        owner = expect_window[0];
        if (tx_desc !== expect_desc[0]) begin
          fail($sformatf("descriptor %s, expected %s", descriptor_text(tx_desc), descriptor_text(expect_desc[0])));
        end
        if (tx_data !== expect_data[0]) begin
          for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
            if (tx_data[8 * byte_index +: 8] !== expect_data[0][8 * byte_index +: 8]) begin
              fail($sformatf("data byte %0d is %02h, expected %02h: %s", byte_index, tx_data[8 * byte_index +: 8],
                             expect_data[0][8 * byte_index +: 8], descriptor_text(expect_desc[0])));
              break;
            end
          end
        end
        beats_compared++;
        if (window_first_east[owner] < 0) window_first_east[owner] = cycle;
        window_last_east[owner] = cycle;
        if (seen[39]) window_marked_seen[owner]++;
        if (seen[1:0] == 2'd0) begin
          window_source_seen[owner]++;
          window_last_source_east[owner] = cycle;
        end else begin
          window_repair_seen[owner]++;
          repair_beats_compared++;
          if (window_blocks[owner] == WINDOW_BLOCKS) full_window_repair_beats++;
          if (window_first_repair_east[owner] < 0) window_first_repair_east[owner] = cycle;
          if (seen[31]) begin
            if (int'(seen[26:22]) != window_rows_started[owner]) begin
              fail($sformatf("repair row %0d started where row %0d was due", seen[26:22], window_rows_started[owner]));
            end
            window_rows_started[owner]++;
          end
          if (seen[39] && int'(seen[26:22]) != window_repairs[owner] - 1) fail($sformatf("row %0d marked as the last packet", seen[26:22]));
        end
        void'(expect_cycle.pop_front());
        void'(expect_window.pop_front());
        void'(expect_data.pop_front());
        void'(expect_desc.pop_front());
      end else begin
        fail($sformatf("unexpected beat: %s", descriptor_text(tx_desc)));
      end
    end else if (tx_valid !== 1'b0) begin
      fail("tx_valid unknown");
    end else if (tx_data !== '0 || tx_desc !== '0) begin
      fail("tx_data or tx_desc not zero between beats");
    end
  endtask

  task automatic mac_receive();
    if (!mac_packet_mode) begin
      mac_queue.push_back(cycle + MAC_DELAY);
    end else begin
      mac_held++;
      if (tx_desc[32] === 1'b1) begin
        repeat (mac_held) mac_queue.push_back(cycle + MAC_DELAY);
        mac_held = 0;
      end
    end
  endtask

  // every cycle
  task automatic observe();
    bit expected_ready;
    bit accepted;
    int need;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      conclude();
    end

    if (cycle >= 1) begin
      expected_ready = admission_open();
      if (mb_ready !== expected_ready) begin
        fail($sformatf("mb_ready %b, expected %b (credits %0d, need %0d, drain to %0d, configuration hold to %0d)", mb_ready,
                       expected_ready, credit_count, next_need(), drain_until, config_until));
      end
    end

    if (lr_valid === 1'b1) apply_report(lr_data);

    accepted = mb_valid === 1'b1 && mb_ready === 1'b1;
    need = 0;
    if (accepted && mb_desc[1:0] == 2'd0) begin
      need = next_need();
      accept_data();
    end else if (accepted && mb_desc[1:0] == 2'd1) begin
      accept_config();
    end

    if (mb_valid === 1'b1 && mb_ready !== 1'b1 && cycle >= release_cycle + 8 && cycle > drain_until && cycle > config_until) begin
      credit_waits++;
      if (measuring) offer_stalls++;
    end

    // credits: the pin of cycle n - 3 is counted for mb_ready of cycle n + 1
    credit_count = credit_count + int'(credit_line[CREDIT_LATENCY-2]) - need;
    if (credit_count > CREDIT_LIMIT) credit_count = CREDIT_LIMIT;
    if (credit_count < 0) fail("credit count below zero");
    for (int slot = CREDIT_LATENCY - 2; slot > 0; slot--) credit_line[slot] = credit_line[slot-1];
    credit_line[0] = tx_credit === 1'b1 && cycle >= release_cycle + 4;

    // the pins are free until the reset has reached the east port
    if (cycle >= 5) begin
      check_east();
      if (tx_valid === 1'b1) mac_receive();
    end
  endtask

  always @(posedge clk) begin
    if (!concluded) observe();
    cycle++;
  end

  always @(negedge clk) begin
    tx_credit = 1'b0;
    if (mac_queue.size() > 0 && mac_queue[0] <= cycle) begin
      tx_credit = 1'b1;
      void'(mac_queue.pop_front());
      mac_credits_sent++;
    end
  end

  // message buffer and loss reports
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    mb_valid = 1'b0;
    mb_data = '0;
    mb_desc = '0;
    lr_valid = 1'b0;
    lr_data = '0;
  endtask

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int word = 0; word < 16; word++) value[32 * word +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [63:0] random_descriptor();
    return {$urandom(), $urandom()};
  endfunction

  task automatic offer(bit [511:0] data, bit [63:0] desc, int limit, output bit accepted);
    int waited;
    mb_valid = 1'b1;
    mb_data = data;
    mb_desc = desc;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && (limit == 0 || waited < limit)) begin
      accepted = mb_ready === 1'b1;
      next_cycle();
      waited++;
    end
  endtask

  // reserved fields and unused bits carry random values
  task automatic send_beat(bit end_of_message);
    bit [63:0] desc;
    bit accepted;
    desc = random_descriptor();
    desc[1:0] = 2'd0;
    desc[2] = end_of_message;
    offer(random_beat(), desc, 0, accepted);
  endtask

  task automatic send_window(int blocks, bit close_by_eom);
    for (int source = 0; source < blocks; source++) begin
      for (int index = 0; index < BEATS; index++) send_beat(close_by_eom && source == blocks - 1);
    end
  endtask

  function automatic bit [31:0] used_bits(int address);
    if (address == 'h00) return 32'h0000_ffff;
    if (address == 'h01) return 32'h0000_0f0f;
    if (address == 'h02) return 32'h0000_0007;
    if (address >= 'h10 && address <= 'h19) return 32'h0000_00ff;
    return 32'hffff_ffff;
  endfunction

  task automatic configure(int address, bit [31:0] value);
    bit [511:0] data;
    bit [63:0] desc;
    bit accepted;
    data = random_beat();
    data[31:0] = (value & used_bits(address)) | (data[31:0] & ~used_bits(address));
    desc = random_descriptor();
    desc[1:0] = 2'd1;
    desc[2] = 1'b0;
    desc[15:8] = 8'(address);
    offer(data, desc, 0, accepted);
    idle_inputs();
  endtask

  // A write to a row that the part lacks must still hold admission for three
  // cycles, so the cycles after it are checked here as well as by the model.
  task automatic configure_missing_row(int address, bit [31:0] value);
    configure(address, value);
    for (int held = 1; held <= CONFIG_HOLD; held++) begin
      check(mb_ready === 1'b0, $sformatf("mb_ready high %0d cycles after a write to %02h", held, address));
      next_cycle();
    end
    check(mb_ready === 1'b1, $sformatf("mb_ready low 4 cycles after a write to %02h", address));
    hold_checks++;
  endtask

  task automatic set_repair_range(int minimum, int maximum);
    configure('h01, 32'(minimum | (maximum << 8)));
  endtask

  task automatic set_thresholds(int first, int last, int value);
    for (int row = first; row <= last; row++) configure('h10 + row, 32'(value));
  endtask

  task automatic report_all_paths(int loss, int rounds);
    bit [31:0] report;
    for (int round = 0; round < rounds; round++) begin
      for (int path = 0; path < PATHS; path++) begin
        report = $urandom();
        report[3:0] = 4'(path);
        report[15:8] = 8'(loss);
        lr_valid = 1'b1;
        lr_data = report;
        next_cycle();
      end
    end
    lr_valid = 1'b0;
    lr_data = '0;
  endtask

  task automatic settle();
    idle_inputs();
    repeat (2 * LOSS_LAG) next_cycle();
  endtask

  task automatic wait_idle();
    idle_inputs();
    while (expect_cycle.size() > 0 || window_open) next_cycle();
    repeat (8) next_cycle();
  endtask

  task automatic wait_advertised(int credits);
    while (mac_queue.size() > 0 || credit_count < credits) next_cycle();
    check(credit_count == credits, $sformatf("credit count %0d after an advertisement of %0d", credit_count, credits));
  endtask

  task automatic check_window(int index, int repairs, int blocks);
    check(window_repairs[index] == repairs, $sformatf("window %0d: R %0d, expected %0d", index, window_repairs[index], repairs));
    check(window_blocks[index] == blocks, $sformatf("window %0d: %0d blocks, expected %0d", index, window_blocks[index], blocks));
    check(window_source_seen[index] == BEATS * blocks,
          $sformatf("window %0d: %0d source beats seen, expected %0d", index, window_source_seen[index], BEATS * blocks));
    check(window_repair_seen[index] == BEATS * repairs,
          $sformatf("window %0d: %0d repair beats seen, expected %0d", index, window_repair_seen[index], BEATS * repairs));
    check(window_rows_started[index] == repairs, $sformatf("window %0d: %0d rows started", index, window_rows_started[index]));
    check(window_marked_seen[index] == BEATS, $sformatf("window %0d: %0d beats marked in bit 39", index, window_marked_seen[index]));
    window_checks++;
  endtask

  // one window of a single block, closed by its end of message
  task automatic short_window(int repairs);
    settle();
    send_window(1, 1'b1);
    wait_idle();
    check_window(windows_opened - 1, repairs, 1);
  endtask

  // A sparse advertisement sends its first credits nine cycles apart, so
  // that beats offered meanwhile wait on each credit alone.
  task automatic start(int advertisement, bit packet_mode, bit sparse);
    mac_packet_mode = packet_mode;
    for (int credit = 0; credit < advertisement; credit++) begin
      if (sparse) mac_queue.push_back(release_cycle + 4 + SPARSE_SPACING * (credit < SPARSE_CREDITS ? credit : SPARSE_CREDITS));
      else mac_queue.push_back(release_cycle + 4);
    end
    idle_inputs();
    while (cycle < release_cycle) next_cycle();
    rst_n = 1'b1;
    while (cycle < release_cycle + 12) next_cycle();
  endtask

  task automatic finish_test(int least_windows, int least_beats);
    idle_inputs();
    check(expect_cycle.size() == 0, $sformatf("%0d expected beats never seen", expect_cycle.size()));
    check(window_checks >= least_windows, $sformatf("%0d windows checked, %0d required", window_checks, least_windows));
    check(beats_compared >= least_beats, $sformatf("%0d east beats compared, %0d required", beats_compared, least_beats));
    conclude();
  endtask

  // One block at R = 0 offered while the sparse credits arrive. Each of its
  // first beats waits for one credit, so mb_ready shows when a credit counts.
  task automatic starved_window();
    send_window(1, 1'b1);
    wait_idle();
    check_window(windows_opened - 1, 0, 1);
    check(credit_waits > 0, "no beat waited for a credit");
    $display("%s: %0d cycles with a beat waiting for credits in the first block", test_name, credit_waits);
  endtask

  // tests
  task automatic test_repair_max();
    cycle_limit = 30000;
    start(AMPLE_ADVERTISEMENT, 1'b0, 1'b0);
    report_all_paths(255, 4);
    check(worst_loss() > 0, "bench: no loss after the reports");

    // every row below the loss, rows 8 and 9 written as the ten-row part has them
    set_thresholds(0, 9, 0);
    set_repair_range(0, 8);
    short_window(8);
    for (int maximum = 9; maximum <= 15; maximum++) begin
      set_repair_range(0, maximum);
      short_window(8);
    end
    set_repair_range(0, 5);
    short_window(5);
    set_repair_range(0, 1);
    short_window(1);
    set_repair_range(0, 0);
    short_window(0);

    // no row below the loss, so the lower bound alone sets R
    set_thresholds(0, 9, 255);
    for (int minimum = 9; minimum <= 15; minimum++) begin
      set_repair_range(minimum, 15);
      short_window(8);
    end
    set_repair_range(12, 6);
    short_window(6);
    set_repair_range(9, 8);
    short_window(8);
    set_repair_range(3, 15);
    short_window(3);
    finish_test(20, 20 * BEATS);
  endtask

  task automatic test_threshold_rows_8_9();
    int loss_levels [3];
    int reference [3];
    int values [3];
    cycle_limit = 20000;
    start(AMPLE_ADVERTISEMENT, 1'b0, 1'b0);
    report_all_paths(255, 48);
    check(worst_loss() == 254, $sformatf("bench: worst loss %0d after the reports", worst_loss()));

    // rows 0 to 7 at their reset value
    configure_missing_row('h18, 0);
    configure_missing_row('h19, 0);
    short_window(0);

    // rows 0 to 4 at 100, then each loss level with rows 8 and 9 written between windows
    loss_levels = '{255, 101, 50};
    reference = '{5, 5, 0};
    values = '{0, 255, 128};
    set_thresholds(0, 4, 100);
    configure('h02, 0);
    for (int level = 0; level < 3; level++) begin
      report_all_paths(loss_levels[level], 1);
      short_window(reference[level]);
      for (int write = 0; write < 3; write++) begin
        configure_missing_row('h18, values[write]);
        configure_missing_row('h19, 255 - values[write]);
        short_window(reference[level]);
      end
    end
    check(hold_checks == 20, $sformatf("%0d writes to rows 8 and 9 checked", hold_checks));
    finish_test(13, 13 * BEATS);
  endtask

  task automatic test_credit_minimum();
    int first;
    int span;
    int source_beats;
    int least_count;
    cycle_limit = 12000;
    start(LEAST_ADVERTISEMENT, 1'b1, 1'b1);
    starved_window();
    report_all_paths(255, 4);
    set_thresholds(0, ROWS - 1, 0);
    wait_advertised(LEAST_ADVERTISEMENT);
    settle();

    first = windows_opened;
    measuring = 1'b1;
    for (int count = 0; count < 3; count++) send_window(WINDOW_BLOCKS, 1'b0);
    idle_inputs();
    measuring = 1'b0;
    wait_idle();

    source_beats = 0;
    least_count = CREDIT_LIMIT;
    for (int index = first; index < first + 3; index++) begin
      check_window(index, ROWS, WINDOW_BLOCKS);
      check(window_first_repair_east[index] == window_last_source_east[index] + 1,
            $sformatf("window %0d: first repair beat in cycle %0d, last source beat in %0d", index,
                      window_first_repair_east[index], window_last_source_east[index]));
      check(window_last_east[index] - window_last_source_east[index] == BEATS * ROWS,
            $sformatf("window %0d: drain of %0d cycles", index, window_last_east[index] - window_last_source_east[index]));
      if (index > first) begin
        check(window_first_east[index] == window_last_east[index - 1] + 1,
              $sformatf("window %0d starts in cycle %0d after window %0d ended in %0d", index, window_first_east[index],
                        index - 1, window_last_east[index - 1]));
      end
      source_beats += window_source_seen[index];
      if (window_last_count[index] < least_count) least_count = window_last_count[index];
    end
    span = window_last_east[first + 2] - window_first_east[first] + 1;
    check(offer_stalls == 0, $sformatf("%0d cycles with a beat offered and refused outside a drain", offer_stalls));
    check(span == 3 * (WINDOW_BLOCKS + ROWS) * BEATS, $sformatf("three windows took %0d cycles", span));
    check(source_beats * (WINDOW_BLOCKS + ROWS) == span * WINDOW_BLOCKS,
          $sformatf("%0d source beats in %0d cycles", source_beats, span));
    $display("credit_minimum: advertisement %0d (L %0d), %0d beats in %0d cycles, %0d source beats (%0d/%0d), %0d refused offers, least credit count at a last beat %0d",
             LEAST_ADVERTISEMENT, CREDIT_LOOP, span, span, source_beats, source_beats / 3, span / 3, offer_stalls, least_count);
    finish_test(4, 3 * (WINDOW_BLOCKS + ROWS) * BEATS);
  endtask

  // With one credit short of 64 (8 + 1) the last beat of a window at R = 8
  // finds 512 credits, while the mac keeps the 63 beats of the unfinished block.
  task automatic test_credit_below_minimum();
    int advertisement;
    bit accepted;
    bit [63:0] desc;
    int offered_from;
    advertisement = BEATS * (ROWS + 1) - 1;
    cycle_limit = 4000 + 2 * WINDOW_BLOCKS * BEATS + STALL_CYCLES;
    start(advertisement, 1'b1, 1'b1);
    starved_window();
    report_all_paths(255, 4);
    set_thresholds(0, ROWS - 1, 0);
    wait_advertised(advertisement);
    settle();

    for (int index = 0; index < WINDOW_BLOCKS * BEATS - 1; index++) begin
      desc = random_descriptor();
      desc[1:0] = 2'd0;
      desc[2] = 1'b0;
      offer(random_beat(), desc, STALL_CYCLES, accepted);
      if (!accepted) begin
        fail($sformatf("beat %0d of the window refused for %0d cycles", index, STALL_CYCLES));
        conclude();
      end
    end
    desc = random_descriptor();
    desc[1:0] = 2'd0;
    desc[2] = 1'b0;
    offered_from = cycle;
    offer(random_beat(), desc, STALL_CYCLES, accepted);
    idle_inputs();

    check(!accepted, "the window's last beat was accepted");
    check(window_repairs[1] == ROWS, $sformatf("window R %0d", window_repairs[1]));
    check(beats_accepted == (WINDOW_BLOCKS + 1) * BEATS - 1, $sformatf("%0d beats accepted", beats_accepted));
    check(credit_count == BEATS * ROWS, $sformatf("credit count %0d while the last beat waits", credit_count));
    check(mac_held == BEATS - 1, $sformatf("mac holds %0d beats", mac_held));
    check(mac_queue.size() == 0, $sformatf("mac still owes %0d credits", mac_queue.size()));
    check(last_east_cycle < offered_from + 2 * CREDIT_LOOP, $sformatf("east beat in cycle %0d during the stall", last_east_cycle));
    check(window_source_seen[1] == WINDOW_BLOCKS * BEATS - 1, $sformatf("%0d source beats seen", window_source_seen[1]));
    window_checks++;
    $display("credit_below_minimum: advertisement %0d, last beat waited %0d cycles with %0d credits counted against a need of %0d, mac holding %0d beats, last east beat in cycle %0d",
             advertisement, cycle - offered_from, credit_count, 1 + BEATS * ROWS, mac_held, last_east_cycle);
    finish_test(2, (WINDOW_BLOCKS + 1) * BEATS - 1);
  endtask

  task automatic test_worst_loss();
    int settled_rounds;
    int previous [PATHS];
    bit changed;
    int full;
    cycle_limit = 20000;
    start(AMPLE_ADVERTISEMENT, 1'b0, 1'b0);
    set_repair_range(0, 15);

    // reports of 255 until no average moves
    settled_rounds = 0;
    changed = 1'b1;
    while (changed && settled_rounds < 100) begin
      for (int path = 0; path < PATHS; path++) previous[path] = loss_average[path];
      report_all_paths(255, 1);
      settled_rounds++;
      changed = 1'b0;
      for (int path = 0; path < PATHS; path++) changed |= previous[path] != loss_average[path];
    end
    check(worst_loss() == 254, $sformatf("bench: worst loss %0d after %0d rounds", worst_loss(), settled_rounds));

    // every row below the worst loss, rows 8 and 9 included
    set_thresholds(0, 9, 253);
    settle();
    full = windows_opened;
    send_window(WINDOW_BLOCKS, 1'b1);
    wait_idle();
    check_window(full, ROWS, WINDOW_BLOCKS);
    check(full_window_repair_beats == ROWS * BEATS, $sformatf("%0d repair beats of the full window compared", full_window_repair_beats));

    // the average settles at 254 with the reset shift of 3
    configure('h17, 254);
    short_window(ROWS - 1);

    // with a shift of 0 a single report sets 255
    configure('h02, 0);
    report_all_paths(255, 1);
    check(worst_loss() == 255, $sformatf("bench: worst loss %0d at shift 0", worst_loss()));
    short_window(ROWS);
    $display("worst_loss: %0d rounds of reports, full window of %0d blocks with %0d repair beats compared byte by byte",
             settled_rounds, window_blocks[full], full_window_repair_beats);
    finish_test(3, (WINDOW_BLOCKS + ROWS) * BEATS);
  endtask

  initial begin
    int seed;
    for (int row = 0; row < ROWS; row++) threshold[row] = 255;
    for (int path = 0; path < PATHS; path++) loss_average[path] = 0;
    for (int slot = 0; slot < CREDIT_LATENCY - 1; slot++) credit_line[slot] = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    build_field();
    case (test_name)
      "repair_max": test_repair_max();
      "threshold_rows_8_9": test_threshold_rows_8_9();
      "credit_minimum": test_credit_minimum();
      "credit_below_minimum": test_credit_below_minimum();
      "worst_loss": test_worst_loss();
      default: begin
        fail({"unknown test ", test_name});
        conclude();
      end
    endcase
  end

endmodule
