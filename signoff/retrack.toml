# retrack: the retracker partition
include = "signoff/retrack.limits.toml"
design = "designs/retrack.json"
patience = 3

[files]
synth = "build/retrack/synth/1_2_yosys.v"
odb = "build/retrack/final/6_final.odb"
gds = "build/retrack/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/retrack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/retrack_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's memories, for the bench that tests retrack in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
