# Windhoek-PCD repair on the routed database

# Repair setup, hold and limits on extracted wires in one round
# The round extracts with sign-off's rules (extraction_rules) and cut resistances but at the nominal corner, 12%
# lighter in capacitance than sign-off's slow corner, so its setup margin is the larger one.
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
tool_step final_repair
global_connect

# Repair antennas on the nets that the round routed again
repair_routed_antennas 900
check_antennas
