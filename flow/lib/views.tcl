# Hand-off views of the final layout
# Each corner's Liberty is written in a session of its own (VIEW_CORNER), since with both corners loaded the fast
# view takes the slow corner's clock-to-output; the other views come with the slow session.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
flow_note "views: $corner corner into $view_dir"

# Read one corner's views and the final layout
set ::clock_tree_built 1
read_liberty [lindex [dict get [list slow $slow_libs fast $fast_libs] $corner] 0]
foreach lib [lrange [dict get [list slow $slow_libs fast $fast_libs] $corner] 1 end] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_constraints

# Extract the routed wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics

# Liberty of this corner
write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib

# Netlist, abstract, parasitics and constraints once
if {$corner eq "slow"} {
    write_verilog $view_dir/$top_module.v
    write_abstract_lef $view_dir/$top_module.lef
    write_spef $view_dir/$top_module.spef
    write_sdc $view_dir/$top_module.sdc
}
