{
  "top": "espoo_tex",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_dispatch.sv",
    "rtl/bank_input.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_return.sv",
    "rtl/bank_tags.sv",
    "rtl/hit_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/control_sync.sv",
    "rtl/fill_entry.sv",
    "rtl/l0_buffer.sv",
    "rtl/l0_hit_delay.sv",
    "rtl/lock_counters.sv",
    "rtl/miss_queue.sv",
    "rtl/pending_queue.sv",
    "rtl/l1_bank.sv",
    "rtl/miss_arbiter.sv",
    "rtl/rob_ram.sv",
    "rtl/reorder_buffer.sv",
    "rtl/request_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/return_merge.sv",
    "rtl/spine_station.sv",
    "rtl/espoo_tex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "espoo_tex_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/espoo_tex_tb_pkg.sv",
      "tb/espoo_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=locks",
      "+test=hitmix",
      "+test=limits",
      "+test=fills",
      "+test=invalidate",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=cases"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/espoo_tex_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "l1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/espoo_tex/config.mk",
    "sdc": [
      "flow/constraints/espoo_tex_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_l1_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
