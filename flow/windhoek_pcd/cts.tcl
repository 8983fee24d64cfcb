# Windhoek-PCD clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build_dir/floorplan_plan.tcl

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# Take the SRAM clock pins off clk, so that the tree balances the registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set term [$inst findITerm A_CLK]
        dict set sram_clocks [$inst getName] [list $term [$term getNet]]
        $term disconnect
    }
}
flow_note "cts: [dict size $sram_clocks] SRAM clock pins held off the tree"

# Hold the clock gates where placement put them, beside their enable logic
# The tree builder moved a gate toward its registers, up to 1 mm from the o21ai_1 that drives its enable, and no
# repair after the tree buffered that net (3.0 ns of slew, -1.88 ns at u_whiten_strong.u_coef, run route_l1_r16).
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend clock_gates $inst
    }
}

# Find the strips from the floorplan plan, in um
set strong_x0 [expr {$plan_strong_x - $sram_halo}]
set strong_x1 [expr {$strong_x0 + $plan_column_width}]
set weak_x0 [expr {$plan_weak_x - $sram_halo}]
set weak_x1 [expr {$weak_x0 + $plan_column_width}]
set west_box [list $plan_core_x0 $plan_core_y0 $strong_x0 $plan_core_y1]
set middle_box [list $strong_x1 $plan_core_y0 $weak_x0 $plan_core_y1]
set east_box [list $weak_x1 $plan_keep_y1 $plan_core_x1 $plan_core_y1]

# Find the channels between facing SRAMs, and the bands of rows at the column ends
# The lower SRAM of a pair is mirrored, so a channel lies between an MX SRAM and the R0 SRAM above it.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [um [$box yMin]] [um [$box yMax]] [$inst getOrient] [um [$box xMax]]]
    }
}
set regions {}
dict for {x0 srams} $columns {
    set x0 [um $x0]
    set side [expr {$x0 < $strong_x1 ? "strong" : "weak"}]
    set srams [lsort -real -index 0 $srams]
    set index 0
    for {set i 0} {$i < [llength $srams] - 1} {incr i} {
        lassign [lindex $srams $i] low_y0 low_y1 low_orient x1
        lassign [lindex $srams [expr {$i + 1}]] high_y0
        if {$low_orient eq "MX" && [lindex $srams [expr {$i + 1}] 2] eq "R0"} {
            dict set regions ${side}_channel_$index [list [expr {$side eq "strong" ? "west" : "east"}] \
                [list $x0 $low_y1 $x1 $high_y0]]
            incr index
        }
    }
    set bottom [expr {[lindex $srams 0 0] - $sram_halo}]
    set top [expr {[lindex $srams end 1] + $sram_halo}]
    if {$bottom - $plan_core_y0 >= $channel_min / 2.0} {
        dict set regions ${side}_south_band [list middle [list $x0 $plan_core_y0 $x1 $bottom]]
    }
    if {$plan_core_y1 - $top >= $channel_min / 2.0} {
        dict set regions ${side}_north_band [list middle [list $x0 $top $x1 $plan_core_y1]]
    }
}
dict set regions west_strip [list west $west_box]
dict set regions east_strip [list east $east_box]
dict set regions middle_strip [list middle $middle_box]

# Sort the sinks of clk into the regions; a sink outside them joins the nearest
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}
}
proc nearest_region {x y} {
    set nearest ""
    set nearest_distance 1e12
    dict for {name region} $::regions {
        set distance [box_distance [lindex $region 1] $x $y]
        if {$distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    return $nearest
}
set clock_net [$block findNet clk]
set region_sinks {}
set gate_sinks {}
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    lassign [$term getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    if {[$term getInst] in $clock_gates} {
        dict set gate_sinks [[$term getInst] getName] [list $term $x $y]
    } else {
        dict lappend region_sinks [nearest_region $x $y] [list $term $x $y]
    }
}

# Split each strip into tiles of at most clock_tap_sinks sinks and no longer than a channel
# Each tap's tree then spans no farther than a channel's; the long west strip as one tap gave a tree 10 levels
# deep and 1.25 ns long, against 0.7 ns in a channel.
proc split_even {items index parts} {
    set items [lsort -real -index $index $items]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $items] / $parts}]
        set last [expr {($part + 1) * [llength $items] / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}
set span $plan_column_width
foreach strip {west_strip middle_strip east_strip} {
    set sinks [dict get $region_sinks $strip]
    lassign [dict get $regions $strip] group box
    lassign $box x0 y0 x1 y1
    set least_columns [expr {int(ceil(($x1 - $x0) / $span))}]
    set least_rows [expr {int(ceil(($y1 - $y0) / $span))}]
    set tiles [expr {max(int(ceil([llength $sinks] / double($clock_tap_sinks))), $least_columns * $least_rows)}]
    set columns [expr {max($least_columns, round(sqrt($tiles * ($x1 - $x0) / ($y1 - $y0))))}]
    set rows [expr {max($least_rows, int(ceil($tiles / double($columns))))}]
    flow_note [format "cts: %s's %d sinks in %d x %d tiles" $strip [llength $sinks] $columns $rows]
    dict unset region_sinks $strip
    set column 0
    foreach column_sinks [split_even $sinks 1 $columns] {
        set row 0
        foreach tile_sinks [split_even $column_sinks 2 $rows] {
            dict set regions ${strip}_${column}_$row [list $group $box]
            dict set region_sinks ${strip}_${column}_$row $tile_sinks
            incr row
        }
        incr column
    }
}

# Find the nearest point of a row within a box, in um
proc row_point {box x y} {
    lassign $box bx0 by0 bx1 by1
    set best ""
    set best_distance 1e12
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set rx0 [expr {max([um [$row_box xMin]], $bx0)}]
        set rx1 [expr {min([um [$row_box xMax]], $bx1) - 10.0}]
        set ry [um [$row_box yMin]]
        if {$rx1 <= $rx0 || $ry < $by0 || $ry + 3.78 > $by1} {
            continue
        }
        set px [expr {min(max($x, $rx0), $rx1)}]
        set distance [expr {abs($px - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $ry]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no row near ($x, $y) in $box"
    }
    return $best
}

# Add a top buffer at a point, driving a new net; it joins a fence that holds the point
proc top_buffer {name cell point input} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lassign $point x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach area [$region getBoundaries] {
            if {[dbu $x] >= [$area xMin] && [dbu $x] < [$area xMax] && [dbu $y] >= [$area yMin] && [dbu $y] < [$area yMax]} {
                $group addInst $inst
            }
        }
    }
    lappend ::top_buffers $inst
    return $net
}


# Plan a tap at the centre of each region's sinks, and take each clock gate as a tap of its own
# As a leaf of a region's tree, a gate added its own tree below that region's (up to 1.15 ns of skew).
set taps {}
dict for {name sinks} $region_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set box [lindex [dict get $regions $name] 1]
    set point [row_point $box [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    dict set taps $name [list $point $sinks]
}
set index 0
dict for {name sink} $gate_sinks {
    lassign $sink term x y
    set box [lindex [dict get $regions [nearest_region $x $y]] 1]
    dict set taps gate_$index [list [row_point $box $x $y] [list $sink]]
    flow_note "cts: tap gate_$index for $name"
    incr index
}

# Split the taps into groups of eight at most, halving them across x and y in turn
proc split_taps {names axis} {
    if {[llength $names] <= 8} {
        return [list $names]
    }
    set items {}
    foreach name $names {
        lappend items [list $name {*}[lindex [dict get $::taps $name] 0]]
    }
    lassign [split_even $items [expr {$axis + 1}] 2] low high
    set next [expr {1 - $axis}]
    set low_names {}
    foreach item $low {
        lappend low_names [lindex $item 0]
    }
    set high_names {}
    foreach item $high {
        lappend high_names [lindex $item 0]
    }
    concat [split_taps $low_names $next] [split_taps $high_names $next]
}
set groups [split_taps [dict keys $taps] 0]
if {[llength $groups] > 8} {
    error "cts: [llength $groups] groups of taps, over the fanout limit"
}

# Build the top: a buffer at the clk pin, the distribution point at the middle strip's centre, a buffer for each
# group at the centre of its taps, and a buffer for each tap
# Every tap is then four buffers from the pin. The trunk crosses the strong column on Metal5.
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign $middle_box x0 y0 x1 y1
set centre [row_point $middle_box [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
set top_buffers {}
set root_net [top_buffer clk_top_root $clock_top_cell [row_point $west_box $plan_core_x0 $pin_y] $clock_net]
set centre_net [top_buffer clk_top_centre $clock_top_cell $centre $root_net]
set tap_nets {}
set tap_inputs {}
set tap_outputs {}
set index 0
foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $group {
        lassign [lindex [dict get $taps $name] 0] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set point [row_point [lindex [dict get $regions [nearest_region $x $y]] 1] $x $y]
    set group_net [top_buffer clk_top_group_$index $clock_top_cell $point $centre_net]
    flow_note [format "cts: group %d at (%.0f, %.0f) um drives %s" $index {*}$point $group]
    foreach name $group {
        lassign [dict get $taps $name] point sinks
        # A clock gate is driven by the group buffer itself, since its own tree is as deep as a tap's
        if {[string match gate_* $name]} {
            set term [lindex $sinks 0 0]
            $term disconnect
            $term connect $group_net
            dict set tap_inputs $name $term
            dict set tap_outputs $name [[[$term getInst] findITerm GCLK] getNet]
            continue
        }
        set tap_net [top_buffer clk_tap_$name $clock_top_cell $point $group_net]
        foreach sink $sinks {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $tap_net
        }
        dict set tap_nets $name $tap_net
        dict set tap_inputs $name [[lindex $top_buffers end] findITerm A]
        dict set tap_outputs $name $tap_net
        flow_note [format "cts: tap %s at (%.0f, %.0f) um, %d sinks" $name {*}$point [llength $sinks]]
    }
    incr index
}

# Legalize the top buffers and fix them
detailed_placement
foreach inst $top_buffers {
    $inst setPlacementStatus FIRM
}

# Route the top's nets on Metal4 and Metal5 with a wide rule
create_ndr -name clock_top -width [list $clock_top_ndr_layers $clock_top_ndr_width] \
    -spacing [list $clock_top_ndr_layers $clock_top_ndr_spacing]
set top_nets [list $clock_net]
foreach inst $top_buffers {
    set net [[$inst findITerm X] getNet]
    if {$net ni [dict values $tap_nets]} {
        lappend top_nets $net
    }
}
foreach net $top_nets {
    assign_ndr -ndr clock_top -net [$net getName]
    set_net_routing -layers $clock_top_layers [get_nets [$net getName]]
}
flow_note "cts: [llength $top_buffers] top buffers fixed, [llength $top_nets] top nets on $clock_top_layers"

# Take the fences down while the tree is built
# The tree builder keeps its buffers out of a fence, open or not: the east strip's tree, built from the channels
# and the corridor beside it, came out 11 to 17 levels deep with 177 mm of wire, and the west strip's 10 to 19.
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes {}
    foreach area [$region getBoundaries] {
        lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
    lappend fences [list [$group getName] [$region getRegionType] $boxes [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Build the trees behind the clock gates first, on their own
# Built with the taps' trees, they were padded to 7 to 9 levels (1.1 ns) to meet the others, and the whole clock
# then waited for them.
set gated_nets {}
foreach inst $clock_gates {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tree_args [list -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args

# Build the local trees below the taps, and the pclk tree
# Leaves of cts_cluster_size, one below the library's fanout limit, which binds clock nets too
set tree_nets {}
dict for {name net} $tap_nets {
    lappend tree_nets [$net getName]
}
lappend tree_nets pclk
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_args
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}
flow_note "cts: [llength $clock_gates] clock gates held in place"

# Put the fences back, with the cells that the tree put inside them
foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    flow_note "cts: fence $name takes $joined cells of the tree"
}

# Measure the earliest and latest register clock arrival below a net, through buffers and clock gates
proc arrival_range {net_name} {
    set first 1e9
    set last -1e9
    set nets [get_nets $net_name]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                set inst [get_cells -of_objects $pin]
                if {[get_property $pin is_register_clock] && ![string match *lgcp* [get_property $inst ref_name]]} {
                    set arrival [get_property $pin arrival_max_rise]
                    set first [expr {min($first, $arrival)}]
                    set last [expr {max($last, $arrival)}]
                    continue
                }
                foreach output [get_pins -of_objects $inst -filter "direction==output"] {
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        set nets $next
    }
    list $first $last
}

# Balance the taps: delay each short one by a chain of buffers ahead of its tap buffer
# Each tap is aimed at the middle of its arrivals meeting that of the latest tap. Two rounds, since the first
# chain's cells are only estimated.
set trim_master [[ord::get_db] findMaster $clock_trim_cell]
set trims {}
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set middles {}
    set latest -1e9
    dict for {name net} $tap_outputs {
        lassign [arrival_range [$net getName]] first last
        dict set middles $name [expr {($first + $last) / 2.0}]
        set latest [expr {max($latest, ($first + $last) / 2.0)}]
        flow_note [format "cts: round %d tap %s arrivals %.3f to %.3f ns" $round $name $first $last]
    }
    set added 0
    dict for {name middle} $middles {
        set count [expr {int(floor(($latest - $middle) / $clock_trim_delay + 0.5))}]
        set term [dict get $tap_inputs $name]
        set tap [$term getInst]
        for {set step 0} {$step < $count} {incr step} {
            set input [$term getNet]
            set inst [odb::dbInst_create $block $trim_master clk_trim_${name}_[dict size $trims]]
            set net [odb::dbNet_create $block clk_trim_${name}_[dict size $trims]_net]
            $net setSigType CLOCK
            [$inst findITerm A] connect $input
            [$inst findITerm X] connect $net
            $term disconnect
            $term connect $net
            $inst setLocation {*}[$tap getLocation]
            $inst setPlacementStatus PLACED
            set tap_group [$tap getGroup]
            if {$tap_group ne "NULL"} {
                $tap_group addInst $inst
            }
            dict set trims [$inst getName] $inst
            lappend top_buffers $inst
            incr added
        }
    }
    flow_note "cts: round $round added $added delay buffers"
    if {$added == 0} {
        break
    }
    detailed_placement
    foreach inst [dict values $trims] {
        $inst setPlacementStatus FIRM
    }
}

# Keep the top from the repairs
foreach inst $top_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
# Hang each SRAM clock some levels above the leaf of its capture registers, so that it leads them
# The lead helps the read path and the SRAM input hold. Where that net is full, the next one up takes it.
source $block_dir/sram.tcl
proc driver_input_net {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set input [[$term getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}
dict for {name item} $sram_clocks {
    lassign $item term old_net
    set inst [$block findInst $name]
    set flop ""
    foreach data [$inst getITerms] {
        if {[string match A_DOUT* [[$data getMTerm] getName]]} {
            set flop [pin_register $data]
            if {$flop ne ""} {
                break
            }
        }
    }
    if {$flop eq ""} {
        error "cts: no capture flop on the read data of $name"
    }

    # Nets from the capture flops' leaf up to the root
    set chain [list [[$flop findITerm CLK] getNet]]
    while {[set up [driver_input_net [lindex $chain end]]] ne ""} {
        lappend chain $up
    }

    # Take the lead level, or the nearest net above it with room; failing that, the nearest below it
    set target ""
    set lead [expr {min($sram_clock_lead_levels, [llength $chain] - 1)}]
    for {set level $lead} {$level < [llength $chain]} {incr level} {
        if {[load_count [lindex $chain $level]] < 8} {
            set target [lindex $chain $level]
            break
        }
    }
    if {$target eq ""} {
        for {set level [expr {$lead - 1}]} {$level >= 0} {incr level -1} {
            if {[load_count [lindex $chain $level]] < 8} {
                set target [lindex $chain $level]
                break
            }
        }
    }
    if {$target eq ""} {
        error "cts: every clock net ahead of the capture registers of $name has eight loads"
    }
    $term connect $target
    flow_note "cts: $name clocked from [$target getName], [expr {$level}] levels above its capture registers' leaf"
}
flow_note "cts: SRAM clock pins joined ahead of their capture registers' leaves"

# Move each clock buffer whose loads all lie in one fenced strip into that strip, at the centre of its loads
# The tree's buffers belong to no unit, so the fences kept them out: run route_l1_r18 had 475 leaf buffers of the
# east strip's registers in the weak channels and 108 of the ingress in the strong channels, and each leaf net
# crossed a channel mouth. Inside the strip only their parent nets cross it.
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
        if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_group [[$load getInst] getGroup]
            if {$load_group eq "NULL" || [$load_group getRegion] eq "NULL" || ($group ne "" && $load_group ne $group)} {
                set group NULL
                break
            }
            set group $load_group
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    if {$group ne "" && $group ne "NULL" && $loads > 0} {
        lappend moves [list $inst $group [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
    }
}
foreach move $moves {
    lassign $move inst group x y
    $group addInst $inst
    $inst setLocation $x $y
}
flow_note "cts: [llength $moves] clock buffers moved into the fenced strips that they clock"
