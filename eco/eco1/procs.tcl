# Calw-ME ECO 1 routing procedures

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

# Take out the fill cell nearest each gate that a violating net drives, so that the diodes that
# repair_antennas puts there can be legalized while every released cell is locked
proc free_for_diodes {report} {
  global fill_cells antenna_cell
  set block [ord::get_db_block]
  set diode_width [[[ord::get_db] findMaster $antenna_cell] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_cells [$master getName]] < 0 || [$master getWidth] < $diode_width} continue
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $row_height}] [list $x $inst]
  }
  set gates {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> name]} {
      dict set gates $name 1
    }
  }
  close $file
  set freed 0
  foreach name [dict keys $gates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set nearest ""
    foreach offset {0 -1 1 -2 2 -3 3} {
      if {![dict exists $rows [expr {$row + $offset}]]} continue
      foreach item [dict get $rows [expr {$row + $offset}]] {
        lassign $item fx filler
        set gap [expr {abs($fx - $x) + abs($offset) * $row_height}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $filler [expr {$row + $offset}] $item]
        }
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest gap filler filler_row item
    dict set rows $filler_row [lsearch -all -inline -not -exact [dict get $rows $filler_row] $item]
    odb::dbInst_destroy $filler
    incr freed
  }
  puts "eco1: $freed fill cells taken out next to [dict size $gates] gates of violating nets"
}

# Cells of the start database, as eco.tcl listed them
proc start_cells {file} {
  set start {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set space [string last " " $line]
    dict set start [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
  }
  close $handle
  return $start
}

# Take the wires off the released nets that run over one of the given cells on Metal1 or Metal2,
# or land a via there, trunks aside, so that the router can reach those cells' pins. Returns the
# number of wires taken up.
proc take_up_wires_over {cells} {
  global new_boxes row_height
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set new_boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend new_boxes [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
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
  return $taken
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
