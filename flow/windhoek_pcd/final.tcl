# Windhoek-PCD repair on the routed database

# Repair setup, hold and limits on extracted wires in one round
set_extraction_rules_file $platform_dir/rcx_patterns.rules
tool_step final_repair
global_connect
check_antennas
