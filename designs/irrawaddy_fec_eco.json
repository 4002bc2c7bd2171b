{
  "top": "irrawaddy_fec",
  "files": [
    "build/eco/rtl/fec_pkg.sv",
    "build/eco/rtl/gf_mul.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_2p_64x64.sv",
    "build/eco/rtl/fec_slice.sv",
    "build/eco/rtl/reset_tree.sv",
    "build/eco/rtl/spine_station.sv",
    "build/eco/rtl/west_port.sv",
    "build/eco/rtl/cfg_decoder.sv",
    "build/eco/rtl/loss_estimator.sv",
    "build/eco/rtl/redundancy_selector.sv",
    "build/eco/rtl/coef_generator.sv",
    "build/eco/rtl/desc_builder.sv",
    "build/eco/rtl/issue_stage.sv",
    "build/eco/rtl/east_port.sv",
    "build/eco/rtl/irrawaddy_fec.sv"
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
      "build/eco/tb/irrawaddy_fec_tb.sv"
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
      "+test=config",
      "+test=loss",
      "+test=reset_sweep",
      "+test=reset_random",
      "+test=reset_random +seed=2",
      "+test=credit_saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/fec_model.py",
  "macros": [
    "fec_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irrawaddy_fec_eco.mk",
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
