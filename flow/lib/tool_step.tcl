# Steps of the layout tool's own

# Run a step that needs the layout tool's own commands; these stay with the tool's files
proc tool_step {name} {
    set script [file join $::env(FLOW_TOOL_STEPS) $name.tcl]
    puts "flow: tool step $name"
    flush stdout
    uplevel #0 [list source $script]
}
