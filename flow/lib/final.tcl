# Final stage: repair on the routed database

source [file join [file dirname [info script]] common.tcl]

open_stage 6_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/sram.tcl
source $block_dir/final.tcl

# Save before the timing extraction, which keeps no router patches
save_stage 6_final
write_verilog $build_dir/6_final.v

# Time the saved layout on one extraction, its capacitance scaled to each corner as sign-off does
source [file join [file dirname [info script]] parasitics.tcl]
dict for {corner spef} [extract_corner_spefs $build_dir/6_final {slow fast}] {
    read_spef -corner $corner $spef
}
report_timing_summary 6_final
