{
  "top": "ppd",
  "files": [
    "rtl/ppd_sync.sv",
    "rtl/ppd_reset_sync.sv",
    "rtl/ppd_clock_gate.sv",
    "rtl/ppd_context_ram.sv",
    "rtl/ppd_pointer.sv",
    "rtl/ppd_planner.sv",
    "rtl/ppd_loop.sv",
    "rtl/ppd_window_ram.sv",
    "rtl/ppd_window.sv",
    "rtl/ppd_ingress.sv",
    "rtl/ppd_capture.sv",
    "rtl/ppd_readside.sv",
    "rtl/ppd_aligner.sv",
    "rtl/ppd_egress.sv",
    "rtl/ppd_regs.sv",
    "rtl/ppd_bridge.sv",
    "rtl/ppd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.234,
      "target_ns": 7.234
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppd_tb",
    "files": [
      "tb/ppd_tb_pkg.sv",
      "tb/ppd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=states",
      "+test=concat",
      "+test=concat +order=multi",
      "+test=resets",
      "+test=reset_phases",
      "+test=reacquire",
      "+test=overrun",
      "+test=moved_resync",
      "+test=withdrawn_write",
      "+test=leak_cap_one"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppd.sdc"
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
