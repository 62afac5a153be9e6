{
  "top": "kamenz_sched",
  "files": [
    "rtl/kamenz_*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamenz_sched_tb",
    "files": [
      "tb/kamenz_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=decode",
      "+test=issue_one_way",
      "+test=issue_all_ways",
      "+test=workload",
      "+test=ordering",
      "+test=credits_limits",
      "+test=cpl_stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=map_commit",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kamenz_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "kamenz_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kamenz_sched/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
