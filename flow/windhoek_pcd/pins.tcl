# Windhoek-PCD pins by edge

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# West edge: input stream, clock and reset
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*

# North edge of the middle strip: APB
set middle_x0 [expr {$strong_x - $sram_halo + $column_width}]
set middle_x1 [expr {$weak_x - $sram_halo}]
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:[expr {$middle_x0 + 10.0}]-[expr {$middle_x1 - 10.0}]

# East edge above the keep-out: records
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:[expr {$keep_y1 + 20.0}]-[expr {$core_y1 - 10.0}]

# South edge of the middle strip, west of the moment SRAMs: scan and test
set scan_x1 $middle_x1
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        set scan_x1 [expr {min($scan_x1, [[$inst getBBox] xMin] / double($dbu) - $sram_halo)}]
    }
}
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:[expr {$middle_x0 + 10.0}]-[expr {$scan_x1 - 10.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20.0 \
    -min_distance 2 -min_distance_in_tracks
