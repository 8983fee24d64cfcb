# Windhoek-PCD SRAM bank registers

# Flop on the far side of an SRAM pin's net: the capture flop of an output, the launching flop of an input
proc pin_register {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set want [expr {[$term isOutputSignal] ? "D" : "Q"}]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$other getMTerm] getName] eq $want && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# Put each SRAM's bank registers in the channel right in front of their pins
# They stay fixed through global placement, so that the soft blockages keep only other logic out.
proc place_pin_registers {} {
    set block [ord::get_db_block]
    set gap [expr {round(2.0 * $::sram_halo * [$block getDbUnitsPerMicron])}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set flop [pin_register $term]
            if {$flop eq "" || [dict exists $placed [$flop getName]]} {
                continue
            }
            set pin [$term getBBox]
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
            if {[$pin yMin] > $middle} {
                set y [expr {[$box yMax] + $gap}]
            } else {
                set y [expr {[$box yMin] - $gap - $height}]
            }
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            dict set placed [$flop getName] $flop
        }
    }
    flow_note "place: [dict size $placed] bank registers put in front of their SRAM pins"
    return [dict values $placed]
}

# Rows of a column that lie between the backs of two pairs or at its ends, as {x0 y0 x1 y1} in database units
proc column_gaps {master x_min x_max} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set srams {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $master && [$box xMin] >= $x_min && [$box xMax] <= $x_max} {
            lappend srams [list [$box yMin] [$box yMax] [$inst getOrient] [$box xMin] [$box xMax]]
        }
    }
    set srams [lsort -integer -index 0 $srams]
    lassign [lindex $srams 0] y0 y1 orient x0 x1
    set gaps [list [list $x0 [$core yMin] $x1 $y0]]
    for {set i 0} {$i < [llength $srams] - 1} {incr i} {
        lassign [lindex $srams $i] low_y0 low_y1 low_orient
        lassign [lindex $srams [expr {$i + 1}]] high_y0 high_y1 high_orient
        if {$low_orient eq "R0" && $high_orient eq "MX"} {
            lappend gaps [list $x0 $low_y1 $x1 $high_y0]
        }
    }
    lassign [lindex $srams end] y0 y1
    lappend gaps [list $x0 $y1 $x1 [$core yMax]]
    return $gaps
}

# Put each read half register between the two capture flops that feed it, in the middle of their channel
# It takes one of the two captured words of its pair, so only 64 wires leave a channel's mouth.
proc place_half_registers {} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_cube_(strong|weak)\.g_pair} [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set sources [fixed_fanin_flops [[$inst findITerm D] getNet] 3]
        if {[llength $sources] == 0} {
            error "no capture flop found ahead of [$inst getName]"
        }
        set sum_x 0
        set sum_y 0
        foreach flop $sources {
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $sources]}] [expr {$sum_y / [llength $sources]}]
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    flow_note "place: [llength $placed] read half registers put between their capture flops"
    return $placed
}

# Fixed flops that drive a net through at most the given number of gates
proc fixed_fanin_flops {net depth} {
    set found {}
    if {$net eq "NULL" || $depth < 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                lappend found $inst
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend found {*}[fixed_fanin_flops [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}
