{
  "top": "irrawaddy_fec",
  "files": [
    "build/eco_4_2/rtl/fec_pkg.sv",
    "build/eco_4_2/rtl/gf_mul.sv",
    "build/eco_4_2/rtl/clock_gate.sv",
    "build/eco_4_2/rtl/sram_2p_64x64.sv",
    "build/eco_4_2/rtl/fec_slice.sv",
    "build/eco_4_2/rtl/reset_tree.sv",
    "build/eco_4_2/rtl/spine_station.sv",
    "build/eco_4_2/rtl/west_port.sv",
    "build/eco_4_2/rtl/cfg_decoder.sv",
    "build/eco_4_2/rtl/loss_estimator.sv",
    "build/eco_4_2/rtl/redundancy_selector.sv",
    "build/eco_4_2/rtl/coef_generator.sv",
    "build/eco_4_2/rtl/desc_builder.sv",
    "build/eco_4_2/rtl/issue_stage.sv",
    "build/eco_4_2/rtl/east_port.sv",
    "build/eco_4_2/rtl/irrawaddy_fec.sv",
    "tests/power_intent_slice.sv",
    "build/eco_4_2/tests/power_intent_top.sv",
    "tests/power_intent_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irrawaddy_fec_tb",
    "files": [
      "build/eco_4_2/tb/irrawaddy_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=credits_400g",
      "+test=packet_mac",
      "+test=windows",
      "+test=repair_tag",
      "+test=last_packet",
      "+test=config",
      "+test=loss",
      "+test=reset_sweep",
      "+test=reset_random",
      "+test=inactive_paths"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_4_2/model/fec_model.py",
  "macros": [
    "fec_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_5_0.mk",
    "sdc": [
      "constraints/irrawaddy_fec/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
