{
  "top": "cpr_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=bankswap",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=extremes",
      "+test=ramp"
    ],
    "seconds": 6
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_top/config.mk",
    "sdc": [
      "constraints/cpr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAC design on standard CMOS library for DSP",
      "Parallel multiplier for 16-bit fixed-point DSP"
    ]
  }
}
