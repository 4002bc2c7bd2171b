module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;

  // tester timing from the rising edge of clk at its pin
  localparam realtime MISSION_PERIOD = 1.0;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam realtime STROBE_LEAD = 1.0;
  localparam int MISSION_CYCLES = 8;

  // scan_en rule
  localparam realtime SCAN_EN_EARLIEST = 1.0;
  localparam realtime SCAN_EN_LATEST = 4.0;
  localparam realtime SCAN_EN_NEXT_EDGE = 10.0;
  localparam int SCAN_EN_CHANGES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs are left open, since the shift path selects scan_in
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors;
  int checked;

  // The flow gives scan_en ten 1 ns cycles for setup and checks its hold at
  // the launch edge. That is true only if scan_en changes 1 ns to 4 ns after
  // a rising edge of clk and the next rising edge is at least 10 ns after
  // that edge. The first nanosecond covers the clock insertion delay, since
  // the port budgets count from the mean clock arrival at the registers.
  realtime last_rise = -1.0;
  realtime launch_edge;
  realtime change_time;
  bit change_pending = 1'b0;
  int scan_en_changes = 0;
  int rule_errors = 0;

  always @(posedge clk) begin
    if (change_pending) begin
      scan_en_next_edge: assert ($realtime - launch_edge >= SCAN_EN_NEXT_EDGE)
      else begin
        rule_errors++;
        $error("scan_en changed at %0.3f ns, but clk rose again at %0.3f ns, %0.3f ns after the edge at %0.3f ns",
               change_time, $realtime, $realtime - launch_edge, launch_edge);
      end
      change_pending = 1'b0;
    end
    last_rise = $realtime;
  end

  always @(scan_en) begin
    scan_en_window: assert (last_rise >= 0.0 && $realtime - last_rise >= SCAN_EN_EARLIEST &&
                            $realtime - last_rise <= SCAN_EN_LATEST)
    else begin
      rule_errors++;
      $error("scan_en changed to %b at %0.3f ns, %0.3f ns after the rising edge of clk at %0.3f ns", scan_en,
             $realtime, $realtime - last_rise, last_rise);
    end
    scan_en_changes++;
    change_time = $realtime;
    launch_edge = last_rise;
    change_pending = 1'b1;
  end

  // alternating bits, a walking one, a walking zero, then a pseudo-random run
  function automatic bit pattern_bit(int chain, int position);
    bit [15:0] lfsr;
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    if (position < 16) return 1'((position + chain) % 2);
    if (position < 48) return 1'(position - 16 == chain % 32);
    if (position < 80) return 1'(position - 48 != (7 * chain + 3) % 32);
    lfsr = 16'hace1 ^ 16'(chain * 40503);
    for (int i = 80; i <= position; i++) lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  task automatic mission_cycles(int count);
    repeat (count) begin
      clk = 1'b1;
      #(MISSION_PERIOD / 2) clk = 1'b0;
      #(MISSION_PERIOD / 2);
    end
  endtask

  // One shift-period cycle from its rising edge. Inputs change DRIVE_DELAY
  // after the edge and scan_out is compared STROBE_LEAD before the next one.
  // A negative shift drives and compares nothing.
  task automatic shift_cycle(bit enable, int shift);
    bit expected;
    clk = 1'b1;
    #(DRIVE_DELAY);
    scan_en = enable;
    if (shift >= 0) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, shift);
    end
    #(SHIFT_PERIOD / 2 - DRIVE_DELAY) clk = 1'b0;
    #(SHIFT_PERIOD / 2 - STROBE_LEAD);
    for (int chain = 0; chain < CHAINS && shift >= 0; chain++) begin
      if (shift < length[chain] || shift >= length[chain] + PATTERN_BITS) continue;
      expected = pattern_bit(chain, shift - length[chain]) ^ invert[chain];
      checked++;
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("error: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)", chain, shift,
                   scan_out[chain], expected, shift - length[chain]);
        end
      end
    end
    #(STROBE_LEAD);
  endtask

  initial begin
    int chains_given;
    int count;
    errors = 0;
    checked = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "the chain list names %0d chains, the netlist has %0d", chains_given, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // mission clock, then scan_en raised in the first shift cycle
    mission_cycles(MISSION_CYCLES);
    count = longest + PATTERN_BITS;
    for (int shift = 0; shift < count; shift++) shift_cycle(1'b1, shift);

    // scan_en lowered in a shift cycle, then the mission clock again
    shift_cycle(1'b0, -1);
    mission_cycles(MISSION_CYCLES);

    $display("scan shift: %0d chains, longest %0d flops, %0d bits compared, %0d wrong, %0d scan_en changes, %0d off the rule",
             CHAINS, longest, checked, errors, scan_en_changes, rule_errors);
    if (rule_errors != 0 || scan_en_changes != SCAN_EN_CHANGES) $fatal(1, "SCAN FAIL: scan_en timing");
    if (errors != 0 || checked != CHAINS * PATTERN_BITS) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
