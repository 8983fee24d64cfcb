rtl/pcd_sync.sv
rtl/pcd_reset_sync.sv
rtl/pcd_reset_stage.sv
rtl/pcd_clock_gate.sv
rtl/pcd_table.sv
rtl/pcd_sram_512x64.sv
rtl/pcd_sram_256x32.sv
rtl/pcd_apb.sv
rtl/pcd_regs.sv
rtl/pcd_ingress.sv
rtl/pcd_cube.sv
rtl/pcd_sched.sv
rtl/pcd_whiten.sv
rtl/pcd_lag.sv
rtl/pcd_centre.sv
rtl/pcd_cmul.sv
rtl/pcd_notch_phasor.sv
rtl/pcd_notch_butterfly.sv
rtl/pcd_notch_kernel.sv
rtl/pcd_notch_octant.sv
rtl/pcd_notch_stream.sv
rtl/pcd_notch_word.sv
rtl/pcd_notch.sv
rtl/pcd_moment.sv
rtl/pcd_egress.sv
rtl/windhoek_pcd.sv
