# Repair round on extracted wires

# Repair setup, hold and limits in one round, routing the changed nets again in place
# Each round also routes again all that is left open, so further rounds wait until the route is clean.
repair_routed_timing -rounds 1 -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]
