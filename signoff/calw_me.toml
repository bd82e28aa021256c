# Calw-ME sign-off configuration
include = ["signoff/calw_me.limits.toml", "signoff/calw_me.power.toml"]
design = "design.json"
patience = 4

# The stage whose database is judged; -D stage=cts checks an earlier one while the flow runs
[vars]
stage = "final"

[files]
synth = "build/synth/calw_me.v"
odb = "build/$stage/calw_me.odb"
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

[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/xcheck.sh"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/recursion_late_left.patch"
command = "scripts/recursion.sh"
says = "recursion: FAIL"

# Release 1.0's extra-beat counting put back: the long-field slip cases of core_reset fail
[[fault]]
patch = "tests/faults/held_extra_never_taken.patch"
fails = "bench"

# A skid entry's gate closed when a start-of-field beat loads it: the entry's assertion fails
[[fault]]
patch = "tests/faults/clock_gate_closed_on_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/formal_left_bound_low.patch"
command = "scripts/formal_mutants.sh left_bound"
says = "formal: FAIL"

[[fault]]
patch = "tests/faults/formal_rank_self_pin_a.patch"
command = "scripts/formal_mutants.sh rank_self"
says = "formal: FAIL"

[[fault]]
patch = "tests/faults/formal_entry_reset_data.patch"
command = "scripts/formal_mutants.sh entry_reset"
says = "formal: FAIL"

# The restart's place taken from the last restarting stream: hold differs from the reference RTL
[[fault]]
patch = "tests/faults/formal_restart_choice_order.patch"
command = "scripts/formal_mutants.sh restart_pipeline"
says = "formal: FAIL"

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

[[fault]]
name = "late_register_clock"
build = "openroad -no_init -exit tests/faults/late_register_clock.tcl"
command = "openroad -no_init -exit scripts/clock_tree_report.tcl"
says = "FAIL  clk"
needs = ["build/final/calw_me.odb"]

[[fault]]
name = "metal5_in_band"
build = "openroad -no_init -exit tests/faults/metal5_in_band.tcl"
command = "MFG_RULES=reserved_metal5 openroad -no_init -exit scripts/mfg_rules_report.tcl"
says = "FAIL  reserved_metal5"
needs = ["build/final/calw_me.odb"]

[[fault]]
name = "unplaced_cell"
build = "openroad -no_init -exit tests/faults/unplaced_cell.tcl"
command = "openroad -no_init -exit scripts/utilization_report.tcl"
says = "instances are not placed"
needs = ["build/final/calw_me.odb"]

# A chain file that lists two flops of chain 0 the wrong way round
[[fault]]
name = "scan_order_swapped"
build = "tests/faults/scan_order_swap.sh"
command = "scripts/scan_shift.sh"
says = "scan_shift: FAIL"
needs = ["build/place/calw_me.odb"]

# A trunk that feeds a clock gate carries a Metal2 wire: the manufacturability-rule report fails
[[fault]]
name = "gate_trunk_metal2"
build = "openroad -no_init -exit tests/faults/gate_trunk_metal2.tcl"
needs = ["build/final/calw_me.odb"]
command = "openroad -no_init -exit scripts/mfg_rules_report.tcl"
says = "FAIL  clock_trunk_layers"
