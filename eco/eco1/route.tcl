# Calw-ME ECO 1 route

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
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

# Route the changed nets, with every other net held as special wires, trunks included, so that
# the router neither re-reads nor moves a released wire
set end_iteration 20
proc route_changed {label} {
  global out end_iteration
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      lappend held $net
    } else {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
  }
  set locked [hold_trunks $held]
  global_route -congestion_report_file $out/${label}_congestion.rpt -verbose
  detailed_route -output_drc $out/${label}_drc.rpt -output_maze $out/${label}_maze.log \
    -droute_end_iter $end_iteration -verbose 1
  release_trunks $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr bare
    }
  }
  puts "eco1: $label, [llength $held] nets held, $bare connected nets without wire"
  if {$bare} {
    error "eco1: $bare nets were left unrouted"
  }
}

# Read the router's violations and the nets that they name
proc route_violations {report} {
  set count 0
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^(\w+):(.*)$} $source -> kind name]} {
          if {$kind eq "net"} {
            dict set nets $name 1
          }
        } else {
          dict set nets $source 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

# Take up the released wires that run over a new cell on Metal1 or Metal2, or land a via
# there, since a new cell under a held wire may have no way to its pins
set start {}
set handle [open $out/start_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set space [string last " " $line]
  dict set start [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $handle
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

# Repair antennas on the new wires
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  set before [routed_state]
  repair_antennas $antenna_cell -iterations $antenna_iterations
  detailed_placement
  check_placement -verbose
  global_connect
  unroute_changed $before antenna
  route_changed antenna_$round
  lassign [route_violations $out/antenna_${round}_drc.rpt] violations names
  puts "eco1: antenna round $round, $violations routing violations"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco1: $antennas antenna violations left"
check_trunks [trunk_nets] "ECO routed"

# Fill the rows again and unlock the released cells
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# List what the ECO added and removed, for the frozen comparison
set start {}
set handle [open $out/start_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set space [string last " " $line]
  dict set start [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $handle
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set removed {}
dict for {name master} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name $master]
  }
}
foreach {file list} [list added.txt $added removed.txt $removed] {
  set handle [open $out/$file w]
  puts $handle "# Cells that ECO 1 [file rootname $file], written by eco/eco1/route.tcl: instance master"
  foreach item [lsort -index 0 $list] {
    puts $handle [join $item " "]
  }
  close $handle
}
set kinds {}
foreach item [concat $added $removed] {
  dict incr kinds [expr {[string match sg13g2_fill_* [lindex $item 1]] ? "fill" : [string match sg13g2_antenna* [lindex $item 1]] ? "antenna" : "logic"}]
}
puts "eco1: cells added [llength $added], removed [llength $removed], by kind $kinds"

# Write the database, the DEF for stream-out and the netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Report timing on extracted wires at both corners, extracted in a process of its own
read_extracted_parasitics $out/$design.odb $out/$design
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set summary [open $out/eco1.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
close $summary
puts [read [open $out/eco1.rpt]]
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
