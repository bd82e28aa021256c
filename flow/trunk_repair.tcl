# Calw-ME clock trunk repair
#
# Routes again, in a session of its own, each trunk that the trunk route left with a wire over
# 1 um below Metal4 or over the antenna ratio. Its access points are also parted on Metal3 from
# the neighbouring points 0.9 to 1.2 um away in the same row, such as the two pins of a delay
# buffer, whose merged windows let the router run Metal3 from one pin past the other. A trunk
# over the antenna ratio first gets a diode beside each pin over it. The other trunks are held
# as special wires. With no such trunk, the trunk route's database stands unchanged.

source flow/settings.tcl
source build/mfg/rules.tcl
source flow/trunks.tcl
set out build/route
set round $::env(TRUNK_ROUND)
set_thread_count $threads
read_db $out/${design}_trunks.odb
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
set trunks [trunk_nets]

# Find the trunk pins over the antenna ratio
set report $out/trunks_repair_${round}_antenna_first.rpt
set violations [check_antennas -report_file $report]
set pins [antenna_pins $report]
if {[llength $pins] < $violations} {
  error "trunks: $violations antenna violations, but [llength $pins] pins found in $report"
}

# Put a diode beside each, because the route stage holds trunks as special wires while it
# adds diodes. The other cells stay where they are.
if {[llength $pins]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set index 0
  set antenna_nets {}
  foreach pin $pins {
    lassign $pin net_name inst_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set diode [odb::dbInst_create $block $diode_master trunkdiode_${round}_[incr index]]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    dict lappend antenna_nets $net_name [list $net $inst $diode]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match trunkdiode_${round}_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Give each diode the access points of a placed diode of the same orientation, since a new
  # pin access would move every pin's access points off the held trunks' wires. Rows share the
  # tracks' offset, so the points fit at any site.
  set access [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode_master && ![string match trunkdiode_${round}_* [$inst getName]]} {
      dict set access [$inst getOrient] $inst
    }
  }
  foreach entry [concat {*}[dict values $antenna_nets]] {
    set diode [lindex $entry 2]
    if {![dict exists $access [$diode getOrient]]} {
      error "trunks: no placed $antenna_cell in orientation [$diode getOrient] to take access points from"
    }
    set reference [dict get $access [$diode getOrient]]
    $diode setPinAccessIdx [$reference getPinAccessIdx]
    set term [$diode findITerm A]
    foreach point [[$reference findITerm A] getPrefAccessPoints] {
      $term setAccessPoint [$point getMPin] $point
    }
  }

  # Guide each net from its pin to the diode on the trunk layers
  foreach entry [concat {*}[dict values $antenna_nets]] {
    lassign $entry net inst diode
    set box [$inst getBBox]
    set diode_box [$diode getBBox]
    set margin 2000
    set guide [odb::Rect]
    $guide init [expr {min([$box xMin], [$diode_box xMin]) - $margin}] [expr {min([$box yMin], [$diode_box yMin]) - $margin}] \
      [expr {max([$box xMax], [$diode_box xMax]) + $margin}] [expr {max([$box yMax], [$diode_box yMax]) + $margin}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} via {Metal3 Metal4 Metal5 Metal5} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $guide 0
    }
  }
  puts "trunks: [llength $pins] antenna diodes put beside trunk pins over the ratio"
}

set repaired {}
set others {}
foreach net $trunks {
  if {[net_stubs $net] || ([info exists antenna_nets] && [dict exists $antenna_nets [$net getName]])} {
    lappend repaired $net
  } else {
    lappend others $net
  }
}
if {![llength $repaired]} {
  puts "trunks: round $round, no trunk to route again"
  exit
}
set names [lmap net $repaired {$net getName}]
puts "trunks: round $round, routing [llength $repaired] trunks again: [lrange $names 0 9]"

# Route the listed trunks alone, around the held ones
set guides [set_guides_aside $repaired]
set obstructions [block_lower_layers $trunks $names]
set preferred {}
foreach net $others {
  foreach term [$net getITerms] {
    lappend preferred [list $term [$term getPrefAccessPoints]]
  }
}
set locked [hold_trunks $others]
foreach net $repaired {
  odb::dbWire_destroy [$net getWire]
}
detailed_route -no_pin_access -output_drc $out/trunks_repair_${round}_drc.rpt -output_maze $out/trunks_repair_${round}_maze.log -verbose 1
release_trunks $others

# Give the held trunks' pins back the access points that holding them cleared, for the next round
foreach entry $preferred {
  lassign $entry term points
  foreach point $points {
    $term setAccessPoint [$point getMPin] $point
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set stubs [check_trunks $trunks "routed again"]
set antennas [check_antennas -report_file $out/trunks_repair_${round}_antenna.rpt]
puts "trunks: $antennas antenna violations on the trunks"

# Lift the obstructions and give the other nets their guides back
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $guides
file rename -force $out/${design}_trunks.odb $out/${design}_trunks_before_${round}.odb
write_db $out/${design}_trunks.odb
