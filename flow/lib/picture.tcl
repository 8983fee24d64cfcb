# Picture of a layout from its DEF

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and blockages; signal wires too for a routed layout, never the straps
set hidden {Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground}
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
    lappend hidden Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(PICTURE_FILE)
flow_note "picture in $::env(PICTURE_FILE)"
