{
  "top": "tangiero_fa",
  "files": [
    "rtl/fa_search_pkg.sv",
    "rtl/fa_sync.sv",
    "rtl/fa_reset_sync.sv",
    "rtl/fa_core_reset.sv",
    "rtl/fa_fabric_reset.sv",
    "rtl/fa_clock_gate.sv",
    "rtl/fa_sram_128x64.sv",
    "rtl/fa_input.sv",
    "rtl/fa_search_slice.sv",
    "rtl/fa_search_reduce.sv",
    "rtl/fa_search.sv",
    "rtl/fa_lock.sv",
    "rtl/fa_buffer_ctrl.sv",
    "rtl/fa_lane_buffer.sv",
    "rtl/fa_crossbar.sv",
    "rtl/fa_remap.sv",
    "rtl/fa_regs.sv",
    "rtl/fa_cdc.sv",
    "rtl/tangiero_fa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tangiero_fa_tb",
    "files": [
      "tb/fa_sram_monitor_pkg.sv",
      "model/fa_model_pkg.sv",
      "tb/tangiero_fa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=lanes",
      "+test=patterns",
      "+test=errors",
      "+test=slips",
      "+test=config",
      "+test=ahb",
      "+test=resets",
      "+test=resets +test_mode=1",
      "+test=counts",
      "+test=forced_slip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/tangiero_fa.sdc",
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}