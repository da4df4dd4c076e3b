{
  "top": "rch_pair",
  "files": [
    "build/grade_150/rtl/common/*.sv",
    "build/grade_150/rtl/pair/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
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
      "build/grade_150/rtl/top/*.sv",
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
    ],
    "instance": "dut.u_pair0"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rch_pair.tcl",
    "sdc": [
      "constraints/rch_pair.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
