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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_boxes [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
proc over_new_cell {x0 y0 x1 y1} {
  global new_boxes row_height
  for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
    if {![dict exists $new_boxes $row]} continue
    foreach span [dict get $new_boxes $row] {
      if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
        return 1
      }
    }
  }
  return 0
}
set reach [expr {[$block getDbUnitsPerMicron] / 4}]
set trunk_names {}
foreach net [trunk_nets] {
  dict set trunk_names [$net getName] 1
}
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_names [$net getName]]} continue
  set layer ""
  set last ""
  set over 0
  foreach item [wire_items [$net getWire]] {
    switch [lindex $item 0] {
      path {
        set layer [[lindex $item 1] getName]
        set last ""
      }
      point {
        lassign $item kind x y
        if {$last ne "" && $layer in {Metal1 Metal2}} {
          lassign $last x0 y0
          if {[over_new_cell [expr {min($x, $x0) - $reach}] [expr {min($y, $y0) - $reach}] [expr {max($x, $x0) + $reach}] [expr {max($y, $y0) + $reach}]]} {
            set over 1
            break
          }
        }
        set last [list $x $y]
      }
      techvia - via {
        set via [lindex $item 1]
        if {$last ne "" && [[$via getBottomLayer] getName] in {Metal1 Metal2}} {
          lassign $last x y
          if {[over_new_cell [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]} {
            set over 1
            break
          }
        }
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }
  }
  if {$over} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco1: $taken released wires over new cells taken up"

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
