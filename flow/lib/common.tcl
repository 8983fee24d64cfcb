# Shared steps of the flow

# Block settings and build folder
set block_dir $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
source $block_dir/setup.tcl

proc flow_note {text} {
    puts "flow: $text"
    flush stdout
}

source [file join [file dirname [info script]] tool_step.tcl]

# Repair antennas on detailed routes and route the changed nets again
# Fillers come out first, so that the diodes find room beside their gates. The routing starts from the routed
# nets, and its time limit keeps it from working over markers that an earlier routing left.
proc repair_routed_antennas {time_limit} {
    remove_fillers
    if {[repair_antennas $::antenna_diode -ratio_margin $::antenna_margin]} {
        detailed_placement
        filler_placement $::fill_cells
        global_connect
        set ::route_drc_report $::report_dir/6_route_drc.rpt
        set ::route_args [list -droute_end_iter 64 -bottom_routing_layer $::route_bottom_layer \
            -top_routing_layer $::route_top_layer]
        set ::route_time_limit $time_limit
        tool_step route_limited
        return 1
    }
    filler_placement $::fill_cells
    global_connect
    return 0
}

proc read_timing_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# The layout flow leaves scan_en and test_mode free, so that they get buffered and the shift paths get hold repair
proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::func_sdc
    # Wire RC fitted to sign-off's slow-corner extraction, in place of the platform's setRC.tcl
    source $::block_dir/wire_rc.tcl
    set_dont_use $::dont_use_cells
}

# Once the tree is built, clocks are propagated and port budgets follow it
proc open_stage {name {clock_tree_built 0}} {
    flow_note "opening $name"
    set ::clock_tree_built $clock_tree_built
    read_timing_libraries
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    flow_note "saving $name"
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc report_timing_summary {stage} {
    set file $::report_dir/${stage}_timing.rpt
    flow_note "timing of $stage in $file"
    report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 3 > $file
    report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set figures [format "%s setup WNS %.3f ns TNS %.1f ns (slow), hold WNS %.3f ns TNS %.1f ns (fast)" $stage \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    flow_note $figures
    set out [open $::report_dir/${stage}_figures.txt w]
    puts $out $figures
    close $out
}
