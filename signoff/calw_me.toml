# Calw-ME sign-off configuration
include = "signoff/calw_me.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/calw_me.v"
odb = "build/final/calw_me.odb"
gds = "build/final/calw_me.gds"

# Take the kit's SRAM views, because the platform's copy of this Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, a unit error that stops repair_design
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/xcheck.sh"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/recursion_late_left.patch"
command = "scripts/recursion.sh"
says = "recursion: FAIL"
