# Windhoek-PCD placement

source $block_dir/sram.tcl

set pin_registers [place_pin_registers]

# Keep repair off the SRAMs' read data, which must go straight into the capture flops
set read_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
                incr read_nets
            }
        }
    }
}
flow_note "place: $read_nets SRAM read data nets kept from repair"
lappend pin_registers {*}[place_half_registers]

# Fence the west and east strips to their units, each with its half of the neighbouring column's end rows
# The middle strip, the channels and the other halves stay open to the rest.
proc fence {name units boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp {^\\?([A-Za-z0-9_]+)[./]} [$inst getName] -> unit] && $unit in $units} {
            $group addInst $inst
            incr members
        }
    }
    flow_note "place: fence $name holds $members cells of $units"
}
if {$strip_fences} {
    source $build_dir/floorplan_plan.tcl
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    proc dbu {value} {
        expr {round($value * $::dbu)}
    }
    set strong_x1 [expr {$plan_strong_x - $sram_halo + $plan_column_width}]
    set weak_x0 [expr {$plan_weak_x - $sram_halo}]
    set west_boxes [list [list [dbu $plan_core_x0] [dbu $plan_core_y0] [dbu [expr {$plan_strong_x - $sram_halo}]] [dbu $plan_core_y1]]]
    foreach gap [column_gaps RM_IHPSG13_1P_512x64_c2_bm_bist [dbu $plan_core_x0] [dbu $strong_x1]] {
        lassign $gap x0 y0 x1 y1
        lappend west_boxes [list $x0 $y0 [expr {($x0 + $x1) / 2}] $y1]
    }
    # The east strip starts above the keep-out; the corridor beside the keep-out and the rows under the
    # weak column belong to the middle strip
    set east_x0 [expr {$weak_x0 + $plan_column_width}]
    set east_boxes [list [list [dbu $east_x0] [dbu $plan_keep_y1] [dbu $plan_core_x1] [dbu $plan_core_y1]]]
    fence west_strip $west_units $west_boxes
    fence east_strip $east_units $east_boxes
}

# Put each cell outside the fences that drives only cells of one fenced strip into that strip, at the centre of
# its loads
# These are mostly repair buffers, which belong to no unit, so the fences kept them out of the strips that they
# serve and they sat in the channels next to the strips (run route_l1_r18: 721 in the weak channels for east
# strip units, 273 in the strong channels for the ingress). A net through a cell in a channel must use the
# channel's mouths, while a net between strips can cross the column on Metal5. Only cells whose loads are in a
# strip already and at most fence_join_reach away move, so a buffered net keeps its chain and its driver's wire
# grows little; repair runs again on the nets that grew. Buffers into scan inputs and port buffers stay, since
# the chain check follows at most sixteen buffers from a scan port.
proc join_fences {} {
    set block [ord::get_db_block]
    set reach [expr {$::fence_join_reach * [$block getDbUnitsPerMicron]}]
    set moves {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set group ""
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set group NULL
                break
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                set load_group [$load_inst getGroup]
                if {$load_group eq "NULL" || [$load_group getRegion] eq "NULL" || ($group ne "" && $load_group ne $group)
                    || [[$load getMTerm] getName] eq "SCD" || [string match port_buffer_* [$load_inst getName]]} {
                    set group NULL
                    break
                }
                set group $load_group
                lassign [$load_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        if {$group eq "" || $group eq "NULL" || $loads == 0} {
            continue
        }
        set x [expr {$sum_x / $loads}]
        set y [expr {$sum_y / $loads}]
        lassign [$inst getLocation] inst_x inst_y
        if {abs($x - $inst_x) + abs($y - $inst_y) <= $reach} {
            lappend moves [list $inst $group $x $y]
        }
    }
    foreach move $moves {
        lassign $move inst group x y
        $group addInst $inst
        $inst setLocation $x $y
    }
    flow_note "place: [llength $moves] cells moved into the fenced strips that they drive"
}

# Buffer every port but the clocks beside its pin
# Port timing then does not follow the placement, and no long wire hangs on a pin as an antenna. A buffer
# inside a fenced strip joins that strip's group, so that legalizing does not push it out.
proc buffer_port_pins {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer_cell]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set buffers {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {$name in $::port_buffer_skip || [$port getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$port getNet]
        if {$net eq "NULL"} {
            error "place: port $name has no net to buffer"
        }
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        set buffer [odb::dbInst_create $block $master "port_buffer_[llength $buffers]"]
        set inner [odb::dbNet_create $block "port_buffer_[llength $buffers]_net"]
        foreach term [$net getITerms] {
            $term disconnect
            $term connect $inner
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} {
                continue
            }
            foreach area [$region getBoundaries] {
                if {$x >= [$area xMin] && $x + $width <= [$area xMax] && $y >= [$area yMin] && $y + $height <= [$area yMax]} {
                    $group addInst $buffer
                    break
                }
            }
        }
        lappend buffers $buffer
    }
    # Keep the buffers from repair, once every port has its own
    # The setup repairs of the tree and route stages took out the buffers of apb_sel, apb_enable and in_first on
    # the first layout with spare cells and wired each port straight to a gate, which sign-off's port buffer
    # check fails. Two output ports on one net hand the first port's buffer on to the second's, so the buffers
    # are held only after the loop (run route_l1_r48 stopped on that).
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
    }
    flow_note "place: [llength $buffers] port buffers put beside their pins"
    return $buffers
}

# Keep room for revision B beside the flops that it changes
# Hard blockages just above and below each group of flops hold empty rows for the ECO's cells, within 20 um of
# them; the ECO stage removes the blockages.
proc keep_eco_room {pattern area} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
            set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
            set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
            set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
            incr flops
        }
    }
    if {$flops == 0} {
        error "place: no flop matches $pattern for the revision B room"
    }
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set rows [expr {min(int(ceil($area / (2.0 * max($x1 - $x0, 20.0) * $row_height))), 5)}]
    set height [expr {$rows * $row_height}]
    set width [expr {max($x1 - $x0, $area / (2.0 * $height))}]
    set left [expr {($x0 + $x1 - $width) / 2.0}]
    set right [expr {$left + $width}]
    create_blockage -region [list $left $y1 $right [expr {$y1 + $height}]]
    create_blockage -region [list $left [expr {$y0 - $height}] $right $y0]
    flow_note [format "place: revision B room of 2 x %.0f um2 beside %d flops of %s at (%.1f %.1f) - (%.1f %.1f) um" \
        [expr {$width * $height}] $flops $pattern $x0 $y0 $x1 $y1]
}

# Move each spare cell group that a revision B room covers to the nearest rows clear of every hard blockage
# The groups are fixed at the floorplan, before placement shows where the room goes. A group keeps its x and moves
# by whole rows, taking the orientation of its new row.
proc covered {area boxes} {
    lassign $area x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}
proc clear_spares_from_rooms {} {
    set block [ord::get_db_block]
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    set spare_boxes {}
    dict for {group cells} $groups {
        set x0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] xMin }]]
        set x1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
        set box [[lindex $cells 0] getBBox]
        dict set spare_boxes $group [list $x0 [$box yMin] $x1 [$box yMax]]
    }
    dict for {group cells} $groups {
        lassign [dict get $spare_boxes $group] x0 y0 x1 y1
        if {![covered [list $x0 $y0 $x1 $y1] $blockages]} {
            continue
        }
        set others [dict values [dict remove $spare_boxes $group]]
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                lappend rows [list [expr {abs([$box yMin] - $y0)}] [$box yMin] [$box yMax] [$row getOrient]]
            }
        }
        foreach row [lsort -integer -index 0 $rows] {
            lassign $row distance row_y0 row_y1 orient
            set area [list $x0 $row_y0 $x1 $row_y1]
            if {[covered $area $blockages] || [covered $area $others]} {
                continue
            }
            foreach inst $cells {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setOrient $orient
                $inst setLocation $x $row_y0
                $inst setPlacementStatus FIRM
            }
            dict set spare_boxes $group $area
            flow_note [format "place: spare group %d moved %.2f um out of a revision B room" $group \
                [expr {($row_y0 - $y0) / double([$block getDbUnitsPerMicron])}]]
            break
        }
    }
}

# Give each group of nearby constant inputs a tie cell of its own
# Synthesis ties the unused reset pins of about 20,000 flops to one tie net, and buffering that net builds a
# forest of buffers, inverters and long wires that no timing check sees, whose slew sign-off still judges.
# Once the cells are legal, the forest is taken out and each group of up to tie_fanout inputs of one value,
# one fence and one tie_bin square gets a tie cell at its centre. Nets that reach a port or are kept from repair
# stay as they are.
set tie_fanout 8
set tie_bin 25.0
proc spread_ties {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [dict create 1 [lindex $::tie_high 0] 0 [lindex $::tie_low 0]]
    set outputs [dict create 1 [lindex $::tie_high 1] 0 [lindex $::tie_low 1]]

    # Walk from every tie cell through buffers and inverters
    set queue {}
    set forest {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq [dict get $masters 1] || $name eq [dict get $masters 0]} {
            set value [expr {$name eq [dict get $masters 1]}]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
                    lappend queue [list [$term getNet] $value]
                    lappend forest $inst
                }
            }
        }
    }
    set nets {}
    set loads {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net value
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set out_net NULL
            if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set out_net [$out getNet]
                    }
                }
            }
            if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0 && ![$out_net isDoNotTouch]} {
                lappend forest $inst
                set next [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]
                lappend queue [list $out_net $next]
            } else {
                lappend loads [list $term $value]
            }
        }
    }

    # Sort the inputs into bins by value, fence and place
    set bins [dict create]
    foreach load $loads {
        lassign $load term value
        set inst [$term getInst]
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set group [$inst getGroup]
        set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
        set key [list $value $group_name [expr {int($x / ($::tie_bin * $dbu))}] [expr {int($y / ($::tie_bin * $dbu))}]]
        dict lappend bins $key [list $term $x $y]
    }

    # Take the forest out
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst [lsort -unique $forest] {
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        odb::dbNet_destroy $net
    }

    # Give each bin its ties
    set count 0
    dict for {key members} $bins {
        lassign $key value group_name
        set members [lsort -real -index 1 $members]
        for {set start 0} {$start < [llength $members]} {incr start $::tie_fanout} {
            set part [lrange $members $start [expr {$start + $::tie_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $part {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            set master [[ord::get_db] findMaster [dict get $masters $value]]
            set tie [odb::dbInst_create $block $master tie_spread_$count]
            set net [odb::dbNet_create $block tie_spread_net_$count]
            $net setSigType SIGNAL
            [$tie findITerm [dict get $outputs $value]] connect $net
            foreach member $part {
                [lindex $member 0] connect $net
            }
            $tie setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $tie setPlacementStatus PLACED
            if {$group_name ne ""} {
                [$block findGroup $group_name] addInst $tie
            }
            incr count
        }
    }
    flow_note "place: [llength [lsort -unique $forest]] tie, buffer and inverter cells of [llength $nets] constant nets replaced by $count ties for [llength $loads] inputs"
}

# First placement, only to give the scan flops their places
# FLOW_PLACE_SEED draws another placement of the same floorplan, to show that a result is not one draw.
set place_seed_args {}
if {[info exists ::env(FLOW_PLACE_SEED)] && $::env(FLOW_PLACE_SEED) ne ""} {
    set place_seed_args [list -random_seed $::env(FLOW_PLACE_SEED)]
    flow_note "place: seed $::env(FLOW_PLACE_SEED)"
}
global_placement -density $place_density {*}$place_seed_args
scan_stitch
scan_enable_tree
lappend pin_registers {*}[buffer_port_pins]

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
scan_restitch
foreach {pattern area} $eco_rooms {
    keep_eco_room $pattern $area
}
clear_spares_from_rooms
foreach flop $pin_registers {
    $flop setPlacementStatus PLACED
}

# Repair slew, load and fanout, legalize, then repair setup on the legal places
# Legalizing inside the fences can move cells far, so setup is repaired after it, not before.
estimate_parasitics -placement
repair_design
join_fences
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# Keep the buffers in the setup repair
# With buffer removal, the repair of run route_l1_r31 reached +0.347 ns but was taken back whole when timed in
# full, and left -0.350 ns in u_lag_weak.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement

# Give the constant inputs local ties, and legalize the ties beside them
spread_ties
detailed_placement
check_placement -verbose
