{
  "top": "tangiero_fa",
  "files": [
    "build/d/rtl/fa_search_pkg.sv",
    "build/d/rtl/fa_sync.sv",
    "build/d/rtl/fa_reset_sync.sv",
    "build/d/rtl/fa_core_reset.sv",
    "build/d/rtl/fa_fabric_reset.sv",
    "build/d/rtl/fa_clock_gate.sv",
    "build/d/rtl/fa_sram_128x64.sv",
    "build/d/rtl/fa_input.sv",
    "build/d/rtl/fa_search_slice.sv",
    "build/d/rtl/fa_search_reduce.sv",
    "build/d/rtl/fa_search.sv",
    "build/d/rtl/fa_lock.sv",
    "build/d/rtl/fa_buffer_ctrl.sv",
    "build/d/rtl/fa_lane_buffer.sv",
    "build/d/rtl/fa_crossbar.sv",
    "build/d/rtl/fa_remap.sv",
    "build/d/rtl/fa_regs.sv",
    "build/d/rtl/fa_cdc.sv",
    "build/d/rtl/tangiero_fa.sv"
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
      "build/d/tb/fa_sram_monitor_pkg.sv",
      "build/d/model/fa_model_pkg.sv",
      "build/d/tb/tangiero_fa_tb.sv"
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
  "model": "build/d/model/fa_model_pkg.sv",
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
