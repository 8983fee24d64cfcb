# Spare cell check
# openroad -exit scripts/check_spares.tcl, with CHECK_DEF (a DEF of the floorplan or later), FLOW_BLOCK (the
# block's flow folder) and optionally CHECK_REPORT (a file for the findings). Exit 0 only if every target holds.

set block_dir $::env(FLOW_BLOCK)
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DEF)]
source flow/lib/common.tcl

set failures 0
set findings {}
proc finding {ok text} {
    set word [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        incr ::failures
    }
    lappend ::findings "$word $text"
    puts "check_spares: $word $text"
}
proc note {text} {
    lappend ::findings "note $text"
    puts "check_spares: note $text"
}

read_physical_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

# Sort the spare cells into their groups
set groups {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
        incr cells
    }
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}

# A group is complete when it has every cell of the mix, fixed, within one span of a row, with each input on the
# group's own tie cell that the mix names and no other output connected
proc group_faults {members} {
    set faults {}
    set ties {}
    foreach {kind value} $::spare_ties {
        if {[dict exists $members $kind]} {
            set net [[[dict get $members $kind] findITerm [expr {$value ? "L_HI" : "L_LO"}]] getNet]
            dict set ties $kind $net
        }
    }
    foreach {kind master_name} $::spare_mix {
        if {![dict exists $members $kind]} {
            lappend faults "no $kind"
            continue
        }
        set inst [dict get $members $kind]
        if {[[$inst getMaster] getName] ne $master_name} {
            lappend faults "$kind is [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$kind is [$inst getPlacementStatus]"
        }
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal]} {
                set tie [dict get $::spare_inputs $kind]
                if {$net eq "NULL" || ![dict exists $ties $tie] || $net ne [dict get $ties $tie]} {
                    lappend faults "$kind $pin not on $tie"
                }
            } elseif {$net ne "NULL" && ![dict exists $::spare_ties $kind]} {
                lappend faults "$kind $pin connected"
            }
        }
    }
    if {[llength $faults] == 0} {
        set boxes [lmap inst [dict values $members] { $inst getBBox }]
        set width [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
        set height [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
        if {$height > [[[dict get $members flop] getMaster] getHeight] || $width > 2 * $::spare_width * $::dbu} {
            lappend faults [format "spread over %.1f x %.1f um" [um $width] [um $height]]
        }
    }
    return $faults
}
set spare_width 0.0
foreach {kind master_name} $spare_mix {
    set spare_width [expr {$spare_width + [um [[[ord::get_db] findMaster $master_name] getWidth]]}]
}
set complete {}
set broken {}
set spare_cells 0
set spare_area 0.0
dict for {group members} $groups {
    foreach inst [dict values $members] {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
        incr spare_cells
    }
    set faults [group_faults $members]
    if {[llength $faults]} {
        lappend broken "spare_$group: [join $faults {, }]"
        continue
    }
    set boxes [lmap inst [dict values $members] { $inst getBBox }]
    set x [um [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}]]
    set y [um [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2}]]
    lappend complete [list $group $x $y]
}
note [format "%d spare cells in %d groups, %.2f%% of the %d cells, %.0f um2" $spare_cells [dict size $groups] \
    [expr {$cells ? 100.0 * $spare_cells / $cells : 0.0}] $cells $spare_area]
finding [expr {[llength $broken] == 0 && [llength $complete] > 0}] \
    "[llength $complete] of [dict size $groups] spare groups complete [lrange $broken 0 3]"

# Stacks of SRAMs, whose wires cross only east to west on Metal5
# A wire between a point and a group that both lie within a stack's x span, with an SRAM of the stack between
# them, goes round the nearer end of the stack.
set stacks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set joined ""
    foreach key [dict keys $stacks] {
        lassign [dict get $stacks $key] sx0 sx1 spans
        if {$x0 < $sx1 && $sx0 < $x1} {
            set joined $key
        }
    }
    if {$joined eq ""} {
        set joined [dict size $stacks]
        dict set stacks $joined [list $x0 $x1 {}]
    }
    lassign [dict get $stacks $joined] sx0 sx1 spans
    lappend spans [list [um [$box yMin]] [um [$box yMax]]]
    dict set stacks $joined [list [expr {min($sx0, $x0)}] [expr {max($sx1, $x1)}] $spans]
}
proc wire_length {px py gx gy} {
    set low [expr {min($py, $gy)}]
    set high [expr {max($py, $gy)}]
    set across [expr {abs($px - $gx)}]
    foreach {key stack} $::stacks {
        lassign $stack x0 x1 spans
        if {$px < $x0 || $px > $x1 || $gx < $x0 || $gx > $x1} {
            continue
        }
        foreach span $spans {
            lassign $span y0 y1
            if {$y0 >= $low && $y1 <= $high} {
                set across [expr {min($px + $gx - 2.0 * $x0, 2.0 * $x1 - $px - $gx)}]
                break
            }
        }
    }
    expr {$across + $high - $low}
}

# Sample every row along its centre line and find each point's nearest complete group
# Groups are tried in order of their vertical distance, which no detour shortens.
set sample_step 10.0
set points 0
set beyond 0
set farthest -1.0
set farthest_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set order [lsort -real -index 0 [lmap item $complete {
        lassign $item group gx gy
        list [expr {abs($gy - $py)}] $gx $gy
    }]]
    for {set px [expr {$x0 + $sample_step / 2.0}]} {$px < $x1} {set px [expr {$px + $sample_step}]} {
        set best 1e9
        foreach item $order {
            lassign $item rise gx gy
            if {$rise >= $best} {
                break
            }
            set best [expr {min($best, [wire_length $px $py $gx $gy])}]
        }
        incr points
        if {$best > $spare_reach} {
            incr beyond
        }
        if {$best > $farthest} {
            set farthest $best
            set farthest_at [list $px $py]
        }
    }
}
finding [expr {$beyond == 0 && $points > 0}] [format \
    "%d of %d points of the rows lie farther than %.0f um from a complete group (farthest %.1f um at (%.1f %.1f) um)" \
    $beyond $points $spare_reach $farthest {*}$farthest_at]

if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $findings "\n"]
    close $out
}
if {$failures} {
    puts "check_spares: FAIL ($failures)"
    exit 1
}
puts "check_spares: PASS"
exit 0
