# Windhoek-PCD floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Name the top-level unit of an instance
proc unit_of {name} {
    if {[regexp {^\\?([A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

# Sum cell area by strip, counting each flop at its scan twin's size
set twin_area {}
foreach {plain scan} $scan_twins {
    set scan_master [[ord::get_db] findMaster $scan]
    dict set twin_area $plain [master_area $scan_master]
}
set strip_area [dict create west 0.0 middle 0.0 east 0.0 channel 0.0]
set unit_area {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set master_name [$master getName]
    if {[dict exists $twin_area $master_name]} {
        set area [dict get $twin_area $master_name]
    } else {
        set area [master_area $master]
    }
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    set strip middle
    foreach {name units} [list west $west_units east $east_units channel $channel_units] {
        if {$unit in $units} {
            set strip $name
        }
    }
    dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}
set cell_area [tcl::mathop::+ {*}[dict values $strip_area]]
flow_note [format "cell area with scan flops %.0f um2 in %d cells" $cell_area [llength [$block getInsts]]]
dict for {unit area} $unit_area {
    flow_note [format "  unit %-16s %10.0f um2" $unit $area]
}

# Count the nets by which each unit of a fenced strip reaches another strip
# The east strip's nets to the middle strip cross the weak column on Metal5, the west strip's the strong one.
set unit_strip {}
foreach {name units} [list west $west_units east $east_units channel $channel_units] {
    foreach unit $units {
        dict set unit_strip $unit $name
    }
}
set crossings {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set net_units {}
    set net_strips {}
    foreach term [$net getITerms] {
        set unit [unit_of [[$term getInst] getName]]
        set strip middle
        if {[dict exists $unit_strip $unit]} {
            set strip [dict get $unit_strip $unit]
        }
        dict set net_units $unit $strip
        dict set net_strips $strip 1
    }
    if {[dict size $net_strips] < 2} {
        continue
    }
    dict for {unit strip} $net_units {
        if {$strip in {west east}} {
            dict incr crossings "$strip $unit"
        }
    }
}
dict for {key count} $crossings {
    lassign $key strip unit
    flow_note [format "  %s strip unit %-16s %5d nets to other strips" $strip $unit $count]
}

# Find the SRAMs by master and hierarchy
proc bank_index {inst prefix} {
    set rest [string range [$inst getName] [string length $prefix] end]
    if {![regexp {(\d+)} $rest -> index]} {
        error "no bank index in [$inst getName]"
    }
    return [scan $index %d]
}
set sram_area 0.0
set cube_banks [dict create u_cube_strong {} u_cube_weak {}]
set moment_banks {}
foreach inst $srams {
    set master [$inst getMaster]
    set sram_area [expr {$sram_area + [master_area $master]}]
    set unit [unit_of [$inst getName]]
    if {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [dict exists $cube_banks $unit]} {
        dict set cube_banks $unit [bank_index $inst $unit] $inst
    } elseif {[$master getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && $unit eq "u_moment"} {
        dict set moment_banks [bank_index $inst $unit] $inst
    } else {
        error "SRAM [$inst getName] of [$master getName] belongs to no planned place"
    }
}
dict for {cube banks} $cube_banks {
    if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
        error "$cube has banks [dict keys $banks], not 0 to 7"
    }
}
if {[lsort -integer [dict keys $moment_banks]] ne {0 1}} {
    error "u_moment has banks [dict keys $moment_banks], not 0 and 1"
}

# Draw the outline frozen at RTL freeze
set big_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set small_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set big_width [expr {[$big_master getWidth] / double($dbu)}]
set big_height [expr {[$big_master getHeight] / double($dbu)}]
set small_width [expr {[$small_master getWidth] / double($dbu)}]
set small_height [expr {[$small_master getHeight] / double($dbu)}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set margin_x [snap $die_margin $site_width]
set margin_y [snap $die_margin $row_height]
set core_width [expr {$site_width * floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6)}]
set core_height [expr {$row_height * floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6)}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set free_area [expr {$core_width * $core_height - $sram_area - $keepout_area}]
flow_note [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.1f%% of the core less SRAMs and keep-out" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100.0 * $cell_area / $free_area}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# The strip sizing below counts every channel at the strong column's height
set channel $strong_channel

# Size the strips from their units
# Rows between the pairs and at the column ends count half to each neighbouring strip. The channel halves next
# to the middle strip count to it at channel_share, the part of them that its transform storage takes.
set column_width [expr {$big_width + 2.0 * $sram_halo}]
set moment_row [expr {$small_width + 4.0 * $sram_halo + 10.0}]
set moment_area [expr {2.0 * ($small_width + 2.0 * $sram_halo) * ($small_height + 2.0 * $sram_halo)}]
set channel_area [expr {$big_width * ($channel - 2.0 * $sram_halo)}]
set column_rest [expr {$column_width * ($core_height - 8.0 * ($big_height + 2.0 * $sram_halo)) - 4.0 * $channel_area}]
set extra_west [expr {$column_rest / 2.0}]
set extra_middle [expr {$column_rest + $channel_share * 4.0 * $channel_area - $moment_area}]
set extra_east [expr {$column_rest / 2.0 - $keepout_area}]

# Give the west strip its least width at the strip density limit
set need_west [expr {[dict get $strip_area west] / $strip_density_limit}]
set least_west [expr {max(($need_west - $extra_west) / $core_height, $west_least_width)}]
set west_width [expr {$site_width * ceil($least_west / $site_width)}]

# Share the rest between the middle and east strips at equal density
# The frozen die leaves both above the strip density limit, and the east strip must clear the keep-out.
set shared [expr {$core_width - 2.0 * $column_width - $west_width}]
set logic_middle [dict get $strip_area middle]
set logic_east [dict get $strip_area east]
set room [expr {$shared * $core_height + $extra_middle + $extra_east}]
set east_room [expr {$room * $logic_east / ($logic_middle + $logic_east)}]
set east_width [expr {$site_width * ceil(($east_room - $extra_east) / $core_height / $site_width)}]
set east_width [expr {max($east_width, $site_width * ceil(($keepout_width + $keepout_corridor) / $site_width))}]
set middle_width [expr {$shared - $east_width}]

# The middle strip must hold the moment SRAMs
if {$middle_width < $moment_row} {
    set west_width [expr {$west_width - $site_width * ceil(($moment_row - $middle_width) / $site_width)}]
    set middle_width [expr {$core_width - 2.0 * $column_width - $west_width - $east_width}]
}
if {$west_width < 20.0} {
    error [format "west strip %.1f um is too narrow" $west_width]
}
if {$east_width < $keepout_width + $keepout_corridor} {
    error [format "east strip %.1f um is narrower than the keep-out" $east_width]
}
foreach {strip width extra} [list west $west_width $extra_west middle $middle_width $extra_middle \
                                 east $east_width $extra_east] {
    set room [expr {$width * $core_height + $extra}]
    flow_note [format "%-6s strip %7.1f um wide, logic %.0f um2, density %.1f%% with its share of the columns" \
        $strip $width [dict get $strip_area $strip] [expr {100.0 * [dict get $strip_area $strip] / $room}]]
}
set strong_x [expr {$core_x0 + $west_width + $sram_halo}]
set weak_x [expr {$strong_x + $column_width + $middle_width}]

# The lower SRAM of a pair is mirrored so that its pins face up into the shared channel.
proc row_floor {y} {
    expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)}
}

# Stack a column's four pairs down from the core's top edge, backs two rows apart, and return its lowest SRAM's y
proc stack_column {cube x channel} {
    set banks [dict get $::cube_banks $cube]
    set top [expr {$::core_y1 - $::row_height}]
    for {set k 3} {$k >= 0} {incr k -1} {
        set upper_y [row_floor [expr {$top - $::big_height}]]
        set lower_y [row_floor [expr {$upper_y - $channel - $::big_height}]]
        place_macro -macro_name [[dict get $banks $k] getName] -location [list $x $lower_y] -orientation MX -exact
        place_macro -macro_name [[dict get $banks [expr {$k + 4}]] getName] -location [list $x $upper_y] -orientation R0 -exact
        lappend ::channels [list $cube $k $x [expr {$lower_y + $::big_height}] [expr {$x + $::big_width}] $upper_y]
        set top [expr {$lower_y - $::back_gap_rows * $::row_height}]
    }
    if {$lower_y - $::sram_halo < $::core_y0} {
        error [format "%s: lowest SRAM at %.2f um leaves the core" $cube $lower_y]
    }
    return $lower_y
}

# The strong column gives its channels all the height that its pairs leave
# Spread over the core height, its pairs stood 31 um apart at their backs, in rows that placement held to 30%,
# while global routing overflowed its channels east to west.
set channels {}
set lower_y [stack_column u_cube_strong [snap $strong_x $site_width] $strong_channel]
flow_note [format "strong column: %.1f um under its lowest pair" [expr {$lower_y - $sram_halo - $core_y0}]]

# The weak column keeps a band under its lowest pair, which joins the middle strip
# Its lowest channel then opens above the keep-out, not into the corridor beside it.
set lower_y [stack_column u_cube_weak [snap $weak_x $site_width] $weak_channel]
flow_note [format "weak column: band of %.1f um under its lowest pair" [expr {$lower_y - $sram_halo - $core_y0}]]
foreach item $channels {
    lassign $item cube k x0 y0 x1 y1
    flow_note [format "%s pair %d channel %.2f um high" $cube $k [expr {$y1 - $y0}]]
}

# Put the moment SRAMs at the south end of the middle strip, pins up, near the weak column and the egress
# Side by side they stay below the first channel's mouth; where the strip is too narrow for that, they are
# stacked a channel apart in its centre, clear of the mouths on both columns. The south edge west of them
# stays free for the scan ports.
set mouth_gap 40.0
set pair_width [expr {2.0 * $small_width + 4.0 * $sram_halo + 10.0}]
if {$middle_width >= $pair_width + $mouth_gap + 200.0} {
    set x [snap [expr {$weak_x - 2.0 * $sram_halo - $mouth_gap - $pair_width}] $site_width]
    set y [expr {$core_y0 + $row_height * ceil($sram_halo / $row_height)}]
    foreach index {0 1} {
        place_macro -macro_name [[dict get $moment_banks $index] getName] -location [list $x $y] -orientation MX -exact
        set x [snap [expr {$x + $small_width + 2.0 * $sram_halo + 10.0}] $site_width]
    }
} else {
    set middle_centre [expr {$strong_x - $sram_halo + $column_width + $middle_width / 2.0}]
    set moment_x [snap [expr {$middle_centre - $small_width / 2.0}] $site_width]
    set moment_y $core_y0
    foreach index {0 1} {
        set y [expr {$core_y0 + $row_height * ceil(($moment_y + $sram_halo - $core_y0) / $row_height)}]
        place_macro -macro_name [[dict get $moment_banks $index] getName] -location [list $moment_x $y] -orientation MX -exact
        set moment_y [expr {$y + $small_height + $channel_min}]
    }
}
foreach inst $srams {
    $inst setPlacementStatus FIRM
}

# Rows stop short of the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep the south-east corner free for the fuse bank
set keepout [list [expr {$die_width - $keepout_width}] 0.0 $die_width $keepout_height]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [expr {[$box yMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    if {$row_y0 >= $keep_y1 || $row_x1 <= $keep_x0} {
        continue
    }
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    # Drop a piece too short to be worth its rails
    set sites [expr {int(floor(($keep_x0 - $row_x0) / $site_width))}]
    if {$sites * $site_width >= 40.0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites \
            [expr {round($site_width * $dbu)}]
    }
}
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    create_obstruction -region $keepout -layer $layer
}

# Keep the outer halves of the channels for the bank registers
# The halves next to the middle strip stay open to its transform storage.
foreach item $channels {
    lassign $item cube k x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2.0}]
    if {$cube eq "u_cube_strong"} {
        set region [list $x0 [expr {$y0 + $sram_halo}] [expr {$x0 + $half}] [expr {$y1 - $sram_halo}]]
    } else {
        set region [list [expr {$x0 + $half}] [expr {$y0 + $sram_halo}] $x1 [expr {$y1 - $sram_halo}]]
    }
    create_blockage -region $region -soft
}

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Record the plan for the pin script and the floorplan check
set plan_file [open $build_dir/floorplan_plan.tcl w]
puts $plan_file "# generated by the floorplan stage"
foreach name {die_width die_height core_x0 core_y0 core_x1 core_y1 west_width middle_width east_width
              strong_x weak_x column_width keep_x0 keep_y0 keep_x1 keep_y1 start_utilization} {
    puts $plan_file [list set plan_$name [set $name]]
}
close $plan_file
