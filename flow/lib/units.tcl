# Cells and area of each top-level unit of the synthesized netlist

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $top_module
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by the first level of each instance name; buffers and ties are left out of logic cells
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^\\?([A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
        set unit top
    }
    foreach key {cells logic registers area macros} {
        if {![dict exists $rows $unit $key]} {
            dict set rows $unit $key 0
        }
    }
    if {[$master isBlock]} {
        dict set rows $unit macros [expr {[dict get $rows $unit macros] + 1}]
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set rows $unit cells [expr {[dict get $rows $unit cells] + 1}]
    dict set rows $unit area [expr {[dict get $rows $unit area] + $area}]
    if {![regexp {^sg13g2_(buf|tie)} $name]} {
        dict set rows $unit logic [expr {[dict get $rows $unit logic] + 1}]
    }
    if {[regexp {^sg13g2_s?df} $name]} {
        dict set rows $unit registers [expr {[dict get $rows $unit registers] + 1}]
    }
}

set out [open $report_dir/1_synth_units.csv w]
puts $out "unit,cells,logic_cells,registers,area_um2,srams"
set total {cells 0 logic 0 registers 0 area 0.0 macros 0}
foreach unit [lsort [dict keys $rows]] {
    set row [dict get $rows $unit]
    puts $out [format "%s,%d,%d,%d,%.0f,%d" $unit [dict get $row cells] [dict get $row logic] \
        [dict get $row registers] [dict get $row area] [dict get $row macros]]
    foreach key {cells logic registers area macros} {
        dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
    }
}
puts $out [format "total,%d,%d,%d,%.0f,%d" [dict get $total cells] [dict get $total logic] \
    [dict get $total registers] [dict get $total area] [dict get $total macros]]
close $out
flow_note "units in $report_dir/1_synth_units.csv"
