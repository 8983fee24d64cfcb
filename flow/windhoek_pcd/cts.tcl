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

# Leaves of eight at most, as the library's fanout limit binds clock nets too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew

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
    set target $old_net
    foreach data [$inst getITerms] {
        if {[string match A_DOUT* [[$data getMTerm] getName]]} {
            set flop [pin_register $data]
            if {$flop ne ""} {
                set target [[$flop findITerm CLK] getNet]
                for {set level 0} {$level < $sram_clock_lead_levels && $target ne ""} {incr level} {
                    set target [driver_input_net $target]
                }
                while {$target ne "" && [load_count $target] >= 8} {
                    set target [driver_input_net $target]
                }
                if {$target eq ""} {
                    set target $old_net
                }
                break
            }
        }
    }
    $term connect $target
}
flow_note "cts: SRAM clock pins joined ahead of their capture registers' leaves"
