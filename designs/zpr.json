{
  "top": "zpr",
  "files": [
    "rtl/zpr_pkg.sv",
    "rtl/zpr_clock_gate.sv",
    "rtl/zpr_sram_256x64.sv",
    "rtl/zpr_bank.sv",
    "rtl/zpr_fetch.sv",
    "rtl/zpr_coef.sv",
    "rtl/zpr_lane.sv",
    "rtl/zpr_fit.sv",
    "rtl/zpr_group_ctrl.sv",
    "rtl/zpr_group.sv",
    "rtl/zpr_sync.sv",
    "rtl/zpr_reset_sync.sv",
    "rtl/zpr_ingest.sv",
    "rtl/zpr_dispatch.sv",
    "rtl/zpr_xbar.sv",
    "rtl/zpr_pair.sv",
    "rtl/zpr_regs.sv",
    "rtl/zpr_apb.sv",
    "rtl/zpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zpr_tb",
    "files": [
      "tb/zpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=descriptors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cross",
      "+test=registers",
      "+test=rate",
      "+test=turnaround",
      "+test=cfg_lock",
      "+test=cfg_lock_timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zpr_model.py",
  "macros": [
    "fakeram_256x64",
    "zpr_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zpr.settings.tcl",
    "sdc": [
      "constraints/zpr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
