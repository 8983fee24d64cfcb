# Detailed routing under a time limit

# Route with the router's own time limit, which stops the work on markers that the start database kept
detailed_route -output_drc $::route_drc_report {*}$::route_args -droute_time_limit $::route_time_limit
