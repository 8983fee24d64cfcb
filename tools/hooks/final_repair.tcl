# Repair round on extracted wires

# Extract with the block's rules inside the repair
set_extraction_rules_file $::extraction_rules

# Repair setup, hold and limits in two rounds, routing the changed nets again in place
# A second round takes up the limits that the first round's setup repair breaks on its new long nets.
repair_routed_timing -rounds 2 -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -design_args [list -slew_margin $::routed_slew_margin -cap_margin $::routed_cap_margin] \
    -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
