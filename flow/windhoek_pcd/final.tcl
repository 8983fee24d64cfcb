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
# is into the SRAMs. Every net whose cells change or move loses its wires and is routed again, and a round
# follows while misses are left, since detours on the routed wires can break a transition again. Buffers that
# mend a transition on the reset tree's long chain cost its recovery check up to 0.8 ns, so setup is repaired
# in the same round. A wider hold
# margin than 0.01 ns put 308 buffers in for 2 endpoints, and the router could not place them all in the
# crowded mouths of the weak channels.
set mend_slew_margin 10
set mend_hold_margin 0.01
set mend_setup_margin 0.05
set mend_rounds 3
source [file join [file dirname [info script]] .. lib parasitics.tcl]
proc mend_round {round} {
    set block [ord::get_db_block]
    dict for {corner spef} [extract_corner_spefs $::build_dir/6_mend {slow fast}] {
        read_spef -corner $corner $spef
        file delete $spef
    }
    set slews [sta::max_slew_violation_count]
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    flow_note [format "final: mending round %d finds %d transition misses, setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
        $round $slews $setup $hold]
    if {$slews == 0 && $setup >= 0 && $hold >= 0} {
        return 0
    }

    # Repair with the cells' places noted
    set placed [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
    remove_fillers
    global_route -start_incremental -allow_congestion
    # Repair transitions only in a round that finds a miss
    # With none to mend, the margin still put buffers on the reset tree's long chain, and run route_l1_r32 ended
    # with recovery into u_lag_weak at -1.682 ns, where it stays at +0.325 ns without them.
    if {$slews > 0} {
        repair_design -slew_margin $::mend_slew_margin
    }
    if {[worst_slack -max -scene slow] < $::mend_setup_margin} {
        repair_timing -setup -setup_margin $::mend_setup_margin
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin $::mend_hold_margin
    }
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
    flow_note "final: mending round $round changed or moved $changed cells, [dict size $mended] nets routed again"
    global_route -end_incremental -allow_congestion
    filler_placement $::fill_cells
    global_connect

    # Route to the end, with no time limit
    detailed_route -output_drc $::report_dir/6_final_drc.rpt -droute_end_iter 64 \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer
    return 1
}
for {set round 1} {$round <= $mend_rounds && [mend_round $round]} {incr round} {}

# Repair antennas on the nets that the round routed again
repair_routed_antennas 900
check_antennas
