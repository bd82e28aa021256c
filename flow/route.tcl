# Calw-ME detailed route

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/route
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
read_db build/grt/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Route along the global guides
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
write_db $out/${design}_first.odb

# Repair antennas left by the router, legalize the diodes with the padding that repair_antennas
# ignores, and route the touched nets again
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  set state [routed_state]
  repair_antennas $antenna_cell -iterations $antenna_iterations
  global_route -start_incremental
  detailed_placement
  unroute_changed $state route
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
}
check_antennas -report_file $out/antenna.rpt
write_db $out/${design}_antenna.odb

# Repair what the extracted wires break, in this session
source flow/eco.tcl

write_db $out/$design.odb
