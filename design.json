{
  "top": "karst_dly",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/ahb_slave.sv",
    "rtl/corner_buf.sv",
    "rtl/corner_wr.sv",
    "rtl/frame_timer.sv",
    "rtl/interp_lane.sv",
    "rtl/line_seq.sv",
    "rtl/line_track.sv",
    "rtl/node_store.sv",
    "rtl/out_stage.sv",
    "rtl/resid_dec.sv",
    "rtl/resid_predict.sv",
    "rtl/resid_queue.sv",
    "rtl/resid_window.sv",
    "rtl/slot_table.sv",
    "rtl/table_ctrl.sv",
    "rtl/write_queue.sv",
    "rtl/karst_dly.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fab",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karst_dly_tb",
    "files": [
      "tb/karst_dly_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lead",
      "+test=pending",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=busy",
      "+test=regs",
      "+test=stale_idle",
      "+test=strobe",
      "+test=mute",
      "+test=mute_load",
      "+test=mute_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/schedule.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/karst_dly_func.sdc"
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
