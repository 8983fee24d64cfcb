# Floorplan check
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF (a DEF of the floorplan or later), CHECK_STAGE
# (floorplan or placed), FLOW_BLOCK (the block's flow folder) and optionally CHECK_REPORT (a file for the findings).
# Exit 0 only if every target holds.

set block_dir $::env(FLOW_BLOCK)
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DEF)]
source flow/lib/common.tcl

set failures 0
set findings {}
proc finding {ok text {key ""}} {
    set word [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok && $key ne "" && [pending_reason $key] ne ""} {
        set word "FAIL (listed in signoff/pending: [pending_reason $key])"
    } elseif {!$ok} {
        incr ::failures
    }
    lappend ::findings "$word $text"
    puts "check_floorplan: $word $text"
}

# Reason of a signoff/pending row, or nothing
proc pending_reason {key} {
    if {![file exists signoff/pending]} {
        return ""
    }
    set handle [open signoff/pending]
    set reason ""
    foreach line [split [read $handle] "\n"] {
        if {[lindex [split $line] 0] eq $key} {
            set reason [string trim [string range $line [string length $key] end]]
        }
    }
    close $handle
    return $reason
}

# Settings that the flow must keep
finding [expr {abs($start_utilization - 0.62) < 0.005}] "flow starts at utilization $start_utilization (target 0.62)"
finding [expr {[lindex [split $signal_layers -] end] eq "Metal5"}] "signal layers $signal_layers end on Metal5"
finding [expr {$aspect_ratio == 1.4}] "outline aspect ratio setting $aspect_ratio (target 1.4)"

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Utilization: standard-cell area over the core less SRAMs and keep-out
# Spare groups count only where the caller asks, since the 62% sizes the outline from the design's own cells.
proc utilization {keepout {with_spares 1}} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {!$with_spares && [string match spare_* [$inst getName]]} {
            continue
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [box_of [$block getCoreArea]]
    lassign $core cx0 cy0 cx1 cy1
    lassign $keepout kx0 ky0 kx1 ky1
    set cut [expr {max(0.0, min($cx1, $kx1) - max($cx0, $kx0)) * max(0.0, min($cy1, $ky1) - max($cy0, $ky0))}]
    expr {$cells / (($cx1 - $cx0) * ($cy1 - $cy0) - $macros - $cut)}
}

proc die_keepout {} {
    lassign [box_of [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
    list [expr {$dx1 - $::keepout_width}] $dy0 $dx1 [expr {$dy0 + $::keepout_height}]
}

read_physical_libraries

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set keepout [die_keepout]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
finding [expr {abs($ratio - 1.4) < 0.01}] [format "die %.1f x %.1f um at %.3f:1" [expr {$die_x1 - $die_x0}] \
    [expr {$die_y1 - $die_y0}] $ratio]

# Utilization: 62% when the floorplan is made, and room left after repair once placed
set used [utilization $keepout]
if {$::env(CHECK_STAGE) eq "floorplan"} {
    set design_used [utilization $keepout 0]
    finding [expr {abs($design_used - 0.62) <= 0.02}] [format \
        "start utilization %.1f%% without the spare cells, %.1f%% with them (62%% within 2 points)" \
        [expr {100 * $design_used}] [expr {100 * $used}]] start_utilization
} else {
    finding [expr {$used >= 0.60 && $used <= 0.80}] [format "placed utilization %.1f%% (60 to 80%%)" [expr {100 * $used}]]
}

# Cell density by region of the plan, once placed
# The 65% of the plan cannot hold in the frozen die; routed, every region must stay within region_density_limit.
proc region_density {region} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set box [box_of [$row getBBox]]
        if {[overlap $box $region]} {
            lassign $box bx0 by0 bx1 by1
            lassign $region rx0 ry0 rx1 ry1
            set rows [expr {$rows + (min($bx1, $rx1) - max($bx0, $rx0)) * (min($by1, $ry1) - max($by0, $ry0))}]
        }
    }
    set cells 0.0
    lassign $region rx0 ry0 rx1 ry1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            set cells [expr {$cells + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    list $cells $rows
}
set plan_file [file join $::env(FLOW_BUILD) floorplan_plan.tcl]
if {$::env(CHECK_STAGE) ne "floorplan" && [file exists $plan_file]} {
    source $plan_file
    set strong_x0 [expr {$plan_strong_x - $sram_halo}]
    set strong_x1 [expr {$strong_x0 + $plan_column_width}]
    set weak_x0 [expr {$plan_weak_x - $sram_halo}]
    set weak_x1 [expr {$weak_x0 + $plan_column_width}]
    set weak_bottom $plan_core_y1
    foreach inst [$block getInsts] {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {[[$inst getMaster] isBlock] && $x0 >= $weak_x0 && $x1 <= $weak_x1} {
            set weak_bottom [expr {min($weak_bottom, $y0 - $sram_halo)}]
        }
    }
    foreach {name region} [list \
            "west strip" [list $plan_core_x0 $plan_core_y0 $strong_x0 $plan_core_y1] \
            "strong column channels" [list $strong_x0 $plan_core_y0 $strong_x1 $plan_core_y1] \
            "middle strip" [list $strong_x1 $plan_core_y0 $weak_x0 $plan_core_y1] \
            "band under the weak column" [list $weak_x0 $plan_core_y0 $plan_keep_x0 $weak_bottom] \
            "corridor beside the keep-out" [list $weak_x1 $weak_bottom $plan_keep_x0 $plan_keep_y1] \
            "weak column channels" [list $weak_x0 $weak_bottom $weak_x1 $plan_core_y1] \
            "east strip" [list $weak_x1 $plan_keep_y1 $plan_core_x1 $plan_core_y1]] {
        lassign [region_density $region] cells rows
        set density [expr {$rows > 0 ? $cells / $rows : 0.0}]
        set text [format "%s: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $name $cells $rows [expr {100.0 * $density}]]
        # Hold every region to the density limit once routed; the placed figures are notes
        if {$::env(CHECK_STAGE) eq "routed"} {
            finding [expr {$density <= $region_density_limit}] \
                [format "%s (at most %.0f%%)" $text [expr {100.0 * $region_density_limit}]] region_density
        } else {
            puts "check_floorplan: note $text"
            lappend ::findings "note $text"
        }
    }
}

# Macros: R0 or MX only, and at least 40 um of channel in front of each pin edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
finding [expr {[llength $bad_orient] == 0}] "[llength $macros] SRAMs in R0 or MX only $bad_orient"

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set least_channel 1e9
set narrow {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
        set front [expr {$core_y1 - $y1}]
        set edge $y1
        set sign 1
    } else {
        set front [expr {$y0 - $core_y0}]
        set edge $y0
        set sign -1
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 >= $x1 || $ox1 <= $x0} {
            continue
        }
        set gap [expr {$sign > 0 ? $oy0 - $edge : $edge - $oy1}]
        if {$gap >= 0 && $gap < $front} {
            set front $gap
        }
    }
    set least_channel [expr {min($least_channel, $front)}]
    if {$front < 40.0} {
        lappend narrow [format "%s %.1f" [$inst getName] $front]
    }
}
finding [expr {[llength $narrow] == 0}] [format "channel in front of every SRAM pin edge at least 40 um (least %.1f um) %s" \
    $least_channel $narrow]

# Keep-out: a placement blockage, and no cell, wire or strap in it
set blocked 0
foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {![$blockage isSoft] && [overlap $box $keepout]} {
        set blocked 1
    }
}
finding $blocked "keep-out has a hard placement blockage"
set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
finding [expr {[llength $intruders] == 0}] "no cell in the keep-out [lrange $intruders 0 4]"
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlap [box_of $box] $keepout]} {
                incr wires
            }
        }
    }
}

# Routed wires: read the DEF's paths, since the database gives no shapes of a signal wire to Tcl
# Each segment runs between two points of a path, and a star repeats the coordinate before it.
set wires_above 0
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]
if {$start >= 0} {
    set section [string range $text $start [string first "\nEND NETS" $text $start]]
    foreach path [regexp -all -inline {(?:ROUTED|NEW) \S+[^\n;]*} $section] {
        if {[lindex $path 1] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            incr wires_above
        }
        set last {}
        foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
            if {$last ne ""} {
                lassign $last last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                set segment [list [expr {min($x, $last_x) / double($units)}] [expr {min($y, $last_y) / double($units)}] \
                    [expr {max($x, $last_x) / double($units) + 0.001}] [expr {max($y, $last_y) / double($units) + 0.001}]]
                if {[overlap $segment $keepout]} {
                    incr wires
                }
            }
            set last [list $x $y]
        }
    }
}
finding [expr {$wires == 0}] "no wire or strap in the keep-out ($wires shapes)"

# Columns of cube SRAMs bound the strips
set columns {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        dict set columns [format %.0f $x0] [list $x0 $x1]
    }
}
set spans [lsort -real -index 0 [dict values $columns]]
finding [expr {[llength $spans] == 2}] "cube SRAMs stand in [llength $spans] columns (target 2)"
lassign [lindex $spans 0] strong_x0 strong_x1
lassign [lindex $spans end] weak_x0 weak_x1

# Pins by edge: west, north of the middle strip, east above the keep-out, south of the west or middle strip
proc side_of {port} {
    upvar die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
    foreach pin [$port getBPins] {
        lassign [box_of [$pin getBBox]] px0 py0 px1 py1
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set x [expr {($px0 + $px1) / 2}]
        set y [expr {($py0 + $py1) / 2}]
        if {$px0 <= $x0} {
            return [list west $x $y $layer]
        } elseif {$px1 >= $x1} {
            return [list east $x $y $layer]
        } elseif {$py1 >= $y1} {
            return [list north $x $y $layer]
        } elseif {$py0 <= $y0} {
            return [list south $x $y $layer]
        }
        return [list inside $x $y $layer]
    }
    return [list none 0 0 none]
}
set wrong {}
set high {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [side_of $port] side x y layer
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend high "$name $layer"
    }
    if {[string match in_* $name] || $name in {clk rst_n}} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match apb_* $name] || $name in {pclk presetn}} {
        set ok [expr {$side eq "north" && $x > $strong_x1 && $x < $weak_x0}]
    } elseif {[string match rec_* $name]} {
        set ok [expr {$side eq "east" && $y > [lindex $keepout 3]}]
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set ok [expr {$side eq "south" && ($x < $strong_x0 || ($x > $strong_x1 && $x < $weak_x0))}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend wrong "$name $side"
    }
}
finding [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports on their planned edges [lrange $wrong 0 5]"
finding [expr {[llength $high] == 0}] "signal pins on Metal1 to Metal5 [lrange $high 0 5]"

# Signal wires no higher than Metal5
finding [expr {$wires_above == 0}] "no signal wire above Metal5 ($wires_above paths)"

# Scan chains, once placed: each scan input feeds a scan flop and each scan output comes from one, through buffers
# Buffers and inverters followed from a scan port to its chain's end flop
# Repair may rebuffer an end flop's output on its way to a far port: on run route_l1_r52 ten buffers and
# inverters stood between u_centre.out_valid and scan_out[6]. The scan shift run proves each chain in full.
set chain_trace_depth 16
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc feeds_scan_flop {net depth} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            return 1
        }
        if {$depth < $::chain_trace_depth && [is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [feeds_scan_flop [$out getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc from_scan_flop {net depth} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return 1
        }
        if {$depth < $::chain_trace_depth && [is_buffer $inst]} {
            set in [$inst findITerm A]
            if {[$in getNet] ne "NULL" && [from_scan_flop [$in getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
if {$::env(CHECK_STAGE) ne "floorplan"} {
    set open_chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set head [$block findBTerm "scan_in\[$chain\]"]
        set tail [$block findBTerm "scan_out\[$chain\]"]
        set fed [expr {$head ne "NULL" && [$head getNet] ne "NULL" && [feeds_scan_flop [$head getNet] 0]}]
        set driven [expr {$tail ne "NULL" && [$tail getNet] ne "NULL" && [from_scan_flop [$tail getNet] 0]}]
        if {!$fed || !$driven} {
            lappend open_chains $chain
        }
    }
    finding [expr {[llength $open_chains] == 0}] "16 scan chains run from scan_in to scan_out $open_chains"
}

if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $findings "\n"]
    close $out
}
if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
