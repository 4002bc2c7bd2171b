module power_intent_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  // The cell's latch follows its enables while clk is low and closes at the
  // rising edge. They are taken at that edge, before any register updates,
  // because the slice's own bench changes its inputs at the falling edge.
  logic [1:0] enables = 2'bxx;
  logic       enabled;
  logic       rose    = 1'b0;

  always @(posedge clk) begin
    enables = {enable, test_enable};
  end

  assign enabled = enables[1] || enables[0];

  always @(posedge gated_clk) begin
    rose = 1'b1;
  end

  // verdicts at the falling edge
  always @(negedge clk) begin
    assert (!(rose && enabled === 1'b0))
      else $error("power intent: gated clock rose, enable and test_enable %b at the rising edge", enables);
    assert (!(!rose && enabled === 1'b1))
      else $error("power intent: gated clock stayed low, enable and test_enable %b at the rising edge", enables);
    assert (!$isunknown(test_enable))
      else $error("power intent: gated clock test_enable is %b", test_enable);
    rose = 1'b0;
  end

endmodule

bind clock_gate power_intent_gate u_power_intent (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
