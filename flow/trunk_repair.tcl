# Calw-ME clock trunk repair
#
# Routes again, in a session of its own, each trunk that the trunk route left with a wire over
# 1 um below Metal4. Its access points are also parted on Metal3 from the neighbouring points
# 0.9 to 1.2 um away in the same row, such as the two pins of a delay buffer, whose merged
# windows let the router run Metal3 from one pin past the other. The other trunks are held as
# special wires. With no such trunk, the trunk route's database stands unchanged.

source flow/settings.tcl
source build/mfg/rules.tcl
source flow/trunks.tcl
set out build/route
set_thread_count $threads
read_db $out/${design}_trunks.odb
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
set trunks [trunk_nets]
set repaired {}
set others {}
foreach net $trunks {
  if {[net_stubs $net]} {
    lappend repaired $net
  } else {
    lappend others $net
  }
}
if {![llength $repaired]} {
  puts "trunks: no trunk to route again"
  exit
}
set names [lmap net $repaired {$net getName}]
puts "trunks: routing [llength $repaired] trunks again: [lrange $names 0 9]"

# Route the listed trunks alone, around the held ones
set guides [set_guides_aside $repaired]
set obstructions [block_lower_layers $trunks $names]
set locked [hold_trunks $others]
foreach net $repaired {
  odb::dbWire_destroy [$net getWire]
}
detailed_route -no_pin_access -output_drc $out/trunks_repair_drc.rpt -output_maze $out/trunks_repair_maze.log -verbose 1
release_trunks $others
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set stubs [check_trunks $trunks "routed again"]
set antennas [check_antennas -report_file $out/trunks_repair_antenna.rpt]
puts "trunks: $antennas antenna violations on the trunks"

# Lift the obstructions and give the other nets their guides back
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $guides
file rename -force $out/${design}_trunks.odb $out/${design}_trunks_first.odb
write_db $out/${design}_trunks.odb
