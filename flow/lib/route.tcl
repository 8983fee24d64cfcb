# Routing stage

source [file join [file dirname [info script]] common.tcl]

open_stage 5_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/sram.tcl
source $block_dir/route.tcl
report_timing_summary 6_route
save_stage 6_route
