{
  "top": "c2c_strip",
  "files": [
    "rtl/common/c2c_clock_gate.sv",
    "rtl/common/c2c_sram_256x64.sv",
    "rtl/common/c2c_sync.sv",
    "rtl/strip/bilinear.sv",
    "rtl/strip/compare.sv",
    "rtl/strip/line_store.sv",
    "rtl/strip/offset_accum.sv",
    "rtl/strip/row_window.sv",
    "rtl/strip/strip_input.sv",
    "rtl/strip/strip_regs.sv",
    "rtl/strip/tap_select.sv",
    "rtl/strip/c2c_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "c2c_strip_tb",
    "files": [
      "model/c2c_model_pkg.sv",
      "tb/c2c_strip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recipe",
      "+test=clamp",
      "+test=edge",
      "+test=inspection",
      "+test=taps",
      "+test=overrun",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/c2c_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/c2c_strip/level.mk",
    "sdc": [
      "constraints/c2c_strip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flag_latency_cycles",
    "claimed": 11
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}