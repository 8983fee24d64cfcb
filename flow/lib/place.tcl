# Placement stage

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/scan.tcl
source $block_dir/place.tcl
report_timing_summary 4_place
save_stage 4_place
