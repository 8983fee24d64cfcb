# Repair round on extracted wires

# Extract with the block's rules inside the repair
set_extraction_rules_file $::extraction_rules

# Repair setup, hold and limits in one round, routing the changed nets again in place
# Each round also routes again all that is left open, so further rounds wait until the route is clean.
repair_routed_timing -rounds 1 -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
