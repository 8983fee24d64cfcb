# Windhoek-PCD pins by edge

# Put every signal pin where release 1.1 put it
# The chip's floorplan was drawn to those places, so they stay fixed while strips and units move. They keep the
# plan's edges: in_, clk and rst_n on the west edge, apb_, pclk and presetn on the north edge of the middle strip,
# rec_ on the east edge above the keep-out, scan and test on the south edge of the middle strip.
source $block_dir/pin_places.tcl

# Every port must have its place
set unplaced {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced $name
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no frozen place for [join $unplaced {, }]"
}
