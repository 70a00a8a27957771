{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_tile.v",
    "rtl/cpr_rot_unit.v",
    "rtl/cpr_booth_mult.v",
    "rtl/cpr_csa.v",
    "rtl/cpr_axis_slicer.v",
    "rtl/cpr_clock_gate.v",
    "rtl/cpr_phase_min.v",
    "rtl/cpr_ring_weights.v",
    "rtl/cpr_search_coef.v",
    "rtl/cpr_window.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "rtl/cpr_apb_core.v",
      "rtl/cpr_apb_slave.v",
      "rtl/cpr_control_pipe.v",
      "rtl/cpr_delay_buffer.v",
      "rtl/cpr_delay_ram.v",
      "rtl/cpr_derot_coef.v",
      "rtl/cpr_derot_symbol.v",
      "rtl/cpr_derotator.v",
      "rtl/cpr_feeder.v",
      "rtl/cpr_loader.v",
      "rtl/cpr_map_axis.v",
      "rtl/cpr_map_slicer.v",
      "rtl/cpr_output_reg.v",
      "rtl/cpr_pipe.v",
      "rtl/cpr_profile_ram.v",
      "rtl/cpr_regs.v",
      "rtl/cpr_reset_sync.v",
      "rtl/cpr_selector.v",
      "rtl/cpr_sync.v",
      "rtl/cpr_top.v",
      "rtl/cpr_unwrap.v",
      "tb/cpr_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_tile/config.mk",
    "sdc": [
      "constraints/cpr_tile_func.sdc"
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
