{
  "top": "sao_engine",
  "files": [
    "rtl/sao_pkg.sv",
    "rtl/sao_ahb.sv",
    "rtl/sao_clock_gate.sv",
    "rtl/sao_ctu_buffer.sv",
    "rtl/sao_input.sv",
    "rtl/sao_lane.sv",
    "rtl/sao_line_buffer.sv",
    "rtl/sao_merge.sv",
    "rtl/sao_output.sv",
    "rtl/sao_regs.sv",
    "rtl/sao_search.sv",
    "rtl/sao_search_candidate.sv",
    "rtl/sao_search_evaluator.sv",
    "rtl/sao_search_rate.sv",
    "rtl/sao_search_reduce.sv",
    "rtl/sao_sram_128x64.sv",
    "rtl/sao_sram_256x128.sv",
    "rtl/sao_stats.sv",
    "rtl/sao_sync.sv",
    "rtl/sao_up_params.sv",
    "rtl/sao_window.sv",
    "rtl/sao_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sao_engine_tb",
    "files": [
      "tb/sao_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=edges",
      "+test=links",
      "+test=chroma",
      "+test=commit",
      "+test=regs",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=stall_recovery",
      "+test=up_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sao_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sao_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
