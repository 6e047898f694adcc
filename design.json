{
  "top": "thrymr_mxd",
  "files": [
    "rtl/mxd_ahb_regs.sv",
    "rtl/mxd_array_seq.sv",
    "rtl/mxd_bank_arbiter.sv",
    "rtl/mxd_clock_gate.sv",
    "rtl/mxd_cmd_queue.sv",
    "rtl/mxd_crossbar.sv",
    "rtl/mxd_handshake.sv",
    "rtl/mxd_ingress.sv",
    "rtl/mxd_lsu.sv",
    "rtl/mxd_mode_regs.sv",
    "rtl/mxd_order_window.sv",
    "rtl/mxd_reset_sync.sv",
    "rtl/mxd_scoreboard.sv",
    "rtl/mxd_sram_64x256.sv",
    "rtl/mxd_sram_64x64.sv",
    "rtl/mxd_sync.sv",
    "rtl/mxd_tile_bank.sv",
    "rtl/thrymr_mxd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "thrymr_mxd_tb",
    "files": [
      "tb/mxd_tb_pkg.sv",
      "tb/l2_model.sv",
      "tb/array_model.sv",
      "tb/store_path.sv",
      "tb/thrymr_mxd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=conflicts",
      "+test=forward",
      "+test=credits",
      "+test=own_order",
      "+test=window",
      "+test=registers",
      "+test=engine_reset",
      "+test=ahb_reset",
      "+test=random +seed=2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/thrymr_mxd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/thrymr_mxd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CVA6 architecture overview"
    ]
  }
}
