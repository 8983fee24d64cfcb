# Windhoek-PCD repair on the routed database

# Repair setup, hold and limits on extracted wires in one round, routing the changed nets again in place
# Each round routes again all that is left open, so further rounds wait until the route is clean.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
global_connect
check_antennas
