# Clock tree report

# Read the inputs from the environment
# CLOCK_DEF (layout after the tree), CLOCK_OUT (report folder), FLOW_BLOCK (the block's flow folder); optional
# CLOCK_CORNER (slow, typ or fast; default slow), CLOCK_SPEF (parasitics to read in place of the routed wires'
# extraction or, on a layout without routes, of the estimate),
# CLOCK_MAX_FANOUT (8), CLOCK_MAX_SLEW_PS (150, judged at typ), CLOCK_LEAD_MIN_NS (0.0, the least SRAM lead).
# Exit 1 when a limit is broken.
set def_file $::env(CLOCK_DEF)
set out_dir $::env(CLOCK_OUT)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set max_fanout [setting CLOCK_MAX_FANOUT 8]
set max_slew_ps [setting CLOCK_MAX_SLEW_PS 150]
set lead_min [setting CLOCK_LEAD_MIN_NS 0.0]
set spef_file [setting CLOCK_SPEF ""]
set lead_target 0.3

# Load the block settings
set block_dir $::env(FLOW_BLOCK)
source $block_dir/setup.tcl
file mkdir $out_dir
set report_file $out_dir/clock_tree_$corner.rpt
proc note {text} {
    puts "clock report: $text"
    flush stdout
}

# Pick the Liberty of one corner
switch $corner {
    slow {
        set libs $slow_libs
    }
    fast {
        set libs $fast_libs
    }
    typ {
        set libs $typ_libs
    }
    default {
        error "clock report: CLOCK_CORNER must be slow, typ or fast, not $corner"
    }
}
note "corner $corner, layout $def_file"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file

# Propagate clocks, as after the tree
set ::clock_tree_built 1
read_sdc $func_sdc
source $block_dir/wire_rc.tcl
# Report nominal arrivals, without the SDC's 5% derates
unset_timing_derate

# Take parasitics from a file, from the routed wires, or from placement
# A routed layout is extracted as sign-off does (the kit's rules, the technology LEF's cut resistances), with the
# capacitance scaled to the corner by sign-off's factors. The slew limit is judged at typical, which is nominal.
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
if {$spef_file ne ""} {
    set parasitics $spef_file
    note "parasitics from $spef_file"
    read_spef $spef_file
} elseif {$routed} {
    set scale [dict get $corner_capacitance $corner]
    set parasitics "extracted from the routed wires with [file tail $extraction_rules], capacitance times $scale"
    note "parasitics $parasitics"
    source [file join $::env(FLOW_BLOCK) .. lib tool_step.tcl]
    source [file join $::env(FLOW_BLOCK) .. lib parasitics.tcl]
    set corner_spef [dict get [extract_corner_spefs $out_dir/clock_tree $corner] $corner]
    read_spef $corner_spef
    file delete $corner_spef
} else {
    set parasitics "estimated from placement (wire_rc.tcl of the block)"
    note "parasitics $parasitics"
    estimate_parasitics -placement
}

# Find the register clock pin of an instance, or an empty list
proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return {}
}

proc by_slew {slews left right} {
    expr {[dict get $slews $left] < [dict get $slews $right] ? 1 : ([dict get $slews $left] > [dict get $slews $right] ? -1 : 0)}
}

# Routed length of a net in um, or a dash where it has no wires
proc routed_length {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return "-"
    }
    format %.1f [expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# Walk one clock's tree from its port, level by level
# A register clock pin is a sink; any other cell, clock gates included, is a level.
proc walk_tree {clock_name} {
    set tree [dict create sinks {} srams {} depth_min 1000000 depth_max 0 fanout 0 fanout_net "" \
        over_fanout {} slew 0.0 slew_pin "" sink_slew 0.0 sink_slew_pin "" nets 0 cells 0 others {} slow_leaves {}]
    # The port's net carries the port's name in a flat layout
    set nets [list [list [get_nets $clock_name] 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach item $nets {
            lassign $item net level
            dict incr tree nets
            set loads [get_pins -of_objects $net -filter "direction==input"]
            set fanout [llength $loads]
            if {$fanout > [dict get $tree fanout]} {
                dict set tree fanout $fanout
                dict set tree fanout_net [get_full_name $net]
            }
            if {$fanout > $::max_fanout} {
                dict lappend tree over_fanout "[get_full_name $net] $fanout"
            }
            foreach pin $loads {
                set slew [get_property $pin slew_max]
                if {$slew eq ""} {
                    set slew 0.0
                }
                if {$slew > [dict get $tree slew]} {
                    dict set tree slew $slew
                    dict set tree slew_pin [get_full_name $pin]
                }
                set inst [get_cells -of_objects $pin]
                set clock_gate [string match *lgcp* [get_property $inst ref_name]]
                if {[get_property $pin is_register_clock] && !$clock_gate} {
                    if {[string match RM_* [get_property $inst ref_name]]} {
                        dict lappend tree srams $pin
                        continue
                    }
                    dict lappend tree sinks $pin
                    dict set tree depth_min [expr {min([dict get $tree depth_min], $level)}]
                    dict set tree depth_max [expr {max([dict get $tree depth_max], $level)}]
                    if {$slew > [dict get $tree sink_slew]} {
                        dict set tree sink_slew $slew
                        dict set tree sink_slew_pin [get_full_name $pin]
                    }
                    if {$::corner eq "typ" && 1000 * $slew > $::max_slew_ps} {
                        set leaf [get_full_name $net]
                        set worst 0.0
                        if {[dict exists [dict get $tree slow_leaves] $leaf]} {
                            set worst [dict get [dict get $tree slow_leaves] $leaf]
                        }
                        dict set tree slow_leaves $leaf [expr {max($slew, $worst)}]
                    }
                } elseif {!$clock_gate && [register_clock_pin $inst] ne ""} {
                    dict lappend tree others [get_full_name $pin]
                } else {
                    dict incr tree cells
                    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
                        set output_net [get_nets -quiet -of_objects $output]
                        if {$output_net ne ""} {
                            lappend next [list $output_net [expr {$level + 1}]]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $tree
}

set lines {}
set failures {}
proc line {text} {
    lappend ::lines $text
}
proc fail {text} {
    lappend ::failures $text
    line "FAIL $text"
}

line "# Generated by scripts/clock_report.tcl"
line "Clock tree report, corner $corner"
line "layout $def_file"
line "parasitics $parasitics"
line "arrivals: rising edge at each pin, late, without the SDC's derates, in ns"
line ""

# Measure each clock's sinks, depth, fanout, slew and insertion delay
foreach clock_name {clk pclk} {
    note "walking $clock_name"
    set tree [walk_tree $clock_name]
    set sinks [dict get $tree sinks]
    set arrivals {}
    set untimed 0
    foreach pin $sinks {
        set value [arrival $pin]
        if {$value eq ""} {
            incr untimed
        } else {
            lappend arrivals $value
        }
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / max(1, [llength $arrivals])}]
    set registers [llength [all_registers -clock $clock_name -clock_pins]]
    set srams [llength [dict get $tree srams]]
    line "Clock $clock_name"
    line [format "  sinks                 %d registers, %d SRAM clock pins (timer: %d register clock pins)" \
        [llength $sinks] $srams $registers]
    line [format "  tree                  %d cells, %d nets" [dict get $tree cells] [dict get $tree nets]]
    line [format "  depth in cells        min %d, max %d (port to register clock pin)" \
        [dict get $tree depth_min] [dict get $tree depth_max]]
    line [format "  max fanout            %d on %s (limit %d)" [dict get $tree fanout] [dict get $tree fanout_net] $max_fanout]
    line [format "  max slew, registers   %.1f ps at %s" [expr {1000 * [dict get $tree sink_slew]}] [dict get $tree sink_slew_pin]]
    line [format "  max slew, any pin     %.1f ps at %s" [expr {1000 * [dict get $tree slew]}] [dict get $tree slew_pin]]
    line [format "  insertion delay       min %.3f, max %.3f, mean %.3f" $first $last $mean]
    line [format "  skew                  %.3f" [expr {$last - $first}]]
    if {[llength [dict get $tree others]] > 0} {
        line "  other clock loads     [llength [dict get $tree others]]: [lrange [dict get $tree others] 0 4]"
    }
    if {$untimed > 0} {
        fail "$clock_name has $untimed register clock pins with no arrival"
    }
    set over [dict get $tree over_fanout]
    if {[llength $over] > 0} {
        fail "$clock_name has [llength $over] nets with fanout over $max_fanout, such as [join [lrange $over 0 2] {, }]"
    }
    if {[llength $sinks] != $registers - $srams} {
        fail "$clock_name tree reaches [llength $sinks] registers, the timer clocks [expr {$registers - $srams}]"
    }
    # Sign-off judges clock-pin slew at the typical corner
    if {$corner eq "typ" && 1000 * [dict get $tree sink_slew] > $max_slew_ps} {
        fail [format "%s register clock slew %.1f ps over %s ps, by %.1f ps" $clock_name \
            [expr {1000 * [dict get $tree sink_slew]}] $max_slew_ps [expr {1000 * [dict get $tree sink_slew] - $max_slew_ps}]]
    }

    # List the leaves whose registers see more than the slew limit
    set slow_leaves [dict get $tree slow_leaves]
    if {[dict size $slow_leaves] > 0} {
        line [format "  leaves over %s ps      %d" $max_slew_ps [dict size $slow_leaves]]
        line [format "    %-36s %-16s %6s %9s %8s" net driver fanout wire_um slew_ps]
        foreach leaf [lsort -command [list by_slew $slow_leaves] [dict keys $slow_leaves]] {
            set driver [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction==output"]
            set driver_cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
            set fanout [llength [get_pins -of_objects [get_nets $leaf] -filter "direction==input"]]
            set text [format "    %-36s %-16s %6d %9s %8.1f" $leaf $driver_cell $fanout [routed_length $leaf] \
                [expr {1000 * [dict get $slow_leaves $leaf]}]]
            line $text
            note "slow leaf[string range $text 3 end]"
        }
    }
    line ""
    dict set figures $clock_name [list [llength $sinks] [dict get $tree depth_min] [dict get $tree depth_max] \
        [dict get $tree fanout] [dict get $tree sink_slew] $first $last $mean]
}
if {$corner ne "typ"} {
    line "Clock slew is judged against $max_slew_ps ps at the typical corner only (CLOCK_CORNER=typ), as sign-off does."
    line ""
}

# Find the registers on the far side of an SRAM pin, through buffers and inverters
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dly)} [get_property $inst ref_name]
}

proc launch_register {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return {}
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set inst [get_cells -of_objects $driver]
        set clock_pin [register_clock_pin $inst]
        if {$clock_pin ne ""} {
            return $clock_pin
        }
        if {![is_repeater $inst]} {
            return {}
        }
        set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    }
    return {}
}

proc capture_registers {pin} {
    set found {}
    set pins [list $pin]
    for {set step 0} {$step < 64 && [llength $pins] > 0} {incr step} {
        set next {}
        foreach output $pins {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set inst [get_cells -of_objects $load]
                set clock_pin [register_clock_pin $inst]
                if {$clock_pin ne ""} {
                    if {[get_property $load lib_pin_name] eq "D"} {
                        lappend found $clock_pin
                    }
                } elseif {[is_repeater $inst]} {
                    lappend next {*}[get_pins -of_objects $inst -filter "direction==output"]
                }
            }
        }
        set pins $next
    }
    return $found
}

# Measure each SRAM's clock lead over its bank registers
note "SRAM bank registers"
line "SRAM clock lead over its bank registers (lead = earliest register arrival - SRAM clock arrival; target about $lead_target at slow, never below $lead_min)"
line "  write: registers that drive its inputs, read: registers that capture A_DOUT, other: inputs with no register (ties, logic)"
line [format "  %-44s %7s %6s %6s %6s %7s %7s %7s" instance sram write read other reg_min reg_max lead]
set leads {}
set sram_count 0
foreach inst [get_cells -filter "ref_name=~RM_IHPSG13_*" *] {
    incr sram_count
    set name [get_full_name $inst]
    set write {}
    set read {}
    set unmatched 0
    foreach pin [get_pins -of_objects $inst] {
        set pin_name [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$pin_name eq "A_CLK"} {
            set clock_pin $pin
        } elseif {$direction eq "input"} {
            set register [launch_register $pin]
            if {$register ne ""} {
                lappend write $register
            } else {
                incr unmatched
            }
        } elseif {$direction eq "output" && [string match A_DOUT* $pin_name]} {
            lappend read {*}[capture_registers $pin]
        }
    }
    set sram_arrival [arrival $clock_pin]
    set register_arrivals {}
    foreach pin [lsort -unique [concat $write $read]] {
        set value [arrival $pin]
        if {$value ne ""} {
            lappend register_arrivals $value
        }
    }
    if {$sram_arrival eq ""} {
        fail "$name has no clock arrival"
        continue
    }
    if {[llength $register_arrivals] == 0} {
        fail "$name has no bank register"
        continue
    }
    set register_arrivals [lsort -real $register_arrivals]
    set lead [expr {[lindex $register_arrivals 0] - $sram_arrival}]
    lappend leads $lead
    line [format "  %-44s %7.3f %6d %6d %6d %7.3f %7.3f %7.3f" $name $sram_arrival [llength [lsort -unique $write]] \
        [llength [lsort -unique $read]] $unmatched [lindex $register_arrivals 0] [lindex $register_arrivals end] $lead]
    if {$lead < $lead_min} {
        fail [format "%s clock lead %.3f ns is below %s ns" $name $lead $lead_min]
    }
}
set leads [lsort -real $leads]
if {[llength $leads] > 0} {
    line [format "  %d SRAMs, lead min %.3f, max %.3f" [llength $leads] [lindex $leads 0] [lindex $leads end]]
} else {
    fail "no SRAM lead measured"
}
if {$sram_count != 18} {
    fail "$sram_count SRAMs found, the plan has 18"
}
line ""

# Measure the clock tree's share of power, at the typical corner only
# No simulation activity is read: clocks toggle every cycle and other inputs take 0.1 transitions a cycle.
if {$corner eq "typ"} {
    note "power at the typical corner"
    set_power_activity -input -activity 0.1
    set power_file $out_dir/clock_power_typ.json
    report_power -format json > $power_file
    set in [open $power_file]
    set power [read $in]
    close $in
    # Take each group's total from the JSON text; the place-and-route tool's Tcl has no JSON package
    foreach group {Clock Total} {
        if {![regexp "\"$group\": *\\{\[^\\}\]*\"total\": *(\[-0-9.eE+\]+)" $power -> value]} {
            error "clock report: no $group total in $power_file"
        }
        set group_power($group) $value
    }
    set clock_power $group_power(Clock)
    set total_power $group_power(Total)
    line "Power at the typical corner, clocks toggling every cycle, other inputs at 0.1 transitions a cycle (W)"
    line [format "  clock tree %.4f of %.4f total, %.1f%%" $clock_power $total_power [expr {100.0 * $clock_power / $total_power}]]
    line ""
    set power_share [format "clock tree power %.4f W of %.4f W, %.1f%% (typical corner)" $clock_power $total_power \
        [expr {100.0 * $clock_power / $total_power}]]
}

# Write the report
if {[llength $failures] == 0} {
    line "CLOCK REPORT PASS"
} else {
    line "CLOCK REPORT FAIL: [llength $failures] limit(s) broken"
}
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out

# Print the summary
foreach clock_name {clk pclk} {
    lassign [dict get $figures $clock_name] count depth_min depth_max fanout slew first last mean
    note [format "%s %d sinks, depth %d-%d, fanout %d, clock-pin slew %.1f ps, insertion %.3f-%.3f (mean %.3f), skew %.3f ns" \
        $clock_name $count $depth_min $depth_max $fanout [expr {1000 * $slew}] $first $last $mean [expr {$last - $first}]]
}
if {[llength $leads] > 0} {
    note [format "SRAM lead min %.3f, max %.3f ns over %d SRAMs" [lindex $leads 0] [lindex $leads end] [llength $leads]]
}
if {[info exists power_share]} {
    note $power_share
}
foreach text $failures {
    note "FAIL $text"
}
note "[lindex $lines end], written to $report_file"
if {[llength $failures] > 0} {
    exit 1
}
