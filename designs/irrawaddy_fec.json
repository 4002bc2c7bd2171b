{
  "top": "irrawaddy_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/gf_mul.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/fec_slice.sv",
    "rtl/reset_tree.sv",
    "rtl/spine_station.sv",
    "rtl/west_port.sv",
    "rtl/cfg_decoder.sv",
    "rtl/loss_estimator.sv",
    "rtl/redundancy_selector.sv",
    "rtl/coef_generator.sv",
    "rtl/desc_builder.sv",
    "rtl/issue_stage.sv",
    "rtl/east_port.sv",
    "rtl/irrawaddy_fec.sv"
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
      "tb/irrawaddy_fec_tb.sv"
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
      "+test=config",
      "+test=loss",
      "+test=reset_sweep",
      "+test=reset_random",
      "+test=reset_random +seed=2",
      "+test=credit_saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fec_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irrawaddy_fec.mk",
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
