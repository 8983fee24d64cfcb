# Functional ECO stage on the routed database

source [file join [file dirname [info script]] common.tcl]

set eco_start $::env(ECO_START)
set eco_patch $::env(ECO_PATCH)
set eco_stage 6_eco
set eco_time_start [clock seconds]

proc eco_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc eco_is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::eco_fill_cells}
}

proc eco_is_antenna {inst} {
    expr {[[$inst getMaster] getName] eq $::eco_antenna_cell}
}

# Signal loads of a net, antenna diodes aside
proc eco_loads {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![eco_is_antenna [$term getInst]]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc eco_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place of a net's driver, or of its first port
proc eco_net_place {net} {
    set driver [eco_driver $net]
    if {$driver ne ""} {
        return [eco_center [$driver getInst]]
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc eco_in_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Net of the layout that carries a function, out of the nets that hold it: the nearest one with a free load
proc eco_pick_net {names anchor} {
    set block [ord::get_db_block]
    set best ""
    set best_key ""
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength $names] == 1} {
            return $net
        }
        set place [eco_net_place $net]
        set distance [expr {$place eq "" ? 0 : [eco_distance $place $anchor]}]
        set full [expr {[eco_loads $net] >= $::eco_max_fanout}]
        set key [list $full $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "eco: none of the nets [lrange $names 0 4] is in the layout"
    }
    return $best
}

# Nets the patch names: new ones are made on first use
proc eco_net {source anchor} {
    lassign $source kind names
    if {$kind eq "new"} {
        set block [ord::get_db_block]
        set net [$block findNet $names]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $names]
            lappend ::eco_new_nets $names
        }
        return $net
    }
    eco_pick_net $names $anchor
}

# Connect a pin to a net, and mark both its old and its new net for routing
proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || $term eq ""} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $term disconnect
        lappend ::eco_orphans $old
    }
    $term connect $net
    dict set ::eco_touched [$net getName] 1
}

# Remove gates that drive nothing, back from the given nets
proc eco_sweep {nets} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $nets]} {
        set name [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set net [$block findNet $name]
        if {$net eq "NULL" || [eco_loads $net] > 0 || [$net isSpecial]} {
            continue
        }
        set driver [eco_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            foreach term [$inst getITerms] {
                set input [$term getNet]
                if {[$term isInputSignal] && $input ne "NULL"} {
                    lappend nets [$input getName]
                    dict set ::eco_touched [$input getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach term [$net getITerms] {
            if {[eco_is_antenna [$term getInst]]} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
    }
    return $removed
}

# Move each cell to the middle of the cells it connects to, held within its box where it has one
proc eco_centre_pass {names bounds} {
    foreach name $names {
        set inst [dict get $::eco_new_cells $name]
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && ![eco_is_antenna $neighbour]} {
                    lassign [eco_center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lassign $::site_center x y
        } else {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
        if {[dict exists $bounds $name]} {
            lassign [dict get $bounds $name] x0 y0 x1 y1
            set master [$inst getMaster]
            set x [expr {max(min($x - [$master getWidth] / 2, $x1 - [$master getWidth]), $x0)}]
            set y [expr {max(min($y - [$master getHeight] / 2, $y1 - [$master getHeight]), $y0)}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Every cell but fill, with its cell, place and orientation
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_fill $inst]} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Cells added, removed, resized and moved since a snapshot
proc eco_changes {before} {
    set after [eco_snapshot]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name figures} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $figures 0]} {
            dict lappend changes resized $name
        }
        if {[lrange $old 1 end] ne [lrange $figures 1 end]} {
            dict lappend changes moved $name
        }
    }
    dict for {name figures} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}
# Hold every cell that the ECO did not make, so that only new cells move
proc eco_lock {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_new_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Pack each group's cells into the rows that reach into its box, in the order of their centred x, each into
# the free span nearest its centred place: the legalizer then finds them legal. Without it, the legalizer moved
# the cells that did not fit where the centring put them to the nearest free site, out of the box and up to
# 270 um away into the full rows around the register. A cell that finds no room is left to the legalizer and
# returned. Packing the overflow into the other box instead, across the register, timed worse.
proc eco_pack {packed {others_held 0}} {
    set block [ord::get_db_block]
    set placing {}
    dict for {box names} $packed {
        foreach name $names {
            dict set placing $name 1
        }
    }
    set left {}
    dict for {box names} $packed {
        lassign $box x0 y0 x1 y1
        # Rows that reach into the box (its edges need not lie on rows), with the cells already in them
        set rows {}
        set taken {}
        foreach row [$block getRows] {
            set bbox [$row getBBox]
            if {[$bbox yMin] < $y1 && [$bbox yMax] > $y0 && [$bbox xMax] > $x0 && [$bbox xMin] < $x1} {
                set step [[$row getSite] getWidth]
                set start [expr {[$bbox xMin] + int(ceil(max(0, $x0 - [$bbox xMin]) / double($step))) * $step}]
                lappend rows [list [$bbox yMin] $start [expr {min([$bbox xMax], $x1)}] $step [$row getOrient] [$bbox yMax]]
                lappend taken {}
            }
        }
        # The cells to place are free; so are the other new cells, unless others_held holds them where they are
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $placing $name] || (!$others_held && [dict exists $::eco_new_cells $name]) ||
                    [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set bbox [$inst getBBox]
            if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
                continue
            }
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row [lindex $rows $index]
                if {[$bbox yMin] < [lindex $row 5] && [$bbox yMax] > [lindex $row 0]} {
                    lset taken $index [concat [lindex $taken $index] [list [list [$bbox xMin] [$bbox xMax]]]]
                }
            }
        }
        set items {}
        set need 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend items [list $inst $x $y]
            set need [expr {$need + [[$inst getMaster] getWidth]}]
        }
        set free 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] row_y row_x0 row_x1
            set free [expr {$free + $row_x1 - $row_x0}]
            foreach span [lindex $taken $index] {
                lassign $span span_x0 span_x1
                set free [expr {$free - max(0, min($span_x1, $row_x1) - max($span_x0, $row_x0))}]
            }
        }
        flow_note [format "eco: packing %d cells (%.1f um of row) into %d rows with %.1f um free" [llength $items] \
            [eco_microns $need] [llength $rows] [eco_microns $free]]
        # Each cell, in the order of its centred x, takes the free span of a row nearest its centred place
        foreach item [lsort -integer -index 1 $items] {
            lassign $item inst x y
            set width [[$inst getMaster] getWidth]
            set best -1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                lassign [lindex $rows $index] row_y row_x0 row_x1 step orient
                set free $row_x0
                foreach span [concat [lsort -integer -index 0 [lindex $taken $index]] [list [list $row_x1 $row_x1]]] {
                    lassign $span span_x0 span_x1
                    set gap_x0 [expr {$row_x0 + int(ceil(($free - $row_x0) / double($step))) * $step}]
                    set gap_x1 [expr {min($span_x0, $row_x1) - $width}]
                    if {$gap_x1 >= $gap_x0} {
                        set place [expr {min(max($x, $gap_x0), $gap_x1)}]
                        set place [expr {$row_x0 + int(floor(($place - $row_x0) / double($step))) * $step}]
                        if {$place < $gap_x0} {
                            set place $gap_x0
                        }
                        set cost [expr {abs($place - $x) + abs($row_y - $y)}]
                        if {$best < 0 || $cost < $best_cost} {
                            set best $index
                            set best_cost $cost
                            set best_place $place
                        }
                    }
                    set free [expr {max($free, $span_x1)}]
                }
            }
            if {$best < 0} {
                lappend left [$inst getName]
                continue
            }
            lassign [lindex $rows $best] row_y row_x0 row_x1 step orient
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $best_place $row_y
            lset taken $best [concat [lindex $taken $best] [list [list $best_place [expr {$best_place + $width}]]]]
        }
    }
    return $left
}

# Size cells along the worst setup path, one cell a round, while that gains
# Each round tries every larger drive (up to max_drive) of each cell of the worst path that the list names,
# on the parasitics that the database holds, keeps the one swap that gains most, and stops when none gains
# a picosecond or the slack reaches the margin. Registers and cells on a clock net are never sized. A cell
# of the layout (one that in_place names) takes a larger drive only where the free span of its row around
# it holds the new width, so that it stays where it is or slides within that span; a new cell may be
# legalized anywhere.
proc eco_size_on_paths {names in_place margin max_drive} {
    set block [ord::get_db_block]
    set allowed {}
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set on_clock 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$on_clock} {
            # The timer prints names without the database's escapes
            dict set allowed [string map {\\ {}} $name] $inst
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set fixed {}
    foreach name $in_place {
        dict set fixed [string map {\\ {}} $name] 1
    }

    # Occupied spans of each row around the cells, fill excluded (the stage took the fill out)
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }

    set sized 0
    for {set round 0} {$round < 1000} {incr round} {
        set wns [worst_slack -max -scene slow]
        if {$wns >= $margin} {
            break
        }
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set best ""
        set best_wns $wns
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set name [get_full_name $inst]
            if {![dict exists $allowed $name]} {
                continue
            }
            set dbinst [dict get $allowed $name]
            set master [[$dbinst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
                continue
            }

            # Free span of the row around a cell of the layout
            set span ""
            if {[dict exists $fixed $name]} {
                set box [$dbinst getBBox]
                set left -1e12
                set right 1e12
                foreach occupied [dict get $rows [$box yMin]] {
                    lassign $occupied a b other
                    if {$other eq [$dbinst getName]} {
                        continue
                    }
                    if {$b <= [$box xMin]} {
                        set left [expr {max($left, $b)}]
                    } elseif {$a >= [$box xMax]} {
                        set right [expr {min($right, $a)}]
                    } else {
                        set left 1e12
                    }
                }
                set span [list $left $right]
            }

            set candidates {}
            foreach cell [get_lib_cells -quiet */${base}_*] {
                dict set candidates [get_name $cell] 1
            }
            foreach candidate [lsort -dictionary [dict keys $candidates]] {
                if {![regexp "^${base}_(\[0-9\]+)\$" $candidate -> size] || $size <= $drive || $size > $max_drive} {
                    continue
                }
                if {$span ne ""} {
                    set width [[[ord::get_db] findMaster $candidate] getWidth]
                    if {[lindex $span 1] - [lindex $span 0] < $width} {
                        continue
                    }
                }
                replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
                set trial [worst_slack -max -scene slow]
                if {$trial > $best_wns + 0.001} {
                    set best_wns $trial
                    set best [list $inst $candidate $dbinst $span]
                }
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst candidate dbinst span
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        incr sized

        # Slide a cell of the layout left within its span where the new width passes its right end
        if {$span ne ""} {
            set box [$dbinst getBBox]
            lassign [$dbinst getLocation] x y
            set over [expr {[$box xMax] - [lindex $span 1]}]
            if {$over > 0} {
                $dbinst setLocation [expr {$x - $over}] $y
                set box [$dbinst getBBox]
            }
            set kept {}
            foreach occupied [dict get $rows [$box yMin]] {
                if {[lindex $occupied 2] ne [$dbinst getName]} {
                    lappend kept $occupied
                }
            }
            lappend kept [list [$box xMin] [$box xMax] [$dbinst getName]]
            dict set rows [$box yMin] $kept
        }
    }
    flow_note "eco: $sized cells sized along the worst path"
    return $sized
}

# Open the routed database of the frozen design
flow_note "opening $eco_start"
set ::clock_tree_built 1
read_timing_libraries
read_db $eco_start
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/eco.tcl
source $eco_patch
set block [ord::get_db_block]
set db [ord::get_db]
set before [eco_snapshot]
flow_note "eco: [llength $eco_registers] registers, [llength $eco_cells] cells and [llength $eco_rewires] gate inputs\
    in the patch $eco_patch"

# Find the site: the register that the ECO changes, and the room beside it
set site_x0 1e12
set site_y0 1e12
set site_x1 -1e12
set site_y1 -1e12
set site_flops {}
foreach inst [$block getInsts] {
    if {[string match $eco_site_pattern [$inst getName]]} {
        set box [$inst getBBox]
        set site_x0 [expr {min($site_x0, [$box xMin])}]
        set site_y0 [expr {min($site_y0, [$box yMin])}]
        set site_x1 [expr {max($site_x1, [$box xMax])}]
        set site_y1 [expr {max($site_y1, [$box yMax])}]
        lappend site_flops $inst
    }
}
if {[llength $site_flops] == 0} {
    error "eco: no cell matches the site $eco_site_pattern"
}
set site_center [list [expr {($site_x0 + $site_x1) / 2}] [expr {($site_y0 + $site_y1) / 2}]]
set margin [expr {round($eco_site_margin * [$block getDbUnitsPerMicron])}]
set room [list [expr {$site_x0 - $margin}] [expr {$site_y0 - $margin}] [expr {$site_x1 + $margin}] [expr {$site_y1 + $margin}]]
flow_note [format "eco: site of %d flops at (%.1f %.1f) - (%.1f %.1f) um" [llength $site_flops] \
    [eco_microns $site_x0] [eco_microns $site_y0] [eco_microns $site_x1] [eco_microns $site_y1]]

# Free the room: the placement blockages that the floorplan kept there
set freed 0
set freed_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [lindex $room 2] && [$box xMax] > [lindex $room 0] &&
            [$box yMin] < [lindex $room 3] && [$box yMax] > [lindex $room 1]} {
        lappend freed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
flow_note "eco: $freed placement blockages removed from the room"

# Take out fill and start incremental global routing before the netlist changes
remove_fillers
foreach {layer adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Anchor of each register: its own place, or the site for a new one
set eco_touched {}
set eco_orphans {}
set eco_new_nets {}
set eco_new_cells {}
set anchors {}
foreach entry $eco_registers {
    lassign $entry name master layout_name inputs outputs
    if {$layout_name eq ""} {
        dict set anchors $name $site_center
    } else {
        set inst [$block findInst $layout_name]
        if {$inst eq "NULL"} {
            error "eco: register $layout_name is not in the layout"
        }
        dict set anchors $name [eco_center $inst]
    }
}

# Build the new cone cells, then connect their inputs
foreach entry $eco_cells {
    lassign $entry name master pin output inputs original register
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    dict set eco_new_cells $name $inst
    eco_connect $inst $pin [eco_net [list new $output] $site_center]
}
foreach entry $eco_cells {
    lassign $entry name master pin output inputs original register
    set inst [dict get $eco_new_cells $name]
    set anchor [dict get $anchors $register]
    foreach input $inputs {
        lassign $input input_pin source
        eco_connect $inst $input_pin [eco_net $source $anchor]
    }
}

# Make each new register as a scan flop on the site's clock leaf and scan chain
# Each leaf of the site keeps its sink count and its flop nearest the site's middle
set leaves {}
foreach flop $site_flops {
    set leaf [[$flop findITerm CLK] getNet]
    set distance [eco_distance [eco_center $flop] $site_center]
    if {![dict exists $leaves [$leaf getName]] || $distance < [lindex [dict get $leaves [$leaf getName]] 1]} {
        dict set leaves [$leaf getName] [list [eco_loads $leaf] $distance $flop]
    }
}
foreach entry $eco_registers {
    lassign $entry name master layout_name inputs outputs
    if {$layout_name ne ""} {
        continue
    }
    if {![dict exists $scan_twins $master]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    set leaf_name ""
    dict for {candidate figures} $leaves {
        lassign $figures sinks distance
        if {$sinks < $eco_max_fanout &&
                ($leaf_name eq "" || $distance < [lindex [dict get $leaves $leaf_name] 1])} {
            set leaf_name $candidate
        }
    }
    if {$leaf_name eq ""} {
        error "eco: every clock leaf of the site has $eco_max_fanout sinks"
    }
    set neighbour [lindex [dict get $leaves $leaf_name] 2]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict set eco_new_cells $name $inst
    foreach input $inputs {
        lassign $input input_pin source
        if {$input_pin ne "CLK"} {
            eco_connect $inst $input_pin [eco_net $source $site_center]
        }
    }
    set leaf [$block findNet $leaf_name]
    eco_connect $inst CLK $leaf
    set q_name "${name}_Q"
    foreach output $outputs {
        if {[lindex $output 0] eq "Q"} {
            set q_name [lindex $output 1]
        }
    }
    set q_net [eco_net [list new $q_name] $site_center]
    eco_connect $inst Q $q_net

    # Splice it into the chain just ahead of its neighbour on the leaf
    # The scan enable comes from the nearest branch of the site that has a free load
    set chain_in [[$neighbour findITerm SCD] getNet]
    set enables {}
    foreach flop $site_flops {
        lappend enables [[[$flop findITerm SCE] getNet] getName]
    }
    set enable [eco_pick_net [lsort -unique $enables] $site_center]
    eco_connect $inst SCD $chain_in
    eco_connect $inst SCE $enable
    eco_connect $neighbour SCD $q_net
    flow_note "eco: new register $name ([dict get $scan_twins $master]) on clock leaf $leaf_name,\
        ahead of [$neighbour getName] on its scan chain"
}

# Move gate inputs in front of the changed registers to the new cones
foreach entry $eco_rewires {
    lassign $entry gate_name pin source register
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "eco: gate $gate_name is not in the layout"
    }
    eco_connect $gate $pin [eco_net $source [dict get $anchors $register]]
}
flow_note "eco: [llength $eco_rewires] gate inputs moved to the new cones"

# Move the changed registers' inputs to the new cones
set rewired 0
foreach entry $eco_registers {
    lassign $entry name master layout_name inputs outputs
    if {$layout_name eq ""} {
        continue
    }
    set inst [$block findInst $layout_name]
    foreach input $inputs {
        lassign $input input_pin source
        eco_connect $inst $input_pin [eco_net $source [dict get $anchors $name]]
        incr rewired
    }
}
flow_note "eco: $rewired register inputs moved to the new cones"

# Sweep the gates of the old cones that nothing reads any more
set orphans {}
foreach net $eco_orphans {
    lappend orphans [$net getName]
}
set swept [eco_sweep [lsort -unique $orphans]]
flow_note "eco: $swept gates of the old cones removed"

# Put each new cell at the middle of the cells it connects to, then legalize only the new cells
# Cells of the site's registers are held inside the room, so that legalization fills the room first.
set owners {}
foreach entry $eco_cells {
    dict set owners [lindex $entry 0] [lindex $entry 6]
}
set pending [dict keys $eco_new_cells]
set bounds {}
foreach name $pending {
    set anchor [expr {[dict exists $owners $name] ? [dict get $anchors [dict get $owners $name]] : $site_center}]
    if {[eco_in_box $anchor $room]} {
        dict set bounds $name $room
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    eco_centre_pass $pending $bounds
}

# Keep each group of cells that the block names within one freed box of the room
# Left to the legalizer, the cells of one cone spread over every free row of the room, and its chains cross
# the room on most gates. The largest group takes the nearest box with room for it (or the one on the side
# that eco_group_side names), at most eco_group_fill full, and more passes then draw the cells of each group
# together within their box.
set groups {}
foreach name $pending {
    if {![dict exists $owners $name]} {
        continue
    }
    foreach {group pattern} $eco_cell_groups {
        if {[regexp -- $pattern [dict get $owners $name]]} {
            dict lappend groups $group $name
            break
        }
    }
}
set box_room {}
foreach box $freed_boxes {
    lassign $box x0 y0 x1 y1
    lappend box_room [expr {$eco_group_fill * ($x1 - $x0) * double($y1 - $y0)}]
}
set group_order {}
dict for {group names} $groups {
    set area 0.0
    set xs 0.0
    set ys 0.0
    foreach name $names {
        set inst [dict get $eco_new_cells $name]
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    lappend group_order [list $group $area [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]]
}
foreach entry [lsort -real -decreasing -index 1 $group_order] {
    lassign $entry group area x y
    set best -1
    for {set index 0} {$index < [llength $freed_boxes]} {incr index} {
        if {[lindex $box_room $index] < $area} {
            continue
        }
        lassign [lindex $freed_boxes $index] x0 y0 x1 y1
        set distance [eco_distance [list $x $y] [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]]
        # A block may name the side of the register whose box a group takes: the northmost or southmost with room
        if {[info exists eco_group_side] && [dict exists $eco_group_side $group]} {
            set distance [expr {[dict get $eco_group_side $group] eq "north" ? -$y0 : $y0}]
        }
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        flow_note [format "eco: no freed box holds the %.0f um2 of group %s, left to the legalizer" \
            [expr {$area / pow([$block getDbUnitsPerMicron], 2)}] $group]
        continue
    }
    lset box_room $best [expr {[lindex $box_room $best] - $area}]
    set box [lindex $freed_boxes $best]
    foreach name [dict get $groups $group] {
        dict set bounds $name $box
    }
    lassign $box x0 y0 x1 y1
    flow_note [format "eco: group %s of %d cells (%.0f um2) kept in the box (%.1f %.1f) - (%.1f %.1f) um" $group \
        [llength [dict get $groups $group]] [expr {$area / pow([$block getDbUnitsPerMicron], 2)}] \
        [eco_microns $x0] [eco_microns $y0] [eco_microns $x1] [eco_microns $y1]]
}
for {set pass 0} {$pass < $eco_group_passes} {incr pass} {
    eco_centre_pass $pending $bounds
}
# Cells of the groups by their box, to be packed into its rows
set packed {}
if {[info exists eco_pack_groups] && $eco_pack_groups} {
    dict for {group names} $groups {
        foreach name $names {
            if {[dict exists $bounds $name] && [dict get $bounds $name] in $freed_boxes} {
                dict lappend packed [dict get $bounds $name] $name
            }
        }
    }
}
if {[dict size $packed] > 0} {
    flow_note "eco: [llength [eco_pack $packed]] cells of the groups found no room in their box"
}
set locked [eco_lock]
detailed_placement
eco_unlock $locked
global_connect

# Count what changed against the start
set changes [eco_changes $before]
flow_note "eco: after placement [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved"

# Route the changed nets again: their old wires go, and the global routes follow the new pins
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
set route_drc_report $report_dir/${eco_stage}_drc.rpt
set route_args $eco_route_args
set route_time_limit $eco_route_time_limit
set route_start [clock seconds]
tool_step route_limited
flow_note "eco: detailed routing took [expr {[clock seconds] - $route_start}] s"

# Time the new cones on the flow's own extraction, as sign-off does
source [file join [file dirname [info script]] parasitics.tcl]
dict for {corner spef} [extract_corner_spefs $build_dir/${eco_stage}_repair {slow fast}] {
    read_spef -corner $corner $spef
    file delete $spef
}
flow_note [format "eco: before repair setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

# Repair setup on the new cells, and size the layout's gates on the new cones' failing paths
# Every other cell is held dont_touch and locked for the repair, since the repair's own legalization
# otherwise moves neighbours of a resized cell. Buffers are tried only where sizing leaves the paths short,
# and they count against the limit on cells added or moved. The layout's gates that the new cones read
# (the kept sum bits) and drive (the word register's input gates) were sized for revision A's loads; the
# block may let the repair size those that lie on a path short of eco_start_cell_slack, registers and the
# clock tree aside. A resized gate that no longer fits its place is legalized to the nearest free one,
# and counts as moved.
set start_sized {}
if {$eco_size_start_cells} {
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 3 \
            -slack_max $eco_start_cell_slack -sort_by_slack] {
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set dbinst [$block findInst [get_full_name $inst]]
            if {$dbinst eq "NULL" || [dict exists $eco_new_cells [$dbinst getName]] || [[$dbinst getMaster] isSequential]
                    || [[$dbinst getMaster] isBlock] || [$dbinst isDoNotTouch]} {
                continue
            }
            set on_clock 0
            foreach term [$dbinst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {!$on_clock} {
                dict set start_sized [$dbinst getName] $dbinst
            }
        }
    }
    flow_note "eco: [dict size $start_sized] gates of the layout on paths short of $eco_start_cell_slack ns may be sized"
}
set locked [eco_lock]
foreach inst [dict values $start_sized] {
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_new_cells [$inst getName]] && ![dict exists $start_sized [$inst getName]] &&
            ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set before_repair [eco_snapshot]
# Buffer the new nets that break the transition or fanout limits: the new flop's read-back crosses the die,
# and operand registers that already drove eight loads take the new cones' as well
if {$eco_repair_design} {
    repair_design -slew_margin $eco_slew_margin
    set buffered {}
    foreach name [dict get [eco_changes $before_repair] added] {
        dict set eco_new_cells $name [$block findInst $name]
        lappend buffered $name
    }
    flow_note [format "eco: %d buffers for transitions and fanout, setup WNS %.3f ns (slow)" [llength $buffered] \
        [worst_slack -max -scene slow]]
}
# Size along the worst path, on the extracted parasitics alone
# Where the block asks for it, new cells too take a larger drive only where their row's free span holds it, so
# that the legalizer moves none of them and the routed wires stay those that the sizing was timed on
set in_place [dict keys $start_sized]
if {[info exists eco_size_new_in_place] && $eco_size_new_in_place} {
    set in_place [concat [dict keys $eco_new_cells] $in_place]
}
eco_size_on_paths [concat [dict keys $eco_new_cells] [dict keys $start_sized]] $in_place \
    $eco_setup_margin $eco_size_max_drive
set repair_slack [worst_slack -max -scene slow]
flow_note [format "eco: after sizing along the worst path setup WNS %.3f ns (slow)" $repair_slack]
global_route -start_incremental -allow_congestion
if {$repair_slack < $eco_setup_margin} {
    tool_step eco_rebuffer
    flow_note [format "eco: after buffering setup WNS %.3f ns (slow)" [worst_slack -max -scene slow]]
}
foreach inst $held {
    $inst setDoNotTouch 0
}
set repair [eco_changes $before_repair]
foreach name [dict get $repair added] {
    dict set eco_new_cells $name [$block findInst $name]
}
set budget [eco_changes $before]
set total [expr {[llength [dict get $budget added]] + [llength [dict get $budget moved]]}]
if {$total > $eco_cell_limit} {
    error "eco: the repair takes the stage to $total cells added or moved, over $eco_cell_limit"
}

# Legalize the repaired cells with every unchanged cell still locked, the layout's gates that kept their size too
set resized_now [dict get [eco_changes $before_repair] resized]
foreach inst [dict values $start_sized] {
    if {[lsearch -exact $resized_now [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
# The group cells that the sizing made larger take the free span of their box nearest their place, every other
# cell held, where the block asks for it: the legalizer moved them into the full rows around the register
if {[info exists eco_pack_resized] && $eco_pack_resized} {
    set grown {}
    dict for {box names} $packed {
        foreach name $names {
            if {$name in $resized_now} {
                dict lappend grown $box $name
            }
        }
    }
    # One that finds no room is left to the legalizer: taking its former size again instead timed worse
    if {[dict size $grown] > 0} {
        flow_note "eco: [llength [eco_pack $grown 1]] resized cells of the groups found no room in their box"
    }
}
detailed_placement
foreach inst [dict values $start_sized] {
    $inst setPlacementStatus PLACED
}
eco_unlock $locked
global_connect
set repair [eco_changes $before_repair]
set repaired [lsort -unique [concat {*}[dict values $repair]]]
foreach name $repaired {
    if {![dict exists $eco_new_cells $name] && ![dict exists $start_sized $name]} {
        error "eco: the repair changed $name, which the ECO did not make"
    }
}
foreach name [dict get $repair moved] {
    if {[dict exists $start_sized $name] && [lsearch -exact [dict get $repair resized] $name] < 0} {
        error "eco: legalization moved $name of the layout, which the repair did not size"
    }
}
flow_note "eco: repair [llength [dict get $repair added]] cells added, [llength [dict get $repair removed]] removed,\
    [llength [dict get $repair resized]] resized, [llength [dict get $repair moved]] moved"

# Route again every net whose pins changed or moved
set repair_nets {}
foreach name $repaired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set repair_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $repair_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set eco_touched $name 1
}

# Count the nets whose wires the repair removed itself
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set repair_nets [$net getName] 1
        dict set eco_touched [$net getName] 1
    }
}
flow_note "eco: [dict size $repair_nets] nets of the repaired cells routed again"
global_route -end_incremental -allow_congestion
tool_step route_limited

# Repair antennas on the rerouted wires, and route again where diodes went in
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    if {![repair_antennas $eco_antenna_cell -ratio_margin $eco_antenna_margin]} {
        break
    }
    set locked [eco_lock]
    detailed_placement
    eco_unlock $locked
    global_connect
    tool_step route_limited
}

# Fill and connect supplies
filler_placement $eco_fill_cells
global_connect
check_antennas

# Save the database, its DEF and its netlist
save_stage $eco_stage
write_verilog $build_dir/$eco_stage.v

# Record the changes for the run record
set after [eco_snapshot]
set changes [eco_changes $before]
set rerouted {}
foreach name [lsort [dict keys $eco_touched]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend rerouted $name
    }
}
set markers 0
if {[file exists $report_dir/${eco_stage}_drc.rpt]} {
    set report [open $report_dir/${eco_stage}_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
}
set total [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]
set out [open $report_dir/${eco_stage}_changes.txt w]
puts $out "# Generated by flow/lib/eco.tcl: changes of the ECO stage against $eco_start"
puts $out "patch $eco_patch"
puts $out "registers changed [llength $eco_registers]"
puts $out "gate inputs moved [llength $eco_rewires]"
foreach kind {added removed resized moved} {
    puts $out "cells $kind [llength [dict get $changes $kind]]"
}
foreach kind {added resized moved} {
    puts $out "cells $kind by the repair [llength [dict get $repair $kind]]"
}
puts $out "cells added or moved $total (at most $eco_cell_limit)"
puts $out "nets rerouted [llength $rerouted]"
puts $out "router markers $markers"
puts $out "run time [expr {[clock seconds] - $eco_time_start}] s"
foreach entry $eco_registers {
    puts $out "register [lindex $entry 0]"
}
foreach kind {added removed resized moved} {
    foreach name [lsort [dict get $changes $kind]] {
        set cells [expr {$kind eq "removed" ? $before : $after}]
        puts $out "cell $kind $name [lindex [dict get $cells $name] 0]"
    }
}
foreach name $rerouted {
    puts $out "net rerouted $name"
}
close $out
flow_note "eco: $total cells added or moved (at most $eco_cell_limit), [llength $rerouted] nets rerouted, $markers router markers"

# Time the saved layout on one extraction, its capacitance scaled to each corner as sign-off does
dict for {corner spef} [extract_corner_spefs $build_dir/$eco_stage {slow fast}] {
    read_spef -corner $corner $spef
}
report_timing_summary $eco_stage
