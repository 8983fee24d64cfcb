include = "signoff/windhoek_pcd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/windhoek_pcd/1_synth.v"
def = "build/windhoek_pcd/6_route.def"
gds = "build/windhoek_pcd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/windhoek_pcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windhoek_pcd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# Scan ports: budgets set by the project, about 40% of the period in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Functional ports keep their functional budgets during scan shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
