{
  "top": "kamenz_port",
  "files": [
    "rtl/kamenz_port*.v",
    "rtl/kamenz_queue_sram.v",
    "rtl/kamenz_commit_core.v",
    "rtl/kamenz_commit_ring.v",
    "rtl/kamenz_sync.v",
    "rtl/kamenz_reset_sync.v",
    "rtl/kamenz_clock_gate.v"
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
      "tb/kamenz_sched_port.v",
      "rtl/kamenz_request_lanes.v",
      "rtl/kamenz_decoder.v",
      "rtl/kamenz_steer_fifo.v",
      "rtl/kamenz_map_node.v",
      "rtl/kamenz_cpl_*.v",
      "rtl/kamenz_stage_fifo.v",
      "rtl/kamenz_tag_state.v",
      "rtl/kamenz_bank_*.v",
      "rtl/kamenz_line_select.v",
      "rtl/kamenz_row_pick.v",
      "rtl/kamenz_find_first.v",
      "tb/kamenz_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kamenz_port/func.sdc"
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
