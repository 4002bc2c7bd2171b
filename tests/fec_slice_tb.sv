module fec_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N_ROWS = fec_pkg::N_ROWS;
  localparam int CTRL_W = 17 + 8 * N_ROWS;
  localparam int BEATS = 64;
  localparam int RESET_MIN = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] in_lanes = '0;
  logic [CTRL_W-1:0] in_ctrl = '0;
  logic [255:0] out_lanes;
  logic [CTRL_W-1:0] out_ctrl;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = '0;
  logic [2:0] scan_out;

  fec_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_lanes  (in_lanes),
    .in_ctrl   (in_ctrl),
    .out_lanes (out_lanes),
    .out_ctrl  (out_ctrl),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // random numbers
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit [63:0] random_lane();
    return {random_word(), random_word()};
  endfunction

  function automatic bit [CTRL_W-1:0] random_control();
    bit [CTRL_W-1:0] value;
    for (int i = 0; i < CTRL_W; i += 32) value[i +: 32] = random_word();
    return value;
  endfunction

  // galois field
  function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ a;
      a = a[7] ? ((a << 1) ^ 8'h1d) : (a << 1);
    end
    return product;
  endfunction

  function automatic bit [63:0] lane_product(bit [63:0] lane, bit [7:0] coefficient);
    bit [63:0] product;
    for (int j = 0; j < 8; j++) product[8 * j +: 8] = gf_multiply(lane[8 * j +: 8], coefficient);
    return product;
  endfunction

  // run state
  string test_name;
  longint seed;
  longint cycle;
  longint reset_at;
  int reset_length;
  bit window_broken;
  int resets;
  int probes;
  int source_taken;
  int drain_taken;
  int drain_words;
  int refused_beats;
  int cleared_beats;
  int cleared_drains;
  bit finished;

  // slice model, one group of state per stage
  int model_edges;
  bit model_station;
  bit model_s1_valid;
  bit [CTRL_W-1:0] model_s1_ctrl;
  bit [255:0] model_s1_lanes;
  bit model_s2_valid;
  bit model_s2_drain;
  bit model_s2_first;
  int model_s2_address;
  int model_s2_drain_row;
  int model_s2_repairs;
  bit [63:0] model_s2_lane;
  bit [63:0] model_s2_product [N_ROWS];
  bit [63:0] model_s2_read [N_ROWS];
  bit model_s2_read_known [N_ROWS];
  bit [63:0] model_s3_lane;
  bit model_s3_known;
  bit model_s3_drain;
  bit [63:0] model_row [N_ROWS][BEATS];
  bit model_row_known [N_ROWS][BEATS];

  task automatic finish_bench(bit failed);
    if (finished) return;
    finished = 1'b1;
    $display("summary: test %s, seed %0d, cycles %0d, source beats %0d, drain beats %0d, drain words compared %0d, resets %0d, beats refused in reset %0d, beats cleared %0d (%0d drain), probes %0d",
             test_name, seed, cycle, source_taken, drain_taken, drain_words, resets, refused_beats, cleared_beats,
             cleared_drains, probes);
    if (failed) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    $display("error: cycle %0d: %s", cycle, message);
    finish_bench(1'b1);
  endtask

  task automatic require(bit condition, string message);
    if (!condition) fail({"test: ", message});
  endtask

  // the stage table, applied at one rising edge to what the pins held before it
  task automatic model_edge(bit reset_pin_n, bit [255:0] lanes, bit [CTRL_W-1:0] ctrl);
    bit [63:0] write_word [N_ROWS];
    bit write_known [N_ROWS];
    int write_rows;
    int write_address;

    // output lane from S2
    model_s3_lane = '0;
    model_s3_known = model_edges >= 3;
    model_s3_drain = model_s2_valid && model_s2_drain;
    if (model_s2_valid && model_s2_drain) begin
      if (model_s2_drain_row < N_ROWS && model_s2_drain_row < model_s2_repairs) begin
        model_s3_lane = model_s2_read[model_s2_drain_row];
        model_s3_known = model_s3_known && model_s2_read_known[model_s2_drain_row];
      end else begin
        model_s3_known = 1'b0;
      end
    end else if (model_s2_valid) begin
      model_s3_lane = model_s2_lane;
    end

    // write data of the beat in S2
    write_rows = 0;
    write_address = model_s2_address;
    if (model_s2_valid && !model_s2_drain) write_rows = model_s2_repairs < N_ROWS ? model_s2_repairs : N_ROWS;
    for (int r = 0; r < write_rows; r++) begin
      write_word[r] = model_s2_first ? model_s2_product[r] : model_s2_product[r] ^ model_s2_read[r];
      write_known[r] = model_s2_first || model_s2_read_known[r];
    end

    // S2 from S1, with the reads of the beat in S1
    if (!model_station && model_s1_valid) begin
      cleared_beats++;
      if (model_s1_ctrl[1]) cleared_drains++;
    end
    model_s2_valid = model_s1_valid && model_station;
    model_s2_drain = model_s1_ctrl[1];
    model_s2_first = model_s1_ctrl[2];
    model_s2_address = model_s1_ctrl[8:3];
    model_s2_drain_row = model_s1_ctrl[12:9];
    model_s2_repairs = model_s1_ctrl[16:13];
    model_s2_lane = model_s1_lanes[63:0];
    for (int r = 0; r < N_ROWS; r++) begin
      model_s2_product[r] = lane_product(model_s2_lane, model_s1_ctrl[17 + 8 * r +: 8]);
      model_s2_read[r] = model_row[r][model_s2_address];
      model_s2_read_known[r] = model_row_known[r][model_s2_address];

      // a read and a write of one word at one edge is never planned, so its result is not predicted
      if (r < write_rows && model_s2_address == write_address) model_s2_read_known[r] = 1'b0;
    end
    if (model_s2_valid) begin
      if (model_s2_drain) drain_taken++;
      else source_taken++;
    end

    // rows take the writes
    for (int r = 0; r < write_rows; r++) begin
      model_row[r][write_address] = write_word[r];
      model_row_known[r][write_address] = write_known[r];
    end

    // S1 and the reset station from the pins
    if (!model_station && ctrl[0]) refused_beats++;
    model_s1_valid = model_station && ctrl[0];
    model_s1_ctrl = ctrl;
    model_s1_lanes = lanes;
    model_station = reset_pin_n;
    model_edges++;
  endtask

  task automatic check_outputs();
    if (model_edges < 2) return;
    if (out_ctrl !== {model_s1_ctrl[CTRL_W-1:1], model_s1_valid}) begin
      fail($sformatf("out_ctrl %h, expected %h (the bundle of the cycle before, valid %0d)", out_ctrl,
                     {model_s1_ctrl[CTRL_W-1:1], model_s1_valid}, model_s1_valid));
    end
    if (out_lanes[191:0] !== model_s1_lanes[255:64]) begin
      fail($sformatf("out_lanes 0 to 2 %h, expected lanes 1 to 3 of the cycle before, %h", out_lanes[191:0],
                     model_s1_lanes[255:64]));
    end
    if (model_edges < 4) return;
    if (!model_s3_known) fail("lane 3 cannot be predicted: a drain of a row at or above R, or of a word that no beat has written");
    if (out_lanes[255:192] !== model_s3_lane && model_s3_drain) begin
      fail($sformatf("lane 3 %016h, expected drain word %016h", out_lanes[255:192], model_s3_lane));
    end
    if (out_lanes[255:192] !== model_s3_lane) begin
      fail($sformatf("lane 3 %016h, expected %016h (source lane, or zero for an invalid beat)", out_lanes[255:192],
                     model_s3_lane));
    end
    if (model_s3_drain) drain_words++;
  endtask

  // pins change after the falling edge and are read a quarter period after the rising one
  task automatic step(bit [255:0] lanes, bit [CTRL_W-1:0] ctrl);
    bit reset_pin_n;
    reset_pin_n = !(cycle >= reset_at && cycle < reset_at + reset_length);
    if (!reset_pin_n && rst_n === 1'b1) begin
      resets++;
      window_broken = 1'b1;
    end
    @(negedge clk);
    rst_n = reset_pin_n;
    in_lanes = lanes;
    in_ctrl = ctrl;
    @(posedge clk);
    model_edge(reset_pin_n, lanes, ctrl);
    #(period_ns / 4.0);
    cycle++;
    check_outputs();
  endtask

  function automatic bit [CTRL_W-1:0] control(bit kind, bit first, int address, int drain_row, int repairs,
                                                bit [N_ROWS-1:0][7:0] coefficients);
    return {coefficients, 4'(repairs), 4'(drain_row), 6'(address), first, kind, 1'b1};
  endfunction

  function automatic bit [255:0] random_lanes();
    return {random_lane(), random_lane(), random_lane(), random_lane()};
  endfunction

  // invalid beats carry random lanes and control, which the slice must ignore
  task automatic idle_cycle();
    bit [CTRL_W-1:0] noise;
    noise = random_control();
    noise[0] = 1'b0;
    step(random_lanes(), noise);
  endtask

  // valid beats offered while the slice is in reset, which it must refuse
  task automatic offer_cycle();
    bit [CTRL_W-1:0] noise;
    noise = random_control();
    noise[0] = 1'b1;
    step(random_lanes(), noise);
  endtask

  // a window's source blocks, then its rows drained in order as the top issues them
  task automatic send_window(int blocks, int repairs, int gap_percent);
    bit [N_ROWS-1:0][7:0] coefficients;
    window_broken = 1'b0;
    for (int block = 0; block < blocks; block++) begin
      for (int r = 0; r < N_ROWS; r++) coefficients[r] = 8'(random_word());
      for (int beat = 0; beat < BEATS; beat++) begin
        while (random_range(0, 99) < gap_percent) idle_cycle();
        if (window_broken) return;
        step(random_lanes(), control(1'b0, block == 0, beat, random_range(0, 15), repairs, coefficients));
        if (window_broken) return;
      end
    end
    for (int r = 0; r < repairs; r++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int k = 0; k < N_ROWS; k++) coefficients[k] = 8'(random_word());
        step(random_lanes(), control(1'b1, random_word() % 2 == 0, beat, r, repairs, coefficients));
        if (window_broken) return;
      end
    end
  endtask

  // after a reset, beats are offered in every cycle of it and in the first cycle with rst_n high
  task automatic recover();
    bit [N_ROWS-1:0][7:0] coefficients;
    while (cycle < reset_at + reset_length) offer_cycle();
    for (int r = 0; r < N_ROWS; r++) coefficients[r] = 8'(random_word());
    step(random_lanes(), control(1'b0, 1'b1, 0, 0, N_ROWS, coefficients));
    probes++;
  endtask

  task automatic test_workload();
    for (int window = 0; window < 2; window++) send_window(32, 8, 0);
    repeat (8) idle_cycle();
    require(source_taken == 2 * 32 * BEATS && drain_words == 2 * 8 * BEATS, "two full windows at R = 8");
  endtask

  task automatic test_windows();
    int windows;
    windows = 0;
    for (int repairs = N_ROWS; repairs >= 0; repairs--) begin
      send_window(random_range(1, 3), repairs, windows % 2 == 0 ? 0 : 10);
      windows++;
      if (random_range(0, 1) == 0) repeat (random_range(1, 5)) idle_cycle();
    end
    repeat (8) idle_cycle();
    require(drain_words == BEATS * N_ROWS * (N_ROWS + 1) / 2, "every row drained once for each R");
  endtask

  // resets at random points of windows and drains, each followed by a window from its first block
  task automatic test_reset();
    int blocks;
    int repairs;
    int span;
    for (int window = 0; window < 30; window++) begin
      blocks = random_range(1, 2);
      repairs = random_range(0, N_ROWS);
      span = BEATS * (blocks + repairs);
      if (random_range(0, 3) != 0) begin
        reset_at = cycle + random_range(1, span + 4);
        reset_length = random_range(RESET_MIN, 10);
      end
      send_window(blocks, repairs, window % 3 == 0 ? 5 : 0);
      while (!window_broken && cycle < reset_at + reset_length) idle_cycle();
      if (window_broken) recover();
      else repeat (random_range(0, 3)) idle_cycle();
    end
    send_window(2, N_ROWS, 0);
    repeat (8) idle_cycle();
    require(resets >= 16 && probes == resets, $sformatf("%0d resets, %0d probes", resets, probes));
    require(cleared_beats >= 12 && cleared_drains >= 3, $sformatf("%0d beats cleared in S1 by a reset, %0d of them drains",
                                                                   cleared_beats, cleared_drains));
    require(refused_beats >= 80, $sformatf("%0d beats refused in reset", refused_beats));
  endtask

  initial begin
    test_name = "windows";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 * 64'(seed + 1);
    cycle = 0;
    model_edges = 0;
    for (int r = 0; r < N_ROWS; r++) begin
      for (int a = 0; a < BEATS; a++) model_row_known[r][a] = 1'b0;
    end

    // reset at the minimum length, then idle beats that must leave nothing on lane 3
    reset_at = 0;
    reset_length = RESET_MIN;
    repeat (RESET_MIN + 8) idle_cycle();

    case (test_name)
      "workload": test_workload();
      "windows": test_windows();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench(1'b0);
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
