module power_runs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 64;
  localparam int WINDOW_BLOCKS = 32;
  localparam int SOURCE_BEATS = BEATS * WINDOW_BLOCKS;
  localparam int MAX_ROWS = 8;
  localparam int PATHS = 16;
  localparam int RESET_CYCLES = 8;
  localparam int CREDIT_START = 4;
  localparam int ADVERTISEMENT = 1024;
  localparam int IDLE_SETTLE = 64;
  localparam int IDLE_CYCLES = 2048;
  localparam int DRAIN_MARGIN = 40;
  localparam int ERROR_LIMIT = 10;
  localparam logic [7:0] REPAIR_RANGE = 8'h01;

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

  // Inputs change and outputs are read at the falling edge, so the value of
  // cycle n is the one seen while cycle holds n.
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // run settings
  int repairs = 8;
  bit idle = 1'b0;
  int windows = 3;
  int measured = 1;
  string vcd = "";
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // GF(2^8) over 0x11D
  int gf_exp [0:511];
  int gf_log [0:255];

  initial begin
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 32'h100) begin
        value = value ^ 32'h11d;
      end
    end
  end

  function automatic int coefficient(int row, int block);
    return gf_exp[255 - gf_log[(32 + row) ^ block]];
  endfunction

  function automatic logic [511:0] scaled(int factor, logic [511:0] beat);
    logic [511:0] product = '0;
    for (int j = 0; j < 64; j++) begin
      int byte_value = beat[8 * j +: 8];
      if (byte_value != 0) begin
        product[8 * j +: 8] = 8'(gf_exp[gf_log[factor] + gf_log[byte_value]]);
      end
    end
    return product;
  endfunction

  // east beats as the block must send them, in order
  logic [511:0] expected_data [$];
  logic [63:0] expected_desc [$];
  logic [511:0] rows [MAX_ROWS][BEATS];
  int packets_expected = 0;

  function automatic logic [63:0] east_desc(int kind, int window, int index, int beat, int last_packet, logic [23:0] tag);
    logic [63:0] desc = '0;
    desc[1:0] = 2'(kind);
    desc[5:2] = 4'(packets_expected % PATHS);
    desc[21:6] = 16'(window);
    desc[26:22] = 5'(index);
    desc[30:27] = 4'(repairs);
    desc[31] = beat == 0;
    desc[32] = beat == BEATS - 1;
    desc[38:34] = kind == 1 ? 5'(WINDOW_BLOCKS - 1) : 5'd0;
    desc[39] = 1'(last_packet);
    desc[63:40] = tag;
    return desc;
  endfunction

  function automatic void expect_source(int window, int block, int beat, logic [511:0] data, logic [23:0] tag);
    expected_data.push_back(data);
    expected_desc.push_back(east_desc(0, window, block, beat, repairs == 0 && block == WINDOW_BLOCKS - 1, tag));
    if (beat == BEATS - 1) begin
      packets_expected++;
    end
    for (int row = 0; row < repairs; row++) begin
      logic [511:0] product = scaled(coefficient(row, block), data);
      rows[row][beat] = block == 0 ? product : rows[row][beat] ^ product;
    end
  endfunction

  function automatic void expect_repairs(int window, logic [23:0] tag);
    for (int row = 0; row < repairs; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        expected_data.push_back(rows[row][beat]);
        expected_desc.push_back(east_desc(1, window, row, beat, row == repairs - 1, tag));
      end
      packets_expected++;
    end
  endfunction

  // MAC, which advertises its buffer from cycle H + 4 and returns the credit
  // of each beat in the next cycle
  int owed = 0;

  always @(negedge clk) begin
    if (cycle == RESET_CYCLES + CREDIT_START) begin
      owed += ADVERTISEMENT;
    end
    tx_credit = owed > 0;
    if (owed > 0) begin
      owed--;
    end
    if (tx_valid === 1'b1) begin
      owed++;
    end
  end

  // east port
  int window_beats [int];
  int first_east = -1;
  int last_east = -1;
  int east_beats = 0;
  int gaps = 0;

  always @(negedge clk) begin
    if (cycle > RESET_CYCLES + 5) begin
      if (tx_valid === 1'b1) begin
        if (first_east >= 0 && cycle != last_east + 1) begin
          gaps += cycle - last_east - 1;
        end
        if (first_east < 0) begin
          first_east = cycle;
        end
        last_east = cycle;
        east_beats++;
        window_beats[int'(tx_desc[21:6])]++;
        if (expected_data.size() == 0) begin
          fail("east beat that no accepted beat accounts for");
        end else begin
          logic [511:0] data;
          logic [63:0] desc;
          data = expected_data.pop_front();
          desc = expected_desc.pop_front();
          if (tx_desc !== desc) begin
            fail($sformatf("tx_desc %h, expected %h", tx_desc, desc));
          end
          if (tx_data !== data) begin
            fail($sformatf("tx_data of %s packet %0d of window %0d differs", tx_desc[1:0] ? "repair" : "source",
              tx_desc[26:22], tx_desc[21:6]));
          end
        end
      end else if (tx_valid !== 1'b0) begin
        fail("tx_valid unknown");
      end else if (tx_data !== '0 || tx_desc !== '0) begin
        fail("tx_data or tx_desc not zero without tx_valid");
      end
    end
  end

  // message buffer
  task automatic offer(logic [511:0] data, logic [63:0] desc, output int accepted);
    forever begin
      @(negedge clk);
      mb_valid = 1'b1;
      mb_data = data;
      mb_desc = desc;
      if (mb_ready === 1'b1) begin
        break;
      end
    end
    accepted = cycle;
  endtask

  task automatic rest();
    @(negedge clk);
    mb_valid = 1'b0;
    mb_data = '0;
    mb_desc = '0;
  endtask

  // activity window
  // The dump starts a quarter period before a rising edge, so it holds whole
  // cycles with no edge at either end. It holds the nets of the top and of
  // each slice and not the cells' ports, which would make it several times
  // larger; the power step gives each net's activity to its pins.
  real activity_from = 0.0;
  real activity_to = 0.0;

  task automatic record_activity(int cycles);
    #0.25;
    activity_from = $realtime;
    if (vcd != "") begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_slice_n0, dut.u_slice_n1, dut.u_slice_n2, dut.u_slice_n3);
      $dumpvars(1, dut.u_slice_s0, dut.u_slice_s1, dut.u_slice_s2, dut.u_slice_s3);
    end
    #(cycles * 1.0);
    activity_to = $realtime;
    if (vcd != "") begin
      $dumpflush;
      $dumpoff;
    end
    $display("ACTIVITY from %0.3f ns to %0.3f ns, %0d cycles", activity_from, activity_to, cycles);
  endtask

  int window_starts [$];

  initial begin
    int period;
    int accepted;
    int cycle_limit;

    void'($value$plusargs("repairs=%d", repairs));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("measured=%d", measured));
    void'($value$plusargs("vcd=%s", vcd));
    idle = $test$plusargs("idle");
    if (repairs < 0 || repairs > MAX_ROWS || measured < 1 || measured >= windows) begin
      $fatal(1, "repairs %0d must be 0 to %0d and measured %0d from 1 to windows - 1 (%0d)", repairs, MAX_ROWS,
        measured, windows - 1);
    end
    period = SOURCE_BEATS + BEATS * repairs;
    cycle_limit = RESET_CYCLES + ADVERTISEMENT + (idle ? IDLE_SETTLE + IDLE_CYCLES : windows * period) + 500;

    fork
      begin
        @(negedge clk);
        wait (cycle >= cycle_limit);
        $fatal(1, "run not finished by cycle %0d", cycle_limit);
      end
    join_none

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle >= RESET_CYCLES + CREDIT_START + 1 && owed == 0);

    if (idle) begin
      repeat (IDLE_SETTLE) @(negedge clk);
      fork
        record_activity(IDLE_CYCLES);
      join_none
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        if (mb_ready !== 1'b1) begin
          fail("mb_ready low in an idle cycle with credits held");
        end
      end
      @(negedge clk);
      if (east_beats != 0) begin
        fail($sformatf("%0d east beats without a beat offered", east_beats));
      end
      $display("summary: idle, cycles %0d, east beats %0d, errors %0d", IDLE_CYCLES, east_beats, errors);
      if (errors == 0) begin
        $display("POWER RUNS PASS idle");
      end
      $finish;
    end

    // REPAIR_MIN = REPAIR_MAX = R, so that the worst loss plays no part
    offer({480'b0, 20'b0, 4'(repairs), 4'b0, 4'(repairs)}, {48'b0, REPAIR_RANGE, 6'b0, 2'd1}, accepted);

    for (int window = 0; window < windows; window++) begin
      logic [23:0] tag;
      for (int block = 0; block < WINDOW_BLOCKS; block++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          logic [511:0] data;
          for (int word = 0; word < 16; word++) begin
            data[32 * word +: 32] = random_word();
          end
          tag = random_word() >> 8;
          offer(data, {tag, 40'b0}, accepted);
          if (block == 0 && beat == 0) begin
            window_starts.push_back(accepted);
            if (window == measured) begin
              fork
                record_activity(period);
              join_none
            end
          end
          expect_source(window, block, beat, data, tag);
        end
      end
      expect_repairs(window, tag);
    end
    rest();

    repeat (BEATS * repairs + DRAIN_MARGIN) @(negedge clk);

    // what the ports show
    for (int window = 0; window < windows; window++) begin
      int beats;
      beats = window_beats.exists(window) ? window_beats[window] : 0;
      if (beats != period) begin
        fail($sformatf("window %0d sent %0d beats, expected %0d", window, beats, period));
      end
    end
    for (int window = 1; window < windows; window++) begin
      if (window_starts[window] - window_starts[window - 1] != period) begin
        fail($sformatf("window %0d started %0d cycles after the one before, expected %0d", window,
          window_starts[window] - window_starts[window - 1], period));
      end
    end
    if (gaps != 0) begin
      fail($sformatf("%0d empty cycles on the east pins between cycles %0d and %0d", gaps, first_east, last_east));
    end
    if (expected_data.size() != 0) begin
      fail($sformatf("%0d beats never reached the east pins", expected_data.size()));
    end
    if (activity_to == 0.0) begin
      fail("activity window not closed");
    end

    $display("summary: repairs %0d, windows %0d, cycles a window %0d, east beats %0d, empty east cycles %0d, errors %0d",
      repairs, windows, period, east_beats, gaps, errors);
    if (errors == 0) begin
      $display("POWER RUNS PASS repairs %0d", repairs);
    end
    $finish;
  end

endmodule
