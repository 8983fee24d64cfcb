{
  "top": "windhoek_pcd",
  "files": [
    "rtl/pcd_sync.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_reset_stage.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_table.sv",
    "rtl/pcd_sram_512x64.sv",
    "rtl/pcd_sram_256x32.sv",
    "rtl/pcd_apb.sv",
    "eco/revb/rtl/pcd_regs.sv",
    "rtl/pcd_ingress.sv",
    "rtl/pcd_cube.sv",
    "rtl/pcd_sched.sv",
    "rtl/pcd_whiten.sv",
    "rtl/pcd_lag.sv",
    "rtl/pcd_centre.sv",
    "rtl/pcd_cmul.sv",
    "rtl/pcd_notch_phasor.sv",
    "rtl/pcd_notch_butterfly.sv",
    "rtl/pcd_notch_kernel.sv",
    "rtl/pcd_notch_octant.sv",
    "rtl/pcd_notch_stream.sv",
    "eco/revb/rtl/pcd_notch_word.sv",
    "eco/revb/rtl/pcd_notch.sv",
    "rtl/pcd_moment.sv",
    "rtl/pcd_egress.sv",
    "eco/revb/rtl/windhoek_pcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "windhoek_pcd_tb",
    "files": [
      "eco/revb/tb/windhoek_pcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=fifo",
      "+test=framing",
      "+test=fullscale",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config",
      "+test=reset_input",
      "+test=round"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/windhoek_pcd/setup.tcl",
    "sdc": [
      "constraints/windhoek_pcd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
