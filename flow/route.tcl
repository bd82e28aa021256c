# Calw-ME detailed route

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/route
file mkdir $out

# Route the clock trunks in a session of their own. The router keeps the obstructions that it
# read at its first run for every later run in the same session, so the trunks' blockages of
# Metal2 and Metal3 could not be lifted for the other nets here.
exec openroad -no_init -exit flow/trunk_route.tcl >@ stdout 2>@ stderr

# Route again the trunks that the trunk route left with a wire over 1 um below Metal4 or over the
# antenna ratio, in rounds of their own sessions, because a trunk routed again can break the
# ratio at another pin
for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
  set ::env(TRUNK_ROUND) $round
  exec openroad -no_init -exit flow/trunk_repair.tcl >@ stdout 2>@ stderr
}

set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
read_db $out/${design}_trunks.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Route the other nets along the global guides, around the held trunks
set trunks [trunk_nets]
set locked [hold_trunks $trunks]
set trunk_places [lmap inst $locked {list $inst [$inst getLocation] [$inst getOrient]}]
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
release_trunks $trunks
check_trunks $trunks "all nets routed"
write_db $out/${design}_first.odb

# Repair antennas left by the router, legalize the diodes with the padding that repair_antennas
# ignores, and route the touched nets again
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  # Hold the trunks through the repair, because in the session that had routed them a released
  # trunk lost its wire during the repair and its incremental global route
  hold_trunks $trunks
  set state [routed_state]
  repair_antennas $antenna_cell -iterations $antenna_iterations -diode_only
  lock_trunk_cells $trunk_places
  global_route -start_incremental
  detailed_placement
  restore_trunk_cells $trunk_places
  unroute_changed $state route
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
  release_trunks $trunks
}
check_antennas -report_file $out/antenna.rpt
check_trunks $trunks "antennas repaired"
write_db $out/${design}_antenna.odb

# Repair what the extracted wires break, in this session
source flow/eco.tcl
check_trunks $trunks "ECO done"

# Stop if a trunk's cell moved, since its held wire would no longer reach the pin. With the
# delay buffers' padding set in this session, a legalization moved a locked clock gate a row.
foreach entry $trunk_places {
  lassign $entry inst place orient
  if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    error "route: trunk cell [$inst getName] moved from $place to [$inst getLocation]"
  }
}

# Unlock the trunks' cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $out/$design.odb
