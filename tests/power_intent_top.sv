module power_intent_top #(
  parameter string GATE       = "",
  parameter bit    SLICE_PINS = 1'b0
) (
  input logic clk,
  input logic scan_en,
  input logic west_rst_n,
  input logic expected,
  input logic enable,
  input logic test_enable
);

  // The west reset starts from any value, and so do the registers that it
  // clears. The gate is judged only from the cycle after an edge at which
  // the west reset was low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !scan_en) begin
      assert ((enable || test_enable) == expected)
        else $error("power intent: %s gate runs %b, its cycles give %b", GATE, enable || test_enable, expected);
    end
  end

  // Test enables read no register, so they are judged from the first edge.
  always_ff @(posedge clk) begin
    assert (test_enable === scan_en)
      else $error("power intent: %s gate test enable %b, scan_en %b", GATE, test_enable, scan_en);
  end

  // Each slice judges its own gates against its scan_en pin, which must be
  // the one that this unit sees. The names reach up into the top, so only
  // one unit of the RTL top takes this check.
  if (SLICE_PINS) begin : g_slice_pins
    logic [7:0] slice_scan_en;

    assign slice_scan_en = {irrawaddy_fec.u_slice_s3.scan_en, irrawaddy_fec.u_slice_s2.scan_en,
                            irrawaddy_fec.u_slice_s1.scan_en, irrawaddy_fec.u_slice_s0.scan_en,
                            irrawaddy_fec.u_slice_n3.scan_en, irrawaddy_fec.u_slice_n2.scan_en,
                            irrawaddy_fec.u_slice_n1.scan_en, irrawaddy_fec.u_slice_n0.scan_en};

    always_ff @(posedge clk) begin
      assert (slice_scan_en === {8{scan_en}})
        else $error("power intent: slice scan_en pins %b, scan_en %b", slice_scan_en, scan_en);
    end
  end

endmodule

// Each unit of the top takes the check of its own gate, so that nothing is
// bound into the top, which the routed netlist replaces by one flat module.
bind cfg_decoder power_intent_top #(
  .GATE       ("configuration"),
  .SLICE_PINS (1'b1)
) u_power_intent (
  .clk         (clk),
  .scan_en     (scan_en),
  .west_rst_n  (rst_n),
  .expected    (!rst_n || write_valid),
  .enable      (u_register_gate.enable),
  .test_enable (u_register_gate.test_enable)
);

bind loss_estimator power_intent_top #(
  .GATE ("loss average")
) u_power_intent (
  .clk         (clk),
  .scan_en     (scan_en),
  .west_rst_n  (rst_n),
  .expected    (!rst_n || report_valid),
  .enable      (u_average_gate.enable),
  .test_enable (u_average_gate.test_enable)
);

bind issue_stage power_intent_top #(
  .GATE ("chain coefficient")
) u_power_intent (
  .clk         (clk),
  .scan_en     (scan_en),
  .west_rst_n  (rst_n),
  .expected    (next_valid && !next_drain && next_address == 6'd0),
  .enable      (u_coefficient_gate.enable),
  .test_enable (u_coefficient_gate.test_enable)
);
