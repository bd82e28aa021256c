# Calw-ME final database

source flow/settings.tcl
set out build/final
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
read_db build/route/$design.odb
set_corner_rc

# Fill the rows without decap cells, which break Metal1 spacing in this kit
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF for stream-out and the netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Report timing on extracted wires at both corners, as sign-off extracts them
read_extracted_parasitics $out/$design.odb $out/$design
set ::clock_tree_built 1
read_constraints $sdc
report_port_reference
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set summary [open $out/final.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
close $summary
puts [read [open $out/final.rpt]]

# Draw the routed block without the grid
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
