# Sign-off configuration of the frozen block on the installed kit
include = "signoff/avs_fmc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/avs_fmc/1_synth.v"
odb = "build/avs_fmc/6_final.odb"
gds = "build/avs_fmc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after global placement; scan_en feeds the clock gates' SCE
# in the RTL already and is held at 0 in functional comparison.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
