# Calw-ME congestion map of the global route
#
# Routes the global-route stage's database again with the stage's layers and adjustments, and
# dumps the routing congestion heat map, a figure in percent for each global-route cell. The
# heat map is only filled with data in the GUI, so this runs under 'openroad -gui' with the
# offscreen Qt platform.

source flow/settings.tcl
source build/mfg/rules.tcl
set_thread_count $threads
read_db build/grt/$design.odb
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
global_route
gui::dump_heatmap Routing build/grt/congestion_map.csv
puts "congestion_map: build/grt/congestion_map.csv"
exit
