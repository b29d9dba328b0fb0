{
  "top": "pienzara_c2c",
  "files": [
    "build/pienzara_c2c_eco2/src/rtl/common/c2c_clock_gate.sv",
    "build/pienzara_c2c_eco2/src/rtl/common/c2c_sram_256x64.sv",
    "build/pienzara_c2c_eco2/src/rtl/common/c2c_sync.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/bilinear.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/compare.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/line_store.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/offset_accum.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/row_window.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/strip_input.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/strip_regs.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/tap_select.sv",
    "build/pienzara_c2c_eco2/src/rtl/strip/c2c_strip.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/axi_regs.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/flag_pipe.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/overlap_retime.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/recipe_bus.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/record_builder.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/record_queue.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/tap_stage.sv",
    "build/pienzara_c2c_eco2/src/rtl/top/pienzara_c2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "axi_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pienzara_c2c_tb",
    "files": [
      "build/pienzara_c2c_eco2/src/model/c2c_model_pkg.sv",
      "build/pienzara_c2c_eco2/src/tb/pienzara_c2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scans",
      "+test=commit_sweep",
      "+test=commit_inflight",
      "+test=resets",
      "+test=burst",
      "+test=backpressure",
      "+test=mirror",
      "+test=early_line",
      "+test=eol_runs",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pienzara_c2c_eco2/src/model/c2c_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "c2c_strip"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pienzara_c2c_eco2/level.mk",
    "sdc": [
      "constraints/pienzara_c2c.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_khz",
    "claimed": 288.46
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
