# Calw-ME global route

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/grt
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
read_db build/cts/$design.odb
set_corner_rc
set_dont_use $dont_use_cells
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set_placement_padding -instances [get_cells clkbuf_delay_*] -left $cts_delay_padding_sites -right $cts_delay_padding_sites

# Route trunks on Metal4 and Metal5, leaves and signals on Metal2 to Metal5
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair setup and hold on the routed estimate, as after the tree, and route the changed nets again.
# The test controls are free for repair_design, which skips nets held constant.
estimate_parasitics -global_routing

# Time the ports from the register nearest the mean arrival on the routed estimate
set ::clock_tree_built 1
read_constraints $sdc
report_port_reference
set_dont_use [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dlygate*]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells

# Repair the slew of the nets that the hold buffers lengthened, at the macro inputs above all
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# Protect long gate nets with diodes, legalize them with the padding that repair_antennas
# ignores, and route the moved nets again
repair_antennas $antenna_cell -iterations $antenna_iterations
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_slow.rpt
set summary [open $out/grt.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "utilization_pct   %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [read [open $out/grt.rpt]]

write_db $out/$design.odb
