# Windhoek-PCD scan chains

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Net on an output pin, made if the pin is open
proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $term connect $net
    }
    return $net
}

# Swap every plain flop for its scan twin, keeping name, place and nets
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $plain]]
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    flow_note "scan: $swapped flops swapped for scan flops"
}

# Follow a clock pin back through buffers and gates to its port
proc clock_port {term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set term ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && $candidate ne ""} {
                set term $candidate
                break
            }
        }
        if {$term eq ""} {
            return ""
        }
    }
    return ""
}

# Spare flops are dont_touch and stay off the chains
proc is_scan_flop {inst} {
    expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Flop that drives the D pin of a flop, through nothing but wire
proc d_source_flop {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [is_scan_flop [$term getInst]]} {
            return [$term getInst]
        }
    }
    return ""
}

# Second stage of a synchronizer whose first stage is inst, if inst is one
# A first stage is the synchronizer wrappers' first register, or takes its data from a flop of the other clock,
# and feeds one flop of its own clock.
proc second_stage {inst clock_of} {
    set name [$inst getName]
    set source [d_source_flop $inst]
    set crossing [expr {$source ne "" && [dict get $clock_of [$source getName]] ne [dict get $clock_of $name]}]
    set named [regexp {first_stage|stages[^0-9]*0[^0-9]*$} $name]
    if {!$crossing && !$named} {
        return ""
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach term [$q_net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $next]} {
        return ""
    }
    if {[dict get $clock_of [$next getName]] ne [dict get $clock_of $name]} {
        return ""
    }
    return $next
}

# Order flops along rows of bands, west to east and back
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Order the scan flops into chains by location: chains 0 to 14 on clk, the last on pclk
proc scan_chains {} {
    set block [ord::get_db_block]
    set band [expr {60 * [$block getDbUnitsPerMicron]}]
    set clock_of {}
    set flops [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set clock [clock_port [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', not clk or pclk"
        }
        dict set clock_of [$inst getName] $clock
        dict lappend flops $clock $inst
    }

    # Keep each synchronizer's first stage straight ahead of its second
    set followers {}
    set followed {}
    dict for {clock members} $flops {
        foreach inst $members {
            set next [second_stage $inst $clock_of]
            if {$next ne ""} {
                dict set followers [$inst getName] $next
                dict set followed [$next getName] 1
            }
        }
    }
    flow_note "scan: [dict size $followers] synchronizer first stages kept ahead of their second stage"

    set chains {}
    foreach {clock first count} [list clk 0 [expr {$::scan_chains - 1}] pclk $::scan_pclk_chain 1] {
        set order {}
        foreach inst [serpentine [dict get $flops $clock] $band] {
            if {[dict exists $followed [$inst getName]]} {
                continue
            }
            lappend order $inst
            set step $inst
            while {[dict exists $followers [$step getName]]} {
                set step [dict get $followers [$step getName]]
                lappend order $step
            }
        }

        # Cut into equal chains, never between the two stages of a synchronizer
        set total [llength $order]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set end [expr {($chain + 1) * $total / $count}]
            while {$end < $total && [dict exists $followed [[lindex $order $end] getName]]} {
                incr end
            }
            dict set chains [expr {$first + $chain}] [lrange $order $start [expr {$end - 1}]]
            set start $end
        }
    }

    dict for {chain members} $chains {
        dict set chains $chain [ungated_ends $members $followers $followed]
    }
    return $chains
}

# Stitch the chains by location, each from its scan_in to its scan_out
proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains [scan_chains]
    foreach chain [lsort -integer [dict keys $chains]] {
        set members [dict get $chains $chain]
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            set term [$inst findITerm SCD]
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
            $term connect $previous
            set previous [pin_net $inst Q]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        if {$old ne "NULL"} {
            $out disconnect
            remove_dead_ties $old
        }
        $out connect $previous
        dict set ::scan_ends $chain [list [lindex $members 0] [lindex $members end]]
        flow_note "scan: chain $chain has [llength $members] flops, starts on [[lindex $members 0] getName], ends on [[lindex $members end] getName]"
    }
}

# Sum of the distances from each scan flop to the cell that drives its scan input, in um
proc scan_link_length {} {
    set block [ord::get_db_block]
    set total 0.0
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [[$term getInst] getLocation] driver_x driver_y
                set total [expr {$total + abs($x - $driver_x) + abs($y - $driver_y)}]
            }
        }
    }
    expr {$total / [$block getDbUnitsPerMicron]}
}

# Stitch the chains again on the places of the timing-driven placement
# The first stitch follows the first placement, after which flops move by up to hundreds of microns, so the
# chains ran in and out of the SRAM channels (162 links of 259 um on average through one weak channel's west
# mouth, run route_l1_r12). Each chain keeps its first and last flop, so the nets from scan_in and to scan_out,
# which placement has buffered, stay as they are.
proc scan_restitch {} {
    set block [ord::get_db_block]
    set before [scan_link_length]

    # Take the chains apart between their ends, and drop the nets made only for them
    set ends {}
    dict for {chain pair} $::scan_ends {
        foreach inst $pair {
            dict set ends [$inst getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $ends [$inst getName]]} {
            [$inst findITerm SCD] disconnect
        }
    }
    dict for {chain pair} $::scan_ends {
        [[lindex $pair 1] findITerm SCD] disconnect
    }
    foreach net [$block getNets] {
        if {[string match *_Q_scan [$net getName]] && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }

    # Wire each chain's new section between its kept ends
    dict for {chain members} [scan_chains] {
        lassign [dict get $::scan_ends $chain] head tail
        set previous [pin_net $head Q]
        foreach inst $members {
            if {![dict exists $ends [$inst getName]]} {
                [$inst findITerm SCD] connect $previous
                set previous [pin_net $inst Q]
            }
        }
        [$tail findITerm SCD] connect $previous
    }
    flow_note [format "scan: chains stitched again on the placed flops, links %.0f mm before, %.0f mm after" \
        [expr {$before / 1000.0}] [expr {[scan_link_length] / 1000.0}]]
}

# Put a flop of the ungated clock tree at both ends of a chain
# The ends are port registers, whose clocks sign-off holds to the mean arrival of all port registers. A table
# register behind its own clock gate ended chain 14 at 0.68 ns behind that mean (run route_l1_r1).
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc movable_end {inst followers followed} {
    set name [$inst getName]
    expr {[ungated $inst] && ![dict exists $followers $name] && ![dict exists $followed $name]}
}

proc ungated_ends {members followers followed} {
    set last [expr {[llength $members] - 1}]
    if {![ungated [lindex $members 0]]} {
        for {set index 1} {$index <= $last} {incr index} {
            set inst [lindex $members $index]
            if {[movable_end $inst $followers $followed]} {
                set members [linsert [lreplace $members $index $index] 0 $inst]
                break
            }
        }
    }
    if {![ungated [lindex $members end]]} {
        for {set index [expr {$last - 1}]} {$index > 0} {incr index -1} {
            set inst [lindex $members $index]
            if {[movable_end $inst $followers $followed]} {
                set members [linsert [lreplace $members $index $index] end $inst]
                break
            }
        }
    }
    if {![ungated [lindex $members 0]] || ![ungated [lindex $members end]]} {
        error "scan: no flop of the ungated tree for an end of the chain that starts on [[lindex $members 0] getName]"
    }
    return $members
}

# Drop tie cells left without loads once the scan outputs are taken from them
proc remove_dead_ties {net} {
    set loads 0
    set ties {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        } elseif {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            lappend ties [$term getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Buffer scan_en as a tree of fanout 8, grouping neighbours by location
# Each level takes the loads in serpentine order, eight at a time, and drives them from a buffer at their centre.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set root [port_net scan_en]
    set loads {}
    foreach term [$root getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    set level 0
    set band 60.0
    while {[llength $loads] > 8} {
        set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]]
        set keyed {}
        foreach term $loads {
            lassign [$term getAvgXY] found x y
            set row [expr {int($y / ($band * $dbu))}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $term $x $y]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set next {}
        for {set start 0} {$start < [llength $ordered]} {incr start 8} {
            set group [lrange $ordered $start [expr {$start + 7}]]
            set name "scan_en_tree_${level}_[expr {$start / 8}]"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item row key term x y
                $term disconnect
                $term connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            lappend next [$buffer findITerm A]
        }
        flow_note "scan: scan_en tree level $level has [llength $next] buffers"
        set loads $next
        set band [expr {$band * 3.0}]
        incr level
    }
}
