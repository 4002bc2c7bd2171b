{
  "top": "fec_slice",
  "files": [
    "build/eco_4_2/rtl/fec_pkg.sv",
    "build/eco_4_2/rtl/gf_mul.sv",
    "build/eco_4_2/rtl/clock_gate.sv",
    "build/eco_4_2/rtl/sram_2p_64x64.sv",
    "build/eco_4_2/rtl/fec_slice.sv",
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
    "top": "fec_slice_tb",
    "files": [
      "tests/fec_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows +seed=1",
      "+test=windows +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_4_2/model/fec_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_5_0.mk",
    "sdc": [
      "constraints/fec_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
