# Calw-ME sign-off configuration
include = "signoff/calw_me.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/calw_me.v"
odb = "build/final/calw_me.odb"
gds = "build/final/calw_me.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
