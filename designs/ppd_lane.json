{
  "top": "ppd_lane",
  "files": [
    "rtl/ppd_sync.sv",
    "rtl/ppd_reset_sync.sv",
    "rtl/ppd_clock_gate.sv",
    "rtl/ppd_context_ram.sv",
    "rtl/ppd_plan_ram.sv",
    "rtl/ppd_pointer.sv",
    "rtl/ppd_spread_planner.sv",
    "rtl/ppd_lane_loop.sv",
    "rtl/ppd_lane_window_ram.sv",
    "rtl/ppd_lane_window.sv",
    "rtl/ppd_ingress.sv",
    "rtl/ppd_capture.sv",
    "rtl/ppd_lane_pairs.sv",
    "rtl/ppd_lane_reader.sv",
    "rtl/ppd_lane_readside.sv",
    "rtl/ppd_lane_aligner.sv",
    "rtl/ppd_egress.sv",
    "rtl/ppd_regs.sv",
    "rtl/ppd_bridge.sv",
    "rtl/ppd_lane.sv"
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
    "top": "ppd_lane_tb",
    "files": [
      "tb/ppd_tb_pkg.sv",
      "tb/ppd_lane_tb.sv"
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
      "+test=edges",
      "+test=mid_leak",
      "+test=jitter_bursts",
      "+test=estimate +moved"
    ]
  },
  "spec": "doc/ppd_lane.rst",
  "model": "model/ppd_lane_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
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
