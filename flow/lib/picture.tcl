# Picture of a layout from its DEF

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and blockages, with no wires or straps
set options {}
foreach control {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2
                 Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(PICTURE_FILE)
flow_note "picture in $::env(PICTURE_FILE)"
