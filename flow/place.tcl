# Calw-ME placement

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/place
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
read_db build/pdn/$design.odb
read_constraints $sdc
check_constraints
set_corner_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Pad the wide cells and clock gates
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites

# Free the test controls while placing, so that repair buffers scan_en and the reset bypass
unset_case_analysis [get_ports {scan_en test_mode}]

# Place for timing
global_placement -density $place_density -timing_driven

# Stitch the scan chains by location
source flow/scan.tcl

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Hold the test controls again, as in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Check the placement and the grid
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
set summary [open $out/place.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "utilization_pct   %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [read [open $out/place.rpt]]

write_db $out/$design.odb

# Draw the placement without the grid
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
