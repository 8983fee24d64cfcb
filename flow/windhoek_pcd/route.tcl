# Windhoek-PCD routing

# Crowded Metal2 slows detailed routing; the SRAM columns leave Metal5 as the only way across
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally, and count the crowded gcells that are left
# An overflow does not stop the stage; the count goes into the stage's figures, which CI holds to the pending list.
global_route -allow_congestion -congestion_report_file $report_dir/6_congestion.rpt
set report [open $report_dir/6_congestion.rpt]
set crowded [regexp -all -line {^violation type:} [read $report]]
close $report
flow_note "route: $crowded crowded gcells after global routing"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair the transitions that the repairs leave, with a fifth of the limit in hand for the routed wires
set route_slew_margin 20
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect the gates of long nets with diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect

# Fill before detailed routing; decap cells break Metal1 spacing here
filler_placement $fill_cells
global_connect

# Route to the end, with no time limit
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

# Repair antennas on the detailed routes, whose detours add metal, and route the changed nets again
repair_routed_antennas 900

# Mend what the router left, then count markers and faults of the wiring
tool_step route_mend
check_antennas
set out [open $report_dir/6_route_counts.txt w]
puts $out "6_route crowded gcells $crowded, router markers $router_markers, wiring faults $wiring_faults"
close $out
flow_note "route: $crowded crowded gcells, $router_markers router markers, $wiring_faults wiring faults"
