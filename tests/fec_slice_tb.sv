module fec_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N_ROWS = fec_pkg::N_ROWS;
  localparam int CTRL_W = 17 + 8 * N_ROWS;
  localparam int BEATS = 64;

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

  function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ a;
      a = a[7] ? ((a << 1) ^ 8'h1d) : (a << 1);
    end
    return product;
  endfunction

  // what the slice must show, by the cycle in which it is on the pins
  longint cycle;
  bit [63:0] lane3_expected [longint];
  longint check_from;
  int errors;
  int source_beats;
  int drain_beats;
  bit [7:0] accumulator [N_ROWS][BEATS][8];

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("error: cycle %0d: %s", cycle, message);
  endtask

  // inputs change after the falling edge, and the pins are read just after the next rising one
  task automatic step(bit [255:0] lanes, bit [CTRL_W-1:0] ctrl);
    bit [63:0] expected;
    @(negedge clk);
    in_lanes = lanes;
    in_ctrl = ctrl;
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
    if (cycle < check_from) return;
    if (out_ctrl !== ctrl) report("out_ctrl is not in_ctrl of the cycle before");
    if (out_lanes[191:0] !== lanes[255:64]) report("lanes 0 to 2 are not lanes 1 to 3 of the cycle before");
    expected = lane3_expected.exists(cycle) ? lane3_expected[cycle] : 64'd0;
    if (out_lanes[255:192] !== expected) report($sformatf("lane 3 %016h, expected %016h", out_lanes[255:192], expected));
    lane3_expected.delete(cycle);
  endtask

  function automatic bit [CTRL_W-1:0] control(bit kind, bit first, int address, int drain_row, int repairs,
                                                bit [N_ROWS-1:0][7:0] coefficients);
    return {coefficients, 4'(repairs), 4'(drain_row), 6'(address), first, kind, 1'b1};
  endfunction

  // invalid beats carry random lanes and control, which the slice must ignore
  task automatic idle_cycle();
    bit [CTRL_W-1:0] noise;
    for (int i = 0; i < CTRL_W; i += 32) noise[i +: 32] = random_word();
    noise[0] = 1'b0;
    step({random_lane(), random_lane(), random_lane(), random_lane()}, noise);
  endtask

  task automatic send_window(int blocks, int repairs, int gap_percent);
    bit [N_ROWS-1:0][7:0] coefficients;
    bit [63:0] lane;
    bit [63:0] word;
    for (int block = 0; block < blocks; block++) begin
      for (int r = 0; r < N_ROWS; r++) coefficients[r] = 8'(random_word());
      for (int beat = 0; beat < BEATS; beat++) begin
        while (random_range(0, 99) < gap_percent) idle_cycle();
        lane = random_lane();
        for (int r = 0; r < repairs; r++) begin
          for (int j = 0; j < 8; j++) begin
            word[8 * j +: 8] = gf_multiply(lane[8 * j +: 8], coefficients[r]);
            accumulator[r][beat][j] = block == 0 ? word[8 * j +: 8] : accumulator[r][beat][j] ^ word[8 * j +: 8];
          end
        end
        lane3_expected[cycle + 3] = lane;
        step({random_lane(), random_lane(), random_lane(), lane}, control(1'b0, block == 0, beat, random_range(0, 15),
                                                                            repairs, coefficients));
        source_beats++;
      end
    end

    // drain rows in order, as the top issues them
    for (int r = 0; r < repairs; r++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int j = 0; j < 8; j++) word[8 * j +: 8] = accumulator[r][beat][j];
        lane3_expected[cycle + 3] = word;
        for (int k = 0; k < N_ROWS; k++) coefficients[k] = 8'(random_word());
        step({random_lane(), random_lane(), random_lane(), random_lane()}, control(1'b1, random_word() % 2 == 0, beat, r,
                                                                                    repairs, coefficients));
        drain_beats++;
      end
    end
  endtask

  initial begin
    string test_name;
    longint seed;
    int windows;
    test_name = "windows";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 * 64'(seed + 1);
    cycle = 0;
    errors = 0;
    source_beats = 0;
    drain_beats = 0;

    // reset, then idle beats that must leave nothing on lane 3
    rst_n = 1'b0;
    check_from = 1000000;
    repeat (4) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycle();
    check_from = cycle + 3;
    repeat (8) idle_cycle();

    // full windows at R = 8 without gaps, or windows of every repair count
    windows = 0;
    if (test_name == "workload") begin
      for (int window = 0; window < 2; window++) begin
        send_window(32, 8, 0);
        windows++;
      end
    end else begin
      for (int repairs = N_ROWS; repairs >= 0; repairs--) begin
        send_window(random_range(1, 3), repairs, windows % 2 == 0 ? 0 : 10);
        windows++;
        if (random_range(0, 1) == 0) repeat (random_range(1, 5)) idle_cycle();
      end
    end
    repeat (8) idle_cycle();

    $display("summary: test %s, seed %0d, cycles %0d, windows %0d, source beats %0d, drain beats %0d", test_name, seed,
             cycle, windows, source_beats, drain_beats);
    if (errors == 0 && lane3_expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d lane 3 words not seen", errors, lane3_expected.size());
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
