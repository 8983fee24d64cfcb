{
  "top": "windhoek_pcd",
  "files": [
    "build/windhoek_pcd_revb/rtl/pcd_sync.sv",
    "build/windhoek_pcd_revb/rtl/pcd_reset_sync.sv",
    "build/windhoek_pcd_revb/rtl/pcd_reset_stage.sv",
    "build/windhoek_pcd_revb/rtl/pcd_clock_gate.sv",
    "build/windhoek_pcd_revb/rtl/pcd_table.sv",
    "build/windhoek_pcd_revb/rtl/pcd_sram_512x64.sv",
    "build/windhoek_pcd_revb/rtl/pcd_sram_256x32.sv",
    "build/windhoek_pcd_revb/rtl/pcd_apb.sv",
    "build/windhoek_pcd_revb/rtl/pcd_regs.sv",
    "build/windhoek_pcd_revb/rtl/pcd_ingress.sv",
    "build/windhoek_pcd_revb/rtl/pcd_cube.sv",
    "build/windhoek_pcd_revb/rtl/pcd_sched.sv",
    "build/windhoek_pcd_revb/rtl/pcd_whiten.sv",
    "build/windhoek_pcd_revb/rtl/pcd_lag.sv",
    "build/windhoek_pcd_revb/rtl/pcd_centre.sv",
    "build/windhoek_pcd_revb/rtl/pcd_cmul.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_phasor.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_butterfly.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_kernel.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_octant.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_stream.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch_word.sv",
    "build/windhoek_pcd_revb/rtl/pcd_notch.sv",
    "build/windhoek_pcd_revb/rtl/pcd_moment.sv",
    "build/windhoek_pcd_revb/rtl/pcd_egress.sv",
    "build/windhoek_pcd_revb/rtl/windhoek_pcd.sv"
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
      "build/windhoek_pcd_revb/tb/windhoek_pcd_tb.sv"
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
