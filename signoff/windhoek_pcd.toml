include = "signoff/windhoek_pcd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/windhoek_pcd.v"
def = "build/route/windhoek_pcd.def"
gds = "build/gds/windhoek_pcd.gds"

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
