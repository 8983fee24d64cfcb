# Revision B site check
# openroad -exit scripts/check_eco_site.tcl, with CHECK_DEF (a placed or routed DEF), CHECK_STAGE (placed or routed),
# FLOW_BLOCK (the block's flow folder) and optionally CHECK_REPORT (a file for the findings).
# Exit 0 only if the site holds.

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
    puts "check_eco_site: $word $text"
}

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

read_physical_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Free room, a clock leaf with spare fanout and a scan chain at the notch path's output word register
# The ECO adds the carry-select rounding there: 313 gates, 24 repair buffers and one flop, 2,616 um2 of cone cells
# in the ECO eco_revb_r33b, so the check asks 2,700 um2 of fill or empty rows nearby.
proc free_area {area} {
    set block [ord::get_db_block]
    set free 0.0
    foreach row [$block getRows] {
        set box [box_of [$row getBBox]]
        if {[overlap $box $area]} {
            set free [expr {$free + [overlap_area $box $area]}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set box [box_of [$inst getBBox]]
        if {[overlap $box $area]} {
            set free [expr {$free - [overlap_area $box $area]}]
        }
    }
    expr {max(0.0, $free)}
}
proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# Find the register and its leaves
set word_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_notch.g_stream*u_word.word*} [$inst getName]]} {
        lappend word_flops $inst
    }
}
if {[llength $word_flops] == 0} {
    finding 0 "revision B site: the notch's output word register is in the layout"
} else {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    set chained 0
    set leaves {}
    foreach inst $word_flops {
        lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && $scan_in ne "" && [$scan_in getNet] ne "NULL"} {
            incr chained
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            set sinks 0
            set driver ""
            foreach term [$clock getITerms] {
                if {[$term isInputSignal]} {
                    incr sinks
                } elseif {[$term isOutputSignal]} {
                    set driver [[$term getInst] getName]
                }
            }
            dict set leaves $driver $sinks
        }
    }
    set site [list [expr {$x0 - 20.0}] [expr {$y0 - 20.0}] [expr {$x1 + 20.0}] [expr {$y1 + 20.0}]]
    set room [free_area $site]
    finding [expr {$room >= 2700.0}] [format "revision B site: %.0f um2 free within 20 um of the output word register at (%.0f %.0f) - (%.0f %.0f) um (at least 2700)" $room $x0 $y0 $x1 $y1]
    finding [expr {$chained == [llength $word_flops]}] "revision B site: $chained of [llength $word_flops] output word register flops on scan chains"
    if {$::env(CHECK_STAGE) eq "routed"} {
        set least [tcl::mathfunc::min {*}[dict values $leaves]]
        finding [expr {$least < $clock_max_fanout}] "revision B site: [dict size $leaves] clock leaves drive the output word register, the least loaded with $least sinks (fewer than $clock_max_fanout)"
    }
}

if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $findings "\n"]
    close $out
}
if {$failures} {
    puts "check_eco_site: FAIL ($failures)"
    exit 1
}
puts "check_eco_site: PASS"
exit 0
