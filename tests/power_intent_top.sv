module power_intent_top #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic scan_en,
  input logic west_rst_n,
  input logic expected,
  input logic gated_clk
);

  // Sign-off reads the RTL with each gate wrapper kept whole, and refuses a
  // name that reaches into one, so the check watches the unit's own gated
  // clock. Its rising edges are counted, and the count is read at the
  // falling edge of clk: a gate must have run at the last rising edge
  // exactly when its cycle's registers, settled by the falling edge before
  // that, asked for it.
  int unsigned edges = 0;
  int unsigned judged_edges = 0;
  logic        asked = 1'b0;
  logic        reset_seen = 1'b0;
  logic        judged = 1'b0;

  always @(posedge gated_clk) begin
    edges <= edges + 1;
  end

  // The west reset starts from any value, and so do the registers that it
  // clears. The gate is judged only from the cycle after a falling edge at
  // which the west reset was low.
  always @(negedge clk) begin
    if (judged && !scan_en) begin
      assert ((edges != judged_edges) == asked)
        else $error("power intent: %s gate ran %b at the last edge, its cycles give %b", GATE,
                    edges != judged_edges, asked);
    end
    judged_edges <= edges;
    asked        <= expected;
    judged       <= reset_seen;
    if (!west_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

endmodule

// Each unit of the top takes the check of its own gate, so that nothing is
// bound into the top, which the routed netlist replaces by one flat module.
bind cfg_decoder power_intent_top #(
  .GATE ("configuration")
) u_power_intent (
  .clk        (clk),
  .scan_en    (scan_en),
  .west_rst_n (rst_n),
  .expected   (!rst_n || write_valid),
  .gated_clk  (register_clock)
);

bind loss_estimator power_intent_top #(
  .GATE ("loss average")
) u_power_intent (
  .clk        (clk),
  .scan_en    (scan_en),
  .west_rst_n (rst_n),
  .expected   (!rst_n || report_valid),
  .gated_clk  (average_clock)
);

bind issue_stage power_intent_top #(
  .GATE ("chain coefficient")
) u_power_intent (
  .clk        (clk),
  .scan_en    (scan_en),
  .west_rst_n (rst_n),
  .expected   (next_valid && !next_drain && next_address == 6'd0),
  .gated_clk  (coefficient_clock)
);
