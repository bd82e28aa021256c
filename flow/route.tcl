# Calw-ME detailed route

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/route
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
read_db build/grt/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers

# Route along the global guides
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
write_db $out/${design}_first.odb

# Repair antennas left by the router, and route again
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  repair_antennas $antenna_cell -iterations $antenna_iterations
  global_connect
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
}
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
