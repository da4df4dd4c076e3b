{
  "top": "rch_top",
  "files": [
    "build/grade_150/rtl/common/*.sv",
    "build/grade_150/rtl/pair/*.sv",
    "build/grade_150/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "s0_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "s1_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "s2_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "s3_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rch_tb",
    "files": [
      "build/grade_150/tb/rch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_sample",
      "+test=reset_core",
      "+test=reset_save",
      "+test=por_running",
      "+test=por_stopped",
      "+test=skew",
      "+test=backpressure",
      "+test=ring",
      "+test=side_by_side",
      "+test=drop_then_scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "rch_pair",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rch_top.tcl",
    "sdc": [
      "constraints/rch_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
