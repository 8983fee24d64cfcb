# Hand-off views of the final layout

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

source [file join [file dirname [info script]] parasitics.tcl]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# Constraints of a mode as sign-off reads them: tree built, scan_en held by the mode
proc read_mode_constraints {mode} {
    set ::clock_tree_built 1
    unset -nocomplain ::scan_enable_free
    read_sdc [dict get [list func $::func_sdc shift $::shift_sdc] $mode]
}

# Extract, with the capacitance scaled to the corner as sign-off does, and annotate the timer from the file
proc extract_corner {corner} {
    flow_note "views: extracting the $corner corner"
    read_spef [dict get [extract_corner_spefs $::view_dir/$::top_module $corner] $corner]
}

# Liberty and SPEF of one corner, alone in the session
# With several corners loaded the fast model takes the slow corner's clock-to-output, so each corner has a session.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set stage $::env(VIEW_STAGE)
    flow_note "views: $corner corner of $stage into $view_dir"
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build_dir/$stage.odb
    extract_corner $corner

    # Drop the port drivers from the model's constraints
    # The timing model counts an input's driving cell into every arc from that port, clock arcs included,
    # so the top level would see the driver twice. The top times its own drivers.
    set sdc_in [open $func_sdc r]
    set sdc_text [read $sdc_in]
    close $sdc_in
    set model_sdc $work_dir/func_no_driver.sdc
    set sdc_out [open $model_sdc w]
    foreach line [split $sdc_text "\n"] {
        if {![string match "set_driving_cell *" [string trimleft $line]]} {
            puts $sdc_out $line
        }
    }
    close $sdc_out
    set ::clock_tree_built 1
    read_sdc $model_sdc

    write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib
    flow_note "views: wrote ${top_module}_$corner.lib and ${top_module}_$corner.spef"

    # Netlist and abstract once
    if {$corner eq "slow"} {
        write_verilog $view_dir/$top_module.v

        # Take the keep-out's own obstructions off the abstract, so that the chip can place and route there
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set keep_x0 [expr {[$die xMax] - round($keepout_width * $dbu)}]
        set keep_y1 [expr {[$die yMin] + round($keepout_height * $dbu)}]
        set freed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] >= $keep_x0 && [$box yMax] <= $keep_y1} {
                odb::dbObstruction_destroy $obstruction
                incr freed
            }
        }
        flow_note "views: $freed keep-out obstructions left out of the abstract"
        write_abstract_lef $view_dir/$top_module.lef
        flow_note "views: wrote $top_module.v and $top_module.lef"
    }
}

# Constraints of one mode, written whole, alone in the session
# Both corners are loaded with their parasitics so that the budgets' reference register suits either corner.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set stage $::env(VIEW_STAGE)
    flow_note "views: $mode constraints of $stage into $view_dir"
    read_timing_libraries
    read_db $build_dir/$stage.odb
    foreach corner {slow fast} {
        read_spef -corner $corner $view_dir/${top_module}_$corner.spef
    }
    read_mode_constraints $mode
    set written $work_dir/${top_module}_$mode.sdc
    write_sdc -no_timestamp -digits 4 $written

    # Drop the library name from the port drivers so that the file reads at every corner
    set in [open $written r]
    set out [open $view_dir/${top_module}_$mode.sdc w]
    puts $out "# $top_module $mode mode, written by write_sdc from [file tail [dict get [list func $func_sdc shift $shift_sdc] $mode]] on $stage"
    while {[gets $in line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            regsub { -library \S+} $line {} line
        }
        puts $out $line
    }
    close $in
    close $out
    flow_note "views: wrote ${top_module}_$mode.sdc"
}

# Read-back of the written constraints and parasitics on the written netlist
if {[info exists ::env(VIEW_CHECK)]} {
    lassign [split $::env(VIEW_CHECK) :] mode corner
    flow_note "views: reading back the $mode constraints at the $corner corner"
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $view_dir/$top_module.v
    link_design $top_module
    read_spef $view_dir/${top_module}_$corner.spef
    flow_note "views: reading ${top_module}_$mode.sdc"
    read_sdc $view_dir/${top_module}_$mode.sdc
    flow_note "views: read ${top_module}_$mode.sdc"
    report_parasitic_annotation
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    flow_note [format "views: %s at %s, setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner $setup $hold]
}
