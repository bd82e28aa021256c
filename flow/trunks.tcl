# Calw-ME clock trunk procedures

# Clock nets from clk and hclk between the root and the last buffer level: a net is a trunk when
# a load is a tree buffer or inverter, or a clock gate whose output net is a trunk
proc trunk_nets {} {
  set block [ord::get_db_block]
  set order {}
  set buffered {}
  set gated {}
  set pending [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$net getName]
    if {[dict exists $buffered $name]} continue
    lappend order $net
    dict set buffered $name 0
    dict set gated $name {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        dict set buffered $name 1
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
        dict set buffered $name 1
        set output [$inst findITerm Y]
      } elseif {[string match *lgcp* $master]} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          dict lappend gated $name [[$output getNet] getName]
        }
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }

  # Judge the nets from the leaves up, so that a gate's output net is judged before its input
  set trunk {}
  foreach net [lreverse $order] {
    set name [$net getName]
    set is_trunk [dict get $buffered $name]
    foreach output [dict get $gated $name] {
      if {[dict get $trunk $output]} {
        set is_trunk 1
      }
    }
    dict set trunk $name $is_trunk
  }
  set trunks {}
  foreach net $order {
    if {[dict get $trunk [$net getName]]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Take the guides off every net that is neither special nor in the list, and return them
proc set_guides_aside {nets} {
  set kept {}
  foreach net $nets {
    dict set kept [$net getName] 1
  }
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
  }
  puts "trunks: [llength $guides] guides of other nets set aside"
  return $guides
}

# Give the nets the guides that set_guides_aside took
proc restore_guides {guides} {
  foreach guide $guides {
    lassign $guide net layer via_layer box congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
}

# Block Metal2 and Metal3 for the trunk router outside windows around the trunks' access points,
# and return the obstructions. Close is a list of net names whose access points are also parted
# from neighbours 0.9 to 1.2 um away in the same row, on Metal3.
proc block_lower_layers {trunks close_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set close [dict create]
  foreach name $close_names {
    dict set close $name 1
  }
  # Open a window of 1.6 um around each trunk access point and block Metal2 and Metal3
  # everywhere else. The window leaves room for the via stack and its minimum-area patches,
  # and holds no wire longer than 1 um at the 0.24 um spacing to the blockage. The ports get
  # 2 um, because the die edge leaves their patches only one side.
  set windows [odb::newSetFromRect 0 0 0 0]
  set points {}
  foreach net $trunks {
    foreach point [net_access_points $net] {
      lassign $point x y kind
      set half [expr {$kind eq "port" ? 1000 : 800}]
      set window [odb::newSetFromRect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set windows [odb::orSet $windows $window]
      lappend points [list $x $y $half [dict exists $close [$net getName]]]
    }
  }

  # Part the windows of neighbouring access points 1.2 um or more apart with a strip of 0.1 um
  # at the middle, so that no lower-metal wire runs from one window into the next. Merged windows
  # let the router lay Metal3 wires of 1.44 um between neighbouring clock gates. Each side keeps
  # 0.55 um or more from its point, room for a via and its minimum-area patch at the blockage
  # spacing.
  set strip 100
  set bucket 4000
  set grid {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $i
  }
  set strips [odb::newSetFromRect 0 0 0 0]
  set close_strips {}
  set parted 0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y half near
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}]"
        if {![dict exists $grid $key]} continue
        foreach j [dict get $grid $key] {
          if {$j <= $i} continue
          lassign [lindex $points $j] other_x other_y other_half other_near
          set reach [expr {$half + $other_half}]
          set apart_x [expr {abs($other_x - $x)}]
          set apart_y [expr {abs($other_y - $y)}]
          if {$apart_x >= $reach || $apart_y >= $reach} continue
          if {max($apart_x, $apart_y) < 1200} {
            # Points 0.9 to 1.2 um apart in one row, such as a delay buffer's input and output,
            # are parted on Metal3 alone where a net of the list takes one of them
            if {($near || $other_near) && $apart_y == 0 && $apart_x >= 900} {
              set middle [expr {($x + $other_x) / 2}]
              lappend close_strips [list [expr {$middle - $strip / 2}] [expr {max($y - $half, $other_y - $other_half)}] \
                [expr {$middle + $strip / 2}] [expr {min($y + $half, $other_y + $other_half)}]]
            }
            continue
          }
          if {$apart_x >= $apart_y} {
            set middle [expr {($x + $other_x) / 2}]
            set bottom [expr {max($y - $half, $other_y - $other_half)}]
            set top [expr {min($y + $half, $other_y + $other_half)}]
            set box [odb::newSetFromRect [expr {$middle - $strip / 2}] $bottom [expr {$middle + $strip / 2}] $top]
          } else {
            set middle [expr {($y + $other_y) / 2}]
            set left [expr {max($x - $half, $other_x - $other_half)}]
            set right [expr {min($x + $half, $other_x + $other_half)}]
            set box [odb::newSetFromRect $left [expr {$middle - $strip / 2}] $right [expr {$middle + $strip / 2}]]
          }
          set strips [odb::orSet $strips $box]
          incr parted
        }
      }
    }
  }
  set windows [odb::subtractSet $windows $strips]
  puts "trunks: $parted neighbouring windows parted"
  set points [llength $points]
  set die [$block getDieArea]
  set blocked [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set obstructions {}
  foreach rect [odb::getRectangles $blocked] {
    foreach layer {Metal2 Metal3} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach box $close_strips {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer Metal3] {*}$box]
  }
  if {[llength $close_strips]} {
    puts "trunks: [llength $close_strips] close neighbouring windows parted on Metal3"
  }
  puts "trunks: $points access points, [llength $obstructions] obstructions on Metal2 and Metal3"
  return $obstructions
}

# Net and instance names of the pins that a check_antennas report finds over a ratio
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
      set pin $inst
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna_pins: a violation in $report before its net and pin"
      }
      if {[lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    }
  }
  close $file
  return $pins
}

# Access points of a net's cell and port pins, in database units
proc net_access_points {net} {
  set points {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set access [$term getPrefAccessPoints]
    if {![llength $access]} {
      foreach pin [[$term getMTerm] getMPins] {
        lappend access {*}[lindex [$pin getPinAccess] [$inst getPinAccessIdx]]
      }
    }
    if {![llength $access]} {
      error "trunks: [$inst getName]/[[$term getMTerm] getName] has no access point"
    }
    # Access points are kept for each orientation of a master, so only the location moves them
    foreach point $access {
      lassign [$point getPoint] px py
      lappend points [list [expr {$x + $px}] [expr {$y + $py}] cell]
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach point [$pin getAccessPoints] {
        lappend points [list {*}[lrange [$point getPoint] 0 1] port]
      }
    }
  }
  return $points
}

# Wire segments over 1 um below Metal4 in one net, as the manufacturability report counts them
proc net_stubs {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set limit [[ord::get_db_tech] getDbUnitsPerMicron]
  set stubs 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer ni {Metal4 Metal5}} {
        lassign $last x0 y0
        lassign $point x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
          incr stubs
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $stubs
}

# Wire segments over 1 um below Metal4 in the nets
proc trunk_stubs {nets} {
  return [tcl::mathop::+ 0 {*}[lmap net $nets {net_stubs $net}]]
}

# Decode a router's wire into paths, points, vias and patches. The Tcl decoder gives no patch
# corners, so they are read from the raw entries, where a patch is opcode 14 followed by its
# four corner offsets.
proc wire_items {wire} {
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend items [list path [$decoder getLayer] NULL]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset items end 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[lrange [$decoder getPoint] 0 1] ""]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list techvia [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list rect {*}[lindex $patches 0]]
      set patches [lrange $patches 1 end]
    } else {
      error "trunks: [[$wire getNet] getName] has wire opcode $op, which the hold cannot copy"
    }
  }
  return $items
}

# Turn each trunk into a special net whose special wires copy its routed wire, so that the
# router takes its shapes as fixed. The routed wire is written again as FIXED, because the
# router deletes every other wire of every net when it writes its result, special nets too.
# The pins' preferred access points are cleared, since the router skips the pins of special
# nets in pin access and would write back access points that it has since freed. The guides
# go, since the trunks are routed, and the trunks' cells are locked, since a moved cell would
# need a trunk route.
proc hold_trunks {nets} {
  set cells {}
  foreach net $nets {
    # A trunk that the ECO took its wire off, because a cell of it moved, is routed with the
    # other changed nets
    if {[$net getWire] eq "NULL"} {
      puts "trunks: [$net getName] has no wire and is routed with the other nets"
      continue
    }
    foreach term [$net getITerms] {
      $term clearPrefAccessPoints
    }
    set items [wire_items [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set swire [odb::dbSWire_create $net ROUTED]
    set last ""
    foreach item $items {
      switch [lindex $item 0] {
        path {
          lassign $item kind layer rule
          if {$rule eq "NULL"} {
            $encoder newPath $layer FIXED
            set width [$layer getWidth]
          } else {
            $encoder newPath $layer FIXED $rule
            set width [$rule getWidth]
          }
          set last ""
        }
        point {
          lassign $item kind x y ext
          if {$ext eq ""} {
            $encoder addPoint $x $y
            set ext [expr {$width / 2}]
          } else {
            $encoder addPoint $x $y $ext
          }
          if {$last ne ""} {
            trunk_segment $swire $layer $width {*}$last $x $y $ext
          }
          set last [list $x $y $ext]
        }
        techvia - via {
          set via [lindex $item 1]
          if {[lindex $item 0] eq "techvia"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia $via
          }
          lassign $last x y
          odb::dbSBox_create $swire $via $x $y COREWIRE
          set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
          set width [$layer getWidth]
        }
        rect {
          lassign $item kind x0 y0 x1 y1
          $encoder addRect $x0 $y0 $x1 $y1
          lassign $last x y
          trunk_box $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
      }
    }
    $encoder end
    $net setSpecial
    foreach term [$net getITerms] {
      dict set cells [[$term getInst] getName] [$term getInst]
    }
  }
  set locked {}
  dict for {name inst} $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  puts "trunks: [llength $nets] trunk nets held as special wires, [llength $locked] cells locked"
  return $locked
}

# Copy one segment, with its end extensions, as a special wire box
proc trunk_segment {swire layer width x0 y0 ext0 x1 y1 ext1} {
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    if {$x0 > $x1} {
      lassign [list $x1 $ext1 $x0 $ext0] x0 ext0 x1 ext1
    }
    trunk_box $swire $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]
  } else {
    if {$y0 > $y1} {
      lassign [list $y1 $ext1 $y0 $ext0] y0 ext0 y1 ext1
    }
    trunk_box $swire $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]
  }
}

# Give the router a box that it reads back exactly. It takes a special wire as a path along the
# box's long side, whose width must be even in database units, so an odd width grows by one
# manufacturing grid.
proc trunk_box {swire layer x0 y0 x1 y1} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x1 - $x0 >= $y1 - $y0} {
    if {($y1 - $y0) % 2} {
      incr y1 $grid
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $odb::dbSBox_HORIZONTAL [expr {$y1 - $y0}]
  } else {
    if {($x1 - $x0) % 2} {
      incr x1 $grid
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $odb::dbSBox_VERTICAL [expr {$x1 - $x0}]
  }
}

# Take the special wires off again, so that the trunks are ordinary nets with their FIXED wires
proc release_trunks {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  puts "trunks: [llength $nets] trunk nets released"
}

# Count the trunks without wire and their segments below Metal4, and stop if a wire is lost
proc check_trunks {nets label} {
  set bare [llength [lsearch -all -inline [lmap net $nets {$net getWire}] NULL]]
  set stubs [trunk_stubs $nets]
  puts "trunks: $label, [llength $nets] trunk nets, $bare without wire, $stubs segments over 1 um below Metal4"
  if {$bare} {
    set names [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    error "trunks: $bare trunk nets lost their wires: [lrange $names 0 9]"
  }
  return $stubs
}

# Route again around the held trunks. The router keeps the trunks as special nets from its first
# run in the session, and a trunk that is an ordinary net in the database at a later run lost its
# wire there, so each run holds them again and releases them after.
proc route_around_trunks {nets args} {
  hold_trunks $nets
  detailed_route {*}$args
  release_trunks $nets
}
