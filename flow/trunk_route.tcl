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
set held {}
foreach net $trunks {
  dict set held [$net getName] 1
}
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $held [$net getName]]} continue
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    odb::dbGuide_destroy $guide
  }
}
puts "trunks: [llength $guides] guides of other nets set aside"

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
    lappend points [list $x $y $half]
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
set parted 0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x y half
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}]"
      if {![dict exists $grid $key]} continue
      foreach j [dict get $grid $key] {
        if {$j <= $i} continue
        lassign [lindex $points $j] other_x other_y other_half
        set reach [expr {$half + $other_half}]
        set apart_x [expr {abs($other_x - $x)}]
        set apart_y [expr {abs($other_y - $y)}]
        if {$apart_x >= $reach || $apart_y >= $reach} continue
        if {max($apart_x, $apart_y) < 1200} continue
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
puts "trunks: $points access points, [llength $obstructions] obstructions on Metal2 and Metal3"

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
foreach guide $guides {
  lassign $guide net layer via_layer box congested to_term jumper
  set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $restored setIsConnectedToTerm $to_term
  $restored setIsJumper $jumper
}
write_db $out/${design}_trunks.odb
