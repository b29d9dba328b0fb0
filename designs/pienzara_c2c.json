{
  "top": "pienzara_c2c",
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
    "rtl/strip/c2c_strip.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/flag_pipe.sv",
    "rtl/top/overlap_retime.sv",
    "rtl/top/recipe_bus.sv",
    "rtl/top/record_builder.sv",
    "rtl/top/record_queue.sv",
    "rtl/top/tap_stage.sv",
    "rtl/top/pienzara_c2c.sv"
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
      "model/c2c_model_pkg.sv",
      "tb/pienzara_c2c_tb.sv"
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
  "model": "model/c2c_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "c2c_strip"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pienzara_c2c/level.mk",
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