module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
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

  always #0.5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors;
  int checked;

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

  initial begin
    int chains_given;
    int count;
    bit expected;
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

    // the tester drives on the falling edge and samples before the rising one
    count = longest + PATTERN_BITS;
    for (int shift = 0; shift < count; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, shift);
      #0.4;
      for (int chain = 0; chain < CHAINS; chain++) begin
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
    end

    $display("scan shift: %0d chains, longest %0d flops, %0d bits compared, %0d wrong", CHAINS, longest, checked, errors);
    if (errors != 0 || checked != CHAINS * PATTERN_BITS) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
