# Calw-ME clock trunk route

source flow/settings.tcl
source build/mfg/rules.tcl
source flow/trunks.tcl
set out build/route
file mkdir $out
set_thread_count $threads
read_db build/grt/$design.odb
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunks [trunk_nets]
puts "trunks: [llength $trunks] trunk nets"

# Set the other nets' guides aside, so that the router takes up the trunks alone
set guides [set_guides_aside $trunks]

# Give each trunk guide on Metal2 or Metal3 copies on the other lower layer and on Metal4 and
# Metal5. The global router takes a clock net with a register or clock gate load for a leaf
# and may guide it on the lower layers, which are blocked below.
set lifted 0
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal2 Metal3}} continue
    set box [$guide getBox]
    foreach name {Metal2 Metal3 Metal4 Metal5} via {Metal3 Metal4 Metal5 Metal5} {
      if {$name eq [[$guide getLayer] getName]} continue
      odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $box 0
      incr lifted
    }
  }
}
puts "trunks: $lifted guide copies on the other layers"

# Block Metal2 and Metal3 outside windows around the trunks' access points
set obstructions [block_lower_layers $trunks {}]

# Route the trunks on the access points of the global-route stage, because pin access here
# would judge every pin against the blockages and write the result back to the database
detailed_route -no_pin_access -output_drc $out/trunks_drc.rpt -output_maze $out/trunks_maze.log -verbose 1
check_trunks $trunks "routed alone"
set antennas [check_antennas -report_file $out/trunks_antenna.rpt]
puts "trunks: $antennas antenna violations on the trunks"

# Lift the obstructions and give the other nets their guides back
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $guides
write_db $out/${design}_trunks.odb
