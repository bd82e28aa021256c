# Procedures for changes to a routed database: find the nets that a change touched and take
# their wires off, so that the next global_route -end_incremental and detailed_route route
# them again while every other wire stays.

# Each net's pins, and each instance's place and master
proc routed_state {} {
  set block [ord::get_db_block]
  set pins {}
  foreach net [$block getNets] {
    set terms {}
    foreach term [$net getITerms] {
      lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $pins $places]
}

# Take the wires off every net whose pins changed, or one of whose cells moved or changed, since
# the state was taken. Returns the number of nets unrouted.
proc unroute_changed {state label} {
  lassign $state pins_before places_before
  lassign [routed_state] pins_after places_after
  set block [ord::get_db_block]
  set touched {}
  dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      dict set touched $name 1
    }
  }
  set moved 0
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    incr moved
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "$label: $moved cells new, moved or changed, [dict size $touched] nets touched, $unrouted wires taken off"
  return $unrouted
}

# Lock the trunk cells again after repair_antennas, which leaves every cell whose pin it repaired
# PLACED, locked or not, so that the next legalization may move a trunk cell off its held wire
proc lock_trunk_cells {places} {
  set locked 0
  foreach entry $places {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr locked
    }
  }
  if {$locked} {
    puts "trunks: $locked trunk cells locked again after the antenna repair"
  }
  return $locked
}

# Put back each locked trunk cell that a legalization moved, lock it harder and legalize the
# rest around it, since its held trunk wire stays where the cell was. Returns the number put back.
proc restore_trunk_cells {places} {
  set restored 0
  foreach entry $places {
    lassign $entry inst place orient
    if {[$inst getLocation] eq $place && [$inst getOrient] eq $orient} continue
    puts "trunks: [$inst getName] moved to [$inst getLocation], put back at $place"
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setOrient $orient
    $inst setPlacementStatus LOCKED
    incr restored
  }
  if {$restored} {
    detailed_placement
  }
  return $restored
}
