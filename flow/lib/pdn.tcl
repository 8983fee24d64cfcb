# Power grid stage

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
source $block_dir/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
