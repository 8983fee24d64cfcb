# Power breakdown

# Read the inputs from the environment
# POWER_STEP is extract (in the place-and-route tool: typical parasitics of POWER_DEF) or report (in sta: power
# of POWER_NETLIST with POWER_SPEF and the activity script POWER_ACTIVITY). POWER_OUT is the report folder,
# FLOW_BLOCK the block's flow folder. POWER_SIGNOFF, optional, is a sign-off power folder to compare with.
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set step $::env(POWER_STEP)
set out_dir $::env(POWER_OUT)
set block_dir $::env(FLOW_BLOCK)
source $block_dir/setup.tcl
file mkdir $out_dir
proc note {text} {
    puts "power report: $text"
    flush stdout
}

# Extract the routed wires at the typical corner, as sign-off does
if {$step eq "extract"} {
    set def_file $::env(POWER_DEF)
    note "extracting $def_file at the typical corner"
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib $typ_libs {
        read_liberty $lib
    }
    read_def $def_file
    source [file join $block_dir .. lib tool_step.tcl]
    source [file join $block_dir .. lib parasitics.tcl]
    set spef [dict get [extract_corner_spefs $out_dir/$top_module typ] typ]
    note "wrote $spef"
    exit 0
}

# Load the typical corner, the final netlist and its parasitics
set netlist $::env(POWER_NETLIST)
set spef_file $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
note "netlist $netlist"
foreach lib $typ_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top_module
note "parasitics $spef_file"
read_spef $spef_file

# Constrain the functional mode, tree built
# Power needs only the mode's drivers and loads. With them alone the total on route_l1_r33 was the same to 1 uW.
set ::clock_tree_built 1
read_sdc $func_sdc

# Annotate every pin with the workload's toggles
# The activity script is the one that sign-off writes from its simulation of the workload on this netlist.
# It fills an array in a namespace of its own, which must exist first.
note "activity $activity_file"
namespace eval ::so {}
source $activity_file

# Find the clock tree from each clock port, through buffers, inverters and clock gates, to the register clock pins
proc is_clock_gate {inst} {
    string match *lgcp* [get_property $inst ref_name]
}
proc clock_tree_cells {clock_port} {
    set cells {}
    set nets [list [get_nets $clock_port]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set inst [get_cells -of_objects $pin]
                if {[string match RM_* [get_property $inst ref_name]]} {
                    continue
                }
                if {[get_property $pin is_register_clock] && ![is_clock_gate $inst]} {
                    continue
                }
                set name [get_full_name $inst]
                if {[dict exists $cells $name]} {
                    continue
                }
                dict set cells $name 1
                foreach output [get_pins -of_objects $inst -filter "direction==output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ne ""} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
    }
    return $cells
}
set tree {}
foreach clock_port {clk pclk} {
    set tree [dict merge $tree [clock_tree_cells $clock_port]]
}
note "[dict size $tree] cells in the clock trees"
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

# Sort a cell into its group
# Hold repair names its buffers hold*, and delay cells serve hold alone; a port buffer that repair swapped for a
# delay cell counts with them.
proc group_of {name master} {
    if {[string match RM_* $master]} {
        return sram
    }
    if {[dict exists $::tree $name]} {
        return clock
    }
    if {[dict exists $::registers $name]} {
        return register
    }
    if {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
        return hold
    }
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]
        || [string match sg13g2_antenna* $master]} {
        return physical
    }
    if {[string match port_buffer_* $name]} {
        return port
    }
    if {[string match scan_en_tree_* $name]} {
        return scan_enable
    }
    return logic
}

set groups {
    clock       "clock tree (buffers, gates, clock nets)"
    register    "registers"
    sram        "SRAMs"
    logic       "combinational logic"
    hold        "hold and delay cells"
    tie         "tie cells"
    port        "port buffers"
    scan_enable "scan enable tree"
    physical    "antenna diodes and fill"
}
foreach {group label} $groups {
    dict set sums $group {0 0.0 0.0 0.0 0.0 0.0}
}
proc add_to {group values} {
    set row [dict get $::sums $group]
    set new {}
    foreach old $row value $values {
        lappend new [expr {$old + $value}]
    }
    dict set ::sums $group $new
}

# Sum each cell's power into its group
# Switching power is the driver's, so each clock net counts with the tree cell that drives it.
set scene [sta::cmd_scene]
set area_of {}
set table [open $out_dir/power_instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set origins {}
set unannotated_masters {}
set idle_registers 0
set idle_register_power 0.0
set logic_repeaters {0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $area_of $master]} {
        set lib_cell [get_lib_cells -quiet -of_objects $inst]
        dict set area_of $master [expr {$lib_cell eq "" ? 0.0 : [get_property $lib_cell area]}]
    }
    set power [sta::instance_power $inst $scene]
    set group [group_of $name $master]
    add_to $group [list 1 [dict get $area_of $master] {*}$power]
    puts $table [join [list $name $master $group {*}$power] \t]

    # Count the annotated pins
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ne "user"} {
            dict incr unannotated_masters $master
        }
    }

    # Note the registers whose output never toggles: their power is the clock's alone
    if {$group eq "register"} {
        set toggles 0.0
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
            set toggles [expr {$toggles + [lindex [get_property $output activity] 0]}]
        }
        if {$toggles == 0.0} {
            incr idle_registers
            set idle_register_power [expr {$idle_register_power + [lindex $power 3]}]
        }
    }
    if {$group eq "logic" && [regexp {^sg13g2_(buf|inv)_} $master]} {
        lset logic_repeaters 0 [expr {[lindex $logic_repeaters 0] + 1}]
        lset logic_repeaters 1 [expr {[lindex $logic_repeaters 1] + [dict get $area_of $master]}]
        lset logic_repeaters 2 [expr {[lindex $logic_repeaters 2] + [lindex $power 3]}]
    }
}
close $table

# Group the sign-off's own figures of each cell the same way
set signoff_dir [setting POWER_SIGNOFF ""]
set compared 0
if {$signoff_dir ne ""} {
    foreach {group label} $groups {
        dict set signoff_sums $group 0.0
    }
    set signoff_total 0.0
    set in [open $signoff_dir/instances.tsv r]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] name master internal switching leakage total
        set group [group_of $name $master]
        dict set signoff_sums $group [expr {[dict get $signoff_sums $group] + $total}]
        set signoff_total [expr {$signoff_total + $total}]
    }
    close $in
    set compared 1
}

# Write the table
proc by_count {counts left right} {
    expr {[dict get $counts $right] - [dict get $counts $left]}
}
set lines {}
proc line {text} {
    lappend ::lines $text
}
line "# Generated by scripts/power_breakdown.tcl"
line "Power breakdown, typical corner, functional mode"
line "netlist $netlist"
line "parasitics $spef_file"
line "activity $activity_file"
set origin_text {}
foreach origin [lsort [dict keys $origins]] {
    lappend origin_text "$origin [dict get $origins $origin]"
}
line "pin activity by source, of $pins connected pins: [join $origin_text {, }]"
set most {}
foreach master [lsort -command [list by_count $unannotated_masters] [dict keys $unannotated_masters]] {
    lappend most "$master [dict get $unannotated_masters $master]"
}
line "pins without the workload's activity, by cell: [join [lrange $most 0 5] {, }]"
line ""
set header [format "%-40s %7s %11s %9s %9s %9s %9s %6s" group cells area_um2 intern_mW switch_mW leak_mW total_mW share]
if {$compared} {
    append header [format " %10s %8s" signoff_mW diff_mW]
}
line $header
set total {0 0.0 0.0 0.0 0.0 0.0}
foreach {group label} $groups {
    set row [dict get $sums $group]
    set new {}
    foreach old $total value $row {
        lappend new [expr {$old + $value}]
    }
    set total $new
}
set grand [lindex $total 5]
foreach {group label} [concat $groups [list total total]] {
    set row [expr {$group eq "total" ? $total : [dict get $sums $group]}]
    lassign $row count area internal switching leakage power
    set text [format "%-40s %7d %11.0f %9.3f %9.3f %9.3f %9.3f %5.1f%%" $label $count $area \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $power}] \
        [expr {100.0 * $power / $grand}]]
    if {$compared} {
        set reference [expr {$group eq "total" ? $signoff_total : [dict get $signoff_sums $group]}]
        append text [format " %10.3f %8.3f" [expr {1e3 * $reference}] [expr {1e3 * ($power - $reference)}]]
    }
    line $text
}
line ""
lassign [dict get $sums register] register_count
line [format "registers with an output that never toggles: %d of %d, %.3f mW (%.2f uW each)" $idle_registers \
    $register_count [expr {1e3 * $idle_register_power}] [expr {1e6 * $idle_register_power / max(1, $idle_registers)}]]
lassign $logic_repeaters count area power
line [format "combinational logic holds %d buffers and inverters (%.0f um2, %.3f mW)" $count $area [expr {1e3 * $power}]]

# Count the hold and delay cells by master
line ""
line "hold and delay cells by master"
set by_master {}
set in [open $out_dir/power_instances.tsv r]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] name master group
    if {$group eq "hold"} {
        dict incr by_master $master
    }
}
close $in
foreach master [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master]
    line [format "  %-24s %6d %10.0f um2" $master $count [expr {$count * [dict get $area_of $master]}]]
}

set report_file $out_dir/power_breakdown.rpt
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
foreach text $lines {
    note $text
}
note "written to $report_file"
