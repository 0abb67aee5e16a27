{
  "top": "heq",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "heq_tb",
    "files": [
      "tb/heq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +axi_phase=1",
      "+test=lms",
      "+test=periodic +axi_phase=1",
      "+test=bank",
      "+test=writeback +axi_phase=1",
      "+test=reset_core",
      "+test=reset_core +axi_phase=1",
      "+test=reset_axi +axi_phase=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +axi_phase=1 +seed=2",
      "+test=registers +axi_phase=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/heq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/heq_func.sdc",
      "constraints/heq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Development of Compact Phased Array Receivers on RFSoC Prototyping Platforms: polyphase filter bank arrangement and parallel-sample bus ordering"
    ]
  }
}
