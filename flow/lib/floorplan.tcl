# Floorplan stage: outline, macros, blockages, scan flops and pins

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_timing_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $top_module
read_constraints

# Outline, rows, tracks, macros and blockages
source $block_dir/floorplan.tcl

# Scan flops in place of plain ones
source $block_dir/scan.tcl
scan_swap

# Spare cell groups, after the swap, which would take their flops for plain ones
source $block_dir/spares.tcl

# Pins by edge
source $block_dir/pins.tcl

save_stage 2_floorplan
