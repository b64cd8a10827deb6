{
  "top": "l1_bank",
  "files": [
    "rtl/bank_input.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_return.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_tags.sv",
    "rtl/lock_counters.sv",
    "rtl/miss_queue.sv",
    "rtl/pending_queue.sv",
    "rtl/l1_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "espoo_tex_tb",
    "files": [
      "rtl/ahb_slave.sv",
      "rtl/bank_dispatch.sv",
      "rtl/hit_counters.sv",
      "rtl/sync_2ff.sv",
      "rtl/control_sync.sv",
      "rtl/fill_entry.sv",
      "rtl/l0_buffer.sv",
      "rtl/l0_hit_delay.sv",
      "rtl/miss_arbiter.sv",
      "rtl/rob_ram.sv",
      "rtl/reorder_buffer.sv",
      "rtl/request_stage.sv",
      "rtl/reset_sync.sv",
      "rtl/return_merge.sv",
      "rtl/spine_station.sv",
      "rtl/espoo_tex.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/espoo_tex_tb_pkg.sv",
      "tb/espoo_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1_bank/config.mk",
    "sdc": [
      "flow/constraints/l1_bank_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
