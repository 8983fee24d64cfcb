# Windhoek-PCD placement

source $block_dir/sram.tcl

set pin_registers [place_pin_registers]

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
    set east_x0 [expr {$weak_x0 + $plan_column_width}]
    set east_boxes [list [list [dbu $east_x0] [dbu $plan_keep_y1] [dbu $plan_core_x1] [dbu $plan_core_y1]] \
                         [list [dbu $east_x0] [dbu $plan_core_y0] [dbu $plan_keep_x0] [dbu $plan_keep_y1]]]
    foreach gap [column_gaps RM_IHPSG13_1P_512x64_c2_bm_bist [dbu $weak_x0] [dbu $plan_core_x1]] {
        lassign $gap x0 y0 x1 y1
        lappend east_boxes [list [expr {($x0 + $x1) / 2}] $y0 $x1 $y1]
    }
    fence west_strip $west_units $west_boxes
    fence east_strip $east_units $east_boxes
}

# First placement, only to give the scan flops their places
global_placement -density $place_density
scan_stitch
scan_enable_tree

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach flop $pin_registers {
    $flop setPlacementStatus PLACED
}

# Repair slew, load and fanout, legalize, then repair setup on the legal places
# Legalizing inside the fences can move cells far, so setup is repaired after it, not before.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
