# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/cts.tcl

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_timing_summary 5_cts
save_stage 5_cts
