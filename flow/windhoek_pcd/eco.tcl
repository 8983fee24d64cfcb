# Windhoek-PCD revision B ECO settings

# Site: the notch output word register, and the room kept beside it
set eco_site_pattern {u_notch.g_stream*u_word.word*}
set eco_site_margin 20.0
set eco_cell_limit 400

# Cone groups by the word register bits they serve: I in bits 15:0 and 47:32, Q in 31:16 and 63:48
# Each rounding is one cone with a long carry chain, and the rows kept above and below the register lie 110 um
# apart, so a cone is held within one of them.
set eco_cell_groups {
    in_phase {u_word\.word\\\[([0-9]|1[0-5]|3[2-9]|4[0-7])\\\]}
    quadrature {u_word\.word\\\[(1[6-9]|2[0-9]|3[01]|4[89]|5[0-9]|6[0-3])\\\]}
}
set eco_group_fill 0.8
# The I cones read the recohere operands and its kept sum bits, which lie north of the register; held in the
# south box they crossed the register's 110 um twice. With I in the north box the ECO of route_l1_r33 went from
# -0.739 to -0.616 ns (flow) and halved the negative slack's sum.
set eco_group_side {in_phase north quadrature south}
set eco_group_passes 8

# Loads per net, the Liberty's fanout limit, which binds clock leaves too
set eco_max_fanout 8

# Global routing as in the routing stage
set eco_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Detailed routing on Metal1 to Metal5, in seconds at most
# The start database keeps the router markers of its own routing, so the time limit keeps this run from
# working over all of them.
set eco_route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5 -droute_end_iter 64}
set eco_route_time_limit 900

# Setup repair of the new cells at the slow corner, with a little in hand for the fill that follows
set eco_setup_margin 0.05

# The repair may also size the layout's gates on paths short of this slack (ns): the kept sum bits of the
# recohere adder and the word register's input gates, whose single drives were sized for revision A's loads.
# On route_l1_r33 sizing 19 of them took the ECO from -0.76 to -0.22 ns before routing.
set eco_size_start_cells 1
set eco_start_cell_slack 0.1
# Largest drive that the sizing along the worst path may give a cell
set eco_size_max_drive 8

# Transition and fanout repair of the new nets, with a fifth of the limit in hand for the routed wires
set eco_repair_design 1
set eco_slew_margin 20

# Antennas and fill as in the routing stage
set eco_antenna_cell sg13g2_antennanp
set eco_antenna_margin 10
set eco_antenna_rounds 1
set eco_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pack each group into the rows of its box before legalizing (flow/lib/eco.tcl, eco_pack)
set eco_pack_groups 1
# New cells that the sizing makes larger take the nearest free span of their box (flow/lib/eco.tcl). Sized in
# place instead (eco_size_new_in_place), they found room for one cell of ten in the full box: -0.247 ns against
# -0.104 ns in the flow on route_l1_r33.
set eco_size_new_in_place 0
set eco_pack_resized 1
