{
  "top": "zpr_group",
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
    "rtl/zpr_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zpr_tb",
    "files": [
      "rtl/zpr_pkg.sv",
      "rtl/zpr_sync.sv",
      "rtl/zpr_reset_sync.sv",
      "rtl/zpr_ingest.sv",
      "rtl/zpr_dispatch.sv",
      "rtl/zpr_xbar.sv",
      "rtl/zpr_pair.sv",
      "rtl/zpr_regs.sv",
      "rtl/zpr_apb.sv",
      "rtl/zpr.sv",
      "tb/zpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=descriptors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cross",
      "+test=registers",
      "+test=group_ready"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zpr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zpr_group.settings.tcl",
    "sdc": [
      "constraints/zpr_group.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
