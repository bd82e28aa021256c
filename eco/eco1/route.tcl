# Calw-ME ECO 1 route

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
source eco/eco1/procs.tcl
read_db $out/${design}_placed.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set block [ord::get_db_block]

# Clear the dont-touch marks that the edit step's repair set, so that antenna repair may connect
# diodes and the final database carries none
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Take up the released wires that run over a new cell on Metal1 or Metal2, or land a via
# there, since a new cell under a held wire may have no way to its pins
set start [start_cells $out/start_cells.txt]
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco1: [take_up_wires_over $new_cells] released wires over new cells taken up"

# Route in rounds. A violation that the router cannot clear lies between a new wire and held
# ones, so the released nets that it names lose their wires and are routed again with the
# new ones.
for {set round 1} {$round <= 3} {incr round} {
  route_changed route_$round
  lassign [route_violations $out/route_${round}_drc.rpt] violations names
  puts "eco1: routing round $round, $violations violations naming [llength $names] nets"
  if {$violations == 0} break
  set taken 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco1: $taken wires taken off for the next round"
}
if {$violations} {
  puts "eco1: $violations routing violations left after $round rounds"
}
write_db $out/${design}_routed.odb
