# Windhoek-PCD spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Width of a group, its cells abutted in one row
set spare_width 0.0
foreach {kind master_name} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict set spare_masters $kind $master
    set spare_width [expr {$spare_width + [um [$master getWidth]]}]
}

# Find the stacks of SRAMs that overlap in x, and the hard blockages
# The stacks of cube SRAMs are the columns that bound the strips.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set stacks {}
set column_keys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    set key ""
    foreach other [dict keys $stacks] {
        set first [lindex [dict get $stacks $other] 0]
        if {[lindex $box 0] < [lindex $first 2] && [lindex $first 0] < [lindex $box 2]} {
            set key $other
        }
    }
    if {$key eq ""} {
        set key [dict size $stacks]
    }
    dict lappend stacks $key $box
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        dict set column_keys $key 1
    }
}
set columns [dict filter $stacks script {key spans} { dict exists $column_keys $key }]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [box_um [$blockage getBBox]]
    }
}

# Cut the strips between the columns and the core edges, each less the hard blockages
# A blockage leaves the strip's rows above and below it whole, and the parts beside it within its height.
proc cut_out {region blockage} {
    if {![boxes_overlap $region $blockage]} {
        return [list $region]
    }
    lassign $region x0 y0 x1 y1
    lassign $blockage bx0 by0 bx1 by1
    set pieces {}
    foreach piece [list [list $x0 $y0 $x1 $by0] [list $x0 $by1 $x1 $y1] \
                       [list $x0 [expr {max($y0, $by0)}] $bx0 [expr {min($y1, $by1)}]] \
                       [list $bx1 [expr {max($y0, $by0)}] $x1 [expr {min($y1, $by1)}]]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 - $px0 >= $::spare_width && $py1 - $py0 >= $::row_height} {
            lappend pieces $piece
        }
    }
    return $pieces
}
set edges [list $core_x0]
foreach span [lsort -real -index 0 [lmap spans [dict values $columns] { lindex $spans 0 }]] {
    lappend edges [lindex $span 0] [lindex $span 2]
}
lappend edges $core_x1
set strips {}
foreach {x0 x1} $edges {
    set pieces [list [list $x0 $core_y0 $x1 $core_y1]]
    foreach blockage $hard_blockages {
        set pieces [concat {*}[lmap piece $pieces { cut_out $piece $blockage }]]
    }
    lappend strips {*}$pieces
}

# Cut each stack into the slots between its SRAMs, and each column at its ends too, where they hold rows
proc holds_rows {region} {
    lassign $region rx0 ry0 rx1 ry1
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        if {$y0 >= $ry0 - 0.01 && $y1 <= $ry1 + 0.01 && $x0 < $rx1 && $x1 > $rx0} {
            return 1
        }
    }
    return 0
}
set slots {}
dict for {key spans} $stacks {
    set spans [lsort -real -index 1 $spans]
    set x0 [tcl::mathfunc::min {*}[lmap box $spans { lindex $box 0 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $spans { lindex $box 2 }]]
    set bounds $spans
    if {[dict exists $columns $key]} {
        set bounds [concat [list [list $x0 $core_y0 $x1 [expr {$core_y0 - $sram_halo}]]] $spans \
            [list [list $x0 [expr {$core_y1 + $sram_halo}] $x1 $core_y1]]]
    }
    for {set i 1} {$i < [llength $bounds]} {incr i} {
        set bottom [expr {[lindex $bounds $i-1 3] + $sram_halo}]
        set top [expr {[lindex $bounds $i 1] - $sram_halo}]
        set slot [list $x0 $bottom $x1 $top]
        if {$top - $bottom >= $row_height && [holds_rows $slot]} {
            lappend slots $slot
        }
    }
}

# Targets on the pitch: a grid over each strip, and one line of groups along each slot
# A strip's target on an SRAM takes the nearest free rows beside it. In a slot the groups alternate between a
# quarter and three quarters of its height, so that they keep clear of the bank registers, which placement puts
# right in front of the SRAM pins, and of the read half registers between them in the middle of the channel.
proc grid_count {length} {
    expr {max(1, round($length / $::spare_pitch))}
}
set targets {}
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    set columns_x [grid_count [expr {$x1 - $x0}]]
    set rows_y [grid_count [expr {$y1 - $y0}]]
    for {set i 0} {$i < $columns_x} {incr i} {
        for {set j 0} {$j < $rows_y} {incr j} {
            lappend targets [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns_x}] \
                [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows_y}] $strip]
        }
    }
}
# A slot takes a group for every pitch of its length or part of one: on run route_l1_r49, four groups along the
# band under the weak column left its rows beside the keep-out 206.4 um from the nearest group.
foreach slot $slots {
    lassign $slot x0 y0 x1 y1
    set count [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {$i % 2 ? 0.75 : 0.25}]
        lappend targets [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {$y0 + $share * ($y1 - $y0)}] $slot]
    }
}

# Nearest free span of rows for a group, within its region
# Rows already stop at the SRAM halos and the keep-out; hard blockages and other groups are kept clear of. Rows
# are tried in order of their distance from the target, up and across.
set taken $hard_blockages

# Keep the rows above and below every SRAM clear for its bank registers
# A strip's target on a moment SRAM first took the row in front of its pins, and the legalizer pushed two of its
# capture flops across the SRAM, where their read data nets broke the capacitance limit.
dict for {key spans} $stacks {
    foreach box $spans {
        lassign $box x0 y0 x1 y1
        set clearance [expr {$spare_clear_rows * $row_height}]
        lappend taken [list [expr {$x0 - $sram_halo}] [expr {$y0 - $clearance}] [expr {$x1 + $sram_halo}] \
            [expr {$y1 + $clearance}]]
    }
}
proc free_spot {x y region} {
    lassign $region rx0 ry0 rx1 ry1
    set candidates {}
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        if {$y0 < $ry0 - 0.01 || $y1 > $ry1 + 0.01 || $x1 <= $rx0 || $x0 >= $rx1} {
            continue
        }
        set low [expr {max($x0, $rx0)}]
        set high [expr {min($x1, $rx1) - $::spare_width}]
        set left [expr {$x - $::spare_width / 2.0}]
        set aside [expr {max(0.0, $low - $left, $left - $high)}]
        lappend candidates [list [expr {abs(($y0 + $y1) / 2.0 - $y) + $aside}] $row]
    }
    set site [um [[[lindex [$::block getRows] 0] getSite] getWidth]]
    foreach item [lsort -real -index 0 $candidates] {
        set row [lindex $item 1]
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        set low [expr {max($x0, $rx0)}]
        set high [expr {min($x1, $rx1) - $::spare_width}]
        if {$high < $low} {
            continue
        }
        set start [expr {min(max($x - $::spare_width / 2.0, $low), $high)}]
        set start [expr {$x0 + $site * round(($start - $x0) / $site)}]
        for {set step 0} {$step * $site <= $::spare_pitch / 2.0} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                set box [list $left $y0 [expr {$left + $::spare_width}] $y1]
                if {$left < $low - 0.001 || $left > $high + 0.001} {
                    continue
                }
                set clear 1
                foreach other $::taken {
                    if {[boxes_overlap $box $other]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $left $y0 [$row getOrient]]
                }
            }
        }
    }
    return ""
}

# Tie net of a group
proc tie_net {group tie} {
    set name "spare_${group}_${tie}_net"
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Place each group and tie its inputs
# Every cell is fixed (FIRM, FIXED in the DEF) and dont_touch, and so are its tie nets, so that placement, the
# tree builder and every repair leave the group alone. The database takes no new connection to a dont_touch
# cell, so the flag comes last. Outputs stay open.
set group 0
foreach target $targets {
    lassign $target x y region
    set spot [free_spot $x $y $region]
    if {$spot eq ""} {
        flow_note [format "spares: no free span for a group near (%.1f %.1f) um" $x $y]
        continue
    }
    lassign $spot left row_y orient
    set cursor $left
    foreach {kind master_name} $spare_mix {
        set master [dict get $spare_masters $kind]
        set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
        $inst setOrient $orient
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus FIRM
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term isOutputSignal] && [dict exists $spare_ties $kind]} {
                $term connect [tie_net $group $kind]
            } elseif {[$term isInputSignal]} {
                $term connect [tie_net $group [dict get $spare_inputs $kind]]
            }
        }
        set cursor [expr {$cursor + [um [$master getWidth]]}]
    }
    foreach {kind master_name} $spare_mix {
        [$block findInst "spare_${group}_$kind"] setDoNotTouch 1
    }
    foreach {kind value} $spare_ties {
        [tie_net $group $kind] setDoNotTouch 1
    }
    lappend taken [list $left $row_y [expr {$left + $spare_width}] [expr {$row_y + $row_height}]]
    incr group
}

# Report the groups
set spare_area [expr {$group * $spare_width * $row_height}]
flow_note [format "spares: %d groups of %d cells, %.2f um wide, %.0f um2 in all, on a pitch of %.0f um over %d strips and %d slots" \
    $group [expr {[llength $spare_mix] / 2}] $spare_width $spare_area $spare_pitch [llength $strips] [llength $slots]]
