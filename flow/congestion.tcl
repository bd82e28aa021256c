# Calw-ME congestion estimate

source flow/settings.tcl
set out build/place
set_thread_count $threads
source flow/timing.tcl
read_db build/place/$design.odb
read_constraints $sdc
set_corner_rc

# Route globally with the capacity the detailed router will be given
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
set summary [open $out/congestion_timing.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
close $summary
puts [read [open $out/congestion_timing.rpt]]
