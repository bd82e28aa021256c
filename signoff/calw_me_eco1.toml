# Calw-ME ECO 1 sign-off configuration
include = ["signoff/calw_me_eco1.limits.toml", "signoff/calw_me.power.toml"]
design = "build/eco1/src/design.json"
patience = 4

# The patched copy's netlist, and the database after the ECO
[files]
synth = "build/eco1/synth/calw_me.v"
odb = "build/eco1/calw_me.odb"
gds = "build/eco1/calw_me.gds"

# Release 1.0's routed database, of which the ECO may change only the listed cells
[frozen]
start = "build/final/calw_me.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO1_EXCEPT_REASON"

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

# Scan chains stitched during placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine scan chains are stitched by location during placement, after synthesis"

# The state register takes only the five codes that the case items list
[[coverage.exclude]]
module = "calw_sequencer"
text = ["default: begin"]
reason = "state is only ever assigned IDLE, START, SETUP, WAIT or RUN, and each has its own case item, so no input reaches the default arm"

# AHB-Lite outputs fixed by the specification
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave inserts no wait states and never answers ERROR, so HREADYOUT is always 1 and HRESP always OKAY, also during reset"

# AHB-Lite inputs that the register bank does not decode
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word at ahb_haddr[11:2] and ahb_hsize is not decoded, and htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE and BUSY"

# Core reset, released through the reset synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q_reg", "u_reset_sync.stage2_q_reg"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_reset_sync"

# Handshake toggles and levels between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ack_reg", "u_config_sync.clear_ack_reg", "u_config_sync.clear_reg", "u_config_sync.configured_reg", "u_config_sync.offer_reg", "u_config_sync.status_seen_reg", "u_config_sync.status_toggle_reg"]
reason = "each toggle or level of the configuration and status handshake enters its own calw_sync two-flop synchronizer"

# Configuration snapshot into the core
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot[*]_reg"]
to = ["u_config_sync.cfg_next[*]_reg"]
reason = "the snapshot stays unchanged from the offer toggle until ack returns, and the core copies it through a clock gate enabled by the synchronized offer"

# Status counters into the fabric
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold[*]_reg"]
to = ["u_config_sync.status_taken[*]_reg"]
reason = "the core holds the status copy until the fabric has seen the status toggle, and the fabric takes it through a clock gate enabled by the synchronized toggle"
# Release 1.0's counting put back into the patched copy
[[fault]]
name = "eco1_fix_removed"
patch = "tests/faults/eco1_fix_removed.patch"
command = "make --no-print-directory eco1-bench ECO1_RUNS=core_reset"
says = "core_reset     FAIL"
