# Router mending and wiring check

# Mend the markers that detailed routing left, then count opens, dead ends and rings by metal
set ::router_markers [finish_route]
set ::wiring_faults [check_wiring]
