# Windhoek-PCD routing

# Crowded Metal2 slows detailed routing; the SRAM columns leave Metal5 as the only way across
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect the gates of long nets with diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_connect

# Fill before detailed routing; decap cells break Metal1 spacing here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the power grid alone
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas
