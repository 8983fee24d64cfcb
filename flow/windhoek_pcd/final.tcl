# Windhoek-PCD repair on the routed database

# Repair setup, hold and limits on extracted wires
# The round extracts with sign-off's rules (extraction_rules) and cut resistances but at the nominal corner, 12%
# lighter in capacitance than sign-off's slow corner, so its setup margin is the larger one.
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Keep a fifth of the transition limit in hand
# The round's nominal extraction is 12% lighter than sign-off's slow corner, and the repair buffers that routing
# repair put on long nets at global routing carry more wire once routed.
set routed_slew_margin 20
set routed_cap_margin 10
tool_step final_repair
global_connect

# Mend the last transition and hold misses on sign-off's extraction
# The round judges on nominal capacitance, while sign-off's slow corner is 12% heavier and its tightest hold
# is into the SRAMs. Every net whose cells change or move loses its wires and is routed again.
set mend_slew_margin 10
set mend_hold_margin 0.03
source [file join [file dirname [info script]] .. lib parasitics.tcl]
dict for {corner spef} [extract_corner_spefs $build_dir/6_mend {slow fast}] {
    read_spef -corner $corner $spef
    file delete $spef
}
flow_note [format "final: before mending setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -slew_margin $mend_slew_margin
repair_timing -hold -hold_margin $mend_hold_margin
detailed_placement

# Take the wires off the nets of changed, new and moved cells
set mended [dict create]
set changed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[dict exists $placed $name] &&
            [dict get $placed $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
        continue
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set mended [$net getName] 1
        }
    }
}
foreach name [dict keys $mended] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
flow_note "final: mending changed or moved $changed cells, [dict size $mended] nets routed again"
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
set route_drc_report $report_dir/6_final_drc.rpt
set route_args [list -droute_end_iter 64 -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set route_time_limit 1800
tool_step route_limited

# Repair antennas on the nets that the round routed again
repair_routed_antennas 900
check_antennas
