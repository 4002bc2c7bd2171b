module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 64;
  localparam int RESET_CYCLES = 4;
  localparam int REPAIRS = 2;
  localparam int WINDOWS = 3;
  localparam int CREDITS = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic mb_valid = 1'b0;
  logic [511:0] mb_data = 'x;
  logic [63:0] mb_desc = 'x;
  logic mb_ready;
  logic lr_valid = 1'b0;
  logic [31:0] lr_data = 'x;
  logic tx_valid;
  logic [511:0] tx_data;
  logic [63:0] tx_desc;
  logic tx_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = 'x;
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

  // cycle c ends with the rising edge that samples it
  int cycle = 0;
  int reset_cycle = -1;
  int release_cycle = -1;
  int errors = 0;
  int east_beats = 0;
  int east_repair_beats = 0;
  int ready_cycles = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("error: cycle %0d: %s", cycle, message);
  endtask

  // outputs are judged just before the edge that ends each cycle
  always @(posedge clk) begin
    if (reset_cycle >= 0 && cycle >= reset_cycle + 1) begin
      if ($isunknown(mb_ready)) report("mb_ready unknown");
      if ((release_cycle < 0 || cycle <= release_cycle + 7) && mb_ready !== 1'b0) report("mb_ready high before H + 8");
    end
    if (reset_cycle >= 0 && cycle >= reset_cycle + 5) begin
      if ($isunknown(tx_valid)) report("tx_valid unknown");
      if ($isunknown(scan_out)) report($sformatf("scan_out %b", scan_out));
      if (tx_valid === 1'b1 && ($isunknown(tx_data) || $isunknown(tx_desc))) report("tx_data or tx_desc unknown in a beat");
      if (tx_valid === 1'b0 && (tx_data !== '0 || tx_desc !== '0)) report("tx_data or tx_desc not zero between beats");
      if ((release_cycle < 0 || cycle <= release_cycle + 8) && tx_valid !== 1'b0) report("tx_valid high after reset");
    end
    if (reset_cycle >= 0 && cycle >= reset_cycle + 5 && tx_valid === 1'b1) begin
      east_beats++;
      if (tx_desc[1:0] == 2'd1) east_repair_beats++;
    end
    if (mb_ready === 1'b1) ready_cycles++;
    cycle++;
  end

  // watchdog
  initial begin
    #5us;
    $fatal(1, "XPROP FAIL: no end after %0d cycles, %0d errors", cycle, errors);
  end

  // inputs change after the falling edge
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic until_accepted();
    bit accepted;
    do begin
      accepted = mb_ready === 1'b1;
      next_cycle();
    end while (!accepted);
  endtask

  task automatic idle_inputs();
    mb_valid = 1'b0;
    mb_data = 'x;
    mb_desc = 'x;
    lr_valid = 1'b0;
    lr_data = 'x;
  endtask

  // reserved fields stay unknown so that nothing may read them
  function automatic logic [63:0] data_descriptor(bit end_of_message, int beat);
    logic [63:0] desc;
    desc = 'x;
    desc[1:0] = 2'd0;
    desc[2] = end_of_message;
    desc[63:40] = 24'(beat * 977 + 5);
    return desc;
  endfunction

  function automatic logic [511:0] beat_data(int beat);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32 * word +: 32] = 32'(beat * 2654435761 + word * 40503);
    return data;
  endfunction

  task automatic send_config(int address, logic [15:0] value);
    logic [511:0] data;
    logic [63:0] desc;
    data = 'x;
    data[15:0] = value;
    desc = 'x;
    desc[1:0] = 2'd1;
    desc[15:8] = 8'(address);
    mb_valid = 1'b1;
    mb_data = data;
    mb_desc = desc;
    until_accepted();
    idle_inputs();
  endtask

  // a one-block window, with a loss report on every fourth beat
  task automatic send_block(int window);
    for (int beat = 0; beat < BEATS; beat++) begin
      mb_valid = 1'b1;
      mb_data = beat_data(BEATS * window + beat);
      mb_desc = data_descriptor(1'b1, BEATS * window + beat);
      lr_valid = beat % 4 == 0;
      lr_data = 'x;
      if (lr_valid) begin
        lr_data[3:0] = 4'(beat % 16);
        lr_data[15:8] = 8'(beat * 3);
      end
      until_accepted();
    end
    idle_inputs();
  endtask

  task automatic apply_reset();
    next_cycle();
    reset_cycle = cycle;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    release_cycle = cycle;
    rst_n = 1'b1;
  endtask

  // credits from H + 4, as the MAC advertises its buffer again
  initial begin
    wait (release_cycle >= 0);
    while (cycle < release_cycle + 4) next_cycle();
    repeat (CREDITS) begin
      tx_credit = 1'b1;
      next_cycle();
    end
    tx_credit = 1'b0;
  end

  initial begin
    idle_inputs();
    repeat (3) next_cycle();
    apply_reset();
    while (cycle < release_cycle + 12) next_cycle();
    send_config(8'h01, 16'(REPAIRS | (REPAIRS << 8)));
    send_config(8'h00, 16'h00ff);
    for (int window = 0; window < WINDOWS; window++) send_block(window);
    repeat (300) next_cycle();
    if (east_beats != WINDOWS * BEATS * (1 + REPAIRS) || east_repair_beats != WINDOWS * BEATS * REPAIRS) begin
      report($sformatf("%0d beats and %0d repair beats on the east pins", east_beats, east_repair_beats));
    end
    $display("reset from unknown: %0d cycles, %0d east beats, %0d with mb_ready high, %0d errors", cycle, east_beats,
             ready_cycles, errors);
    if (errors != 0) $fatal(1, "XPROP FAIL");
    $display("XPROP PASS");
    $finish;
  end

endmodule
