# Final stage: repair on the routed database

source [file join [file dirname [info script]] common.tcl]

open_stage 6_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/sram.tcl
source $block_dir/final.tcl

# Save before the timing extraction, which keeps no router patches
save_stage 6_final
write_verilog $build_dir/6_final.v
extract_parasitics -for_timing
report_timing_summary 6_final
