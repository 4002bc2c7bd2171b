{
  "top": "fec_slice",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/gf_mul.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/fec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
  "model": "model/fec_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_3_0.mk",
    "sdc": [
      "constraints/fec_slice_3_0/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
