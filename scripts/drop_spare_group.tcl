# Layout copy without one spare group
# openroad -exit scripts/drop_spare_group.tcl, with CHECK_DEF (the layout's DEF), DROP_DEF (the copy to write) and
# FLOW_BLOCK (the block's flow folder).

set block_dir $::env(FLOW_BLOCK)
set ::env(FLOW_BUILD) [file dirname $::env(DROP_DEF)]
source flow/lib/common.tcl
read_physical_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the group in a channel of a cube SRAM column that lies nearest the core's centre
# Such a group's neighbours stand in one line along its channel, so dropping it must open a gap.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_channel {x y} {
    set below 0
    set above 0
    foreach sram $::srams {
        lassign $sram x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
            if {$y1 <= $y} {
                set below 1
            }
            if {$y0 >= $y} {
                set above 1
            }
        }
    }
    expr {$below && $above}
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set chosen ""
set nearest 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> group]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {[in_channel $x $y] && $distance < $nearest} {
        set nearest $distance
        set chosen $group
    }
}
if {$chosen eq ""} {
    error "drop_spare_group: no spare group in a channel"
}

# Remove its cells and tie nets
set cells 0
foreach inst [$block getInsts] {
    if {[string match "spare_${chosen}_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach net [$block getNets] {
    if {[string match "spare_${chosen}_*" [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
puts "drop_spare_group: removed spare_$chosen, $cells cells"
write_def $::env(DROP_DEF)
