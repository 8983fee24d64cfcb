# Windhoek-PCD clock tree

set block [ord::get_db_block]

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

# Leaves of eight at most, as the library's fanout limit binds clock nets too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}
flow_note "cts: [llength $clock_gates] clock gates held in place"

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
