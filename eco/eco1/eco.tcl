# Calw-ME ECO 1 on the routed database

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
read_db build/final/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
source $out/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8
set flop_master sg13g2_sdfrbpq_1
set buffer_master sg13g2_buf_1

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_point {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [center [$term getInst]]
    }
  }
  return {}
}

# Equal nets nearest a point first, those that no buffer drives ahead of the rest, since a
# buffered copy may sit behind hold delay buffers
proc nearest_first {nets point} {
  set ranked {}
  foreach net $nets {
    set at [driver_point $net]
    if {$at eq ""} continue
    set buffered 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    lappend ranked [list [expr {$buffered * 1000000000 + [distance $at $point]}] $net]
  }
  return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}

proc new_inst {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not create $name ($master)"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# Record the routed state and lock every released cell. The routing step unlocks every locked
# cell again, so none may be locked at the start.
set state [routed_state]
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    error "eco1: [$inst getName] is locked in the start database"
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released [$inst getName]
  }
}
puts "eco1: [llength $released] released cells locked"

# Find where each patched writer sits, from its changed registers
set scope_points {}
foreach register $eco1_registers {
  lassign $register name kind master
  if {$kind ne "changed"} continue
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: register $name is not in the database"
  }
  dict lappend scope_points [string range $name 0 [expr {[string last . $name] - 1}]] [center $inst]
}
set scope_center {}
dict for {scope points} $scope_points {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set scope_center $scope [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  puts [format "eco1: %s changes %d registers around (%.1f, %.1f) um" $scope [llength $points] \
    [expr {$x / [llength $points] / double($units)}] [expr {$y / [llength $points] / double($units)}]]
}

# Create the new nets and cells near their writer
set nets {}
set loads_of {}
set old_inputs {}
foreach {name scope candidates} $eco1_reused {
  dict set nets $name [list reused $scope [lmap candidate $candidates {
    set net [$block findNet [odb_name $candidate]]
    if {$net eq "NULL"} {
      error "eco1: net $candidate is not in the database"
    }
    set net
  }]]
}
set created {}
foreach cell $eco1_cells {
  lassign $cell name master scope pins
  set inst [new_inst $master $name [dict get $scope_center $scope]]
  lappend created $inst
  foreach {pin net} $pins {
    if {![dict exists $nets $net]} {
      dict set nets $net [list new $scope [odb::dbNet_create $block $net]]
    }
    set term [$inst findITerm $pin]
    dict lappend loads_of $net $term
  }
}
puts "eco1: [llength $created] logic cells created"

# Add the new registers as scan flops, clocked like the released registers of their clock
set new_flops {}
foreach register $eco1_registers {
  lassign $register name kind master d_net reset_net q_net mates
  if {$kind eq "changed"} {
    set inst [$block findInst [odb_name $name]]
    lappend old_inputs [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
  } else {
    set scope [string range $name 0 [expr {[string last . $name] - 1}]]
    set inst [new_inst $flop_master [odb_name $name] [dict get $scope_center $scope]]
    lappend created $inst
    lappend new_flops [list $inst $mates]
    if {![dict exists $nets $q_net]} {
      dict set nets $q_net [list new $scope [odb::dbNet_create $block $q_net]]
    }
    dict lappend loads_of $q_net [$inst findITerm Q]
    dict lappend loads_of $reset_net [$inst findITerm RESET_B]
  }
  dict lappend loads_of $d_net [$inst findITerm D]
  if {![dict exists $nets $d_net]} {
    error "eco1: the D net of $name is neither new nor released"
  }
}
puts "eco1: [llength $new_flops] registers added"

# Connect loads to the nearest of several equal nets that has room for them. Where none has,
# a buffer takes them, fed from the nearest net with a free load, or else from the nearest net,
# which then hands one of its own loads to the buffer.
set buffers 0
proc attach {candidates terms point} {
  global buffers buffer_master fanout_limit antenna_cell created
  set block [ord::get_db_block]
  set ranked [nearest_first $candidates $point]
  foreach net $ranked {
    if {[loads $net] + [llength $terms] <= $fanout_limit} {
      foreach term $terms {
        $term connect $net
      }
      return $net
    }
  }
  set source [lindex $ranked 0]
  foreach net $ranked {
    if {[loads $net] < $fanout_limit} {
      set source $net
      break
    }
  }
  set buffer [new_inst $buffer_master eco1_fanout_$buffers $point]
  lappend created $buffer
  set target [odb::dbNet_create $block eco1_fanout_net_$buffers]
  incr buffers
  if {[loads $source] >= $fanout_limit} {
    set moved ""
    foreach term [$source getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $antenna_cell} {
        set moved $term
      }
    }
    $moved disconnect
    $moved connect $target
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $target
  foreach term $terms {
    $term connect $target
  }
  return $target
}

# Connect the new nets, and give each released net its new loads within the fanout limit
dict for {name entry} $nets {
  lassign $entry kind scope object
  set terms [expr {[dict exists $loads_of $name] ? [dict get $loads_of $name] : {}}]
  if {$kind eq "new"} {
    foreach term $terms {
      $term connect $object
    }
    continue
  }
  set inputs [lsearch -all -inline -not [lmap term $terms {expr {[$term isOutputSignal] ? "" : $term}}] {}]
  if {[llength $inputs]} {
    attach $object $inputs [dict get $scope_center $scope]
  }
}
puts "eco1: $buffers buffers added for the fanout limit"

# Hang each new flop on a leaf net of its clock with a free load, nearest first. Every leaf
# of the root that clocks the released registers of the same clock is balanced with them.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[lindex [lsearch -all -inline -not [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}] 0] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}
set roots {}
foreach entry $new_flops {
  lassign $entry inst mates
  set mate_inst [$block findInst [odb_name [lindex $mates 0]]]
  dict set roots [[clock_root [[$mate_inst findITerm CLK] getNet]] getName] 1
}
set clock_leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [string match *dfrbp* [[[$term getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks && [dict exists $roots [[clock_root $net] getName]]} {
    lappend clock_leaves $net
  }
}
puts "eco1: [llength $clock_leaves] leaf nets under [dict keys $roots]"
foreach entry $new_flops {
  lassign $entry inst mates
  set chosen ""
  foreach net [nearest_first $clock_leaves [center $inst]] {
    if {[loads $net] < $fanout_limit} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "eco1: no leaf net of the clock of [$inst getName] has a free load"
  }
  [$inst findITerm CLK] connect $chosen
  puts "eco1: [$inst getName] clocked from [$chosen getName]"
}

# Stitch the new flops of each writer into the chain of the nearest released scan flop, after it
set chains {}
set chain_file [open build/place/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $chain_file
set by_scope {}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set name [string map {\\ ""} [$inst getName]]
  dict lappend by_scope [string range $name 0 [expr {[string last . $name] - 1}]] $inst
}
set enable_nets {}
foreach net [$block getNets] {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCE"} {
      lappend enable_nets $net
      break
    }
  }
}
dict for {scope insts} $by_scope {
  set point [dict get $scope_center $scope]
  set best ""
  dict for {chain members} $chains {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      lassign [lindex $members $position] name clock
      if {$clock ne "clk"} continue
      set inst [$block findInst [odb_name $name]]
      set gap [distance [center $inst] $point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $position $inst]
      }
    }
  }
  lassign $best gap chain position previous
  lassign [lindex [dict get $chains $chain] [expr {$position + 1}]] next_name
  set next [$block findInst [odb_name $next_name]]
  set scan_net [[$previous findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  foreach inst $insts {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
  }
  [$next findITerm SCD] connect $scan_net
  set members [dict get $chains $chain]
  set members [linsert $members [expr {$position + 1}] {*}[lmap inst $insts {list [string map {\\ ""} [$inst getName]] clk}]]
  dict set chains $chain $members
  puts [format "eco1: %d flops of %s stitched into chain %d after %s, %.1f um away" [llength $insts] $scope $chain \
    [$previous getName] [expr {$gap / double($units)}]]

  # Take the scan enable from the nearest enable net with free loads
  attach $enable_nets [lmap inst $insts {$inst findITerm SCE}] $point
}
set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# Scan chains of calw_me after ECO 1, written by eco/eco1/eco.tcl"
puts $chain_file "# chain position instance clock; position 0 follows scan_in, the last drives scan_out"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
}
close $chain_file

# The logic that only the old extra-beat counters read drives nothing now. It stays in place,
# unloaded, since the change does not need its removal: sweeping it would take 88 start cells
# out and reroute the nets that feed them. ECO1_SWEEP=1 sweeps it, as run 18 did.
set sweep [expr {[info exists ::env(ECO1_SWEEP)] && $::env(ECO1_SWEEP) eq "1"}]
set removed {}
set unloaded {}
set work $old_inputs
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set diodes {}
  set live 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend diodes $inst
    } elseif {[$term isInputSignal] && [lsearch -exact $unloaded $inst] < 0} {
      set live 1
    }
  }
  if {$live || $driver eq "" || [string match eco1_* [$driver getName]]} continue
  if {![regexp {^sg13g2_(a2|o2|nand|nor|and|or|xor|xnor|inv|buf|mux)} [[$driver getMaster] getName]]} continue
  if {!$sweep} {
    # Left in place: a driver is unloaded once every cell that it feeds is
    if {[lsearch -exact $unloaded $driver] >= 0} continue
    lappend unloaded $driver
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend work [$term getNet]
      }
    }
    continue
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend work [$term getNet]
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
if {$sweep} {
  puts "eco1: [llength $removed] cells removed with the logic that no register reads"
} else {
  puts "eco1: [llength $unloaded] cells of the logic that no register reads left in place, unloaded"
}

# Pull each new cell towards the cells that it connects to, starting from its writer, so that
# legalization puts it next to the logic that it joins. Clock, reset and scan enable nets
# have no say, and released cells stay where they are.
set targets {}
foreach inst $created {
  dict set targets $inst [center $inst]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $created {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      if {[llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set at [expr {[dict exists $targets $neighbour] ? [dict get $targets $neighbour] : [center $neighbour]}]
        incr x [lindex $at 0]
        incr y [lindex $at 1]
        incr count
      }
    }
    if {$count} {
      dict set targets $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
dict for {inst point} $targets {
  lassign $point x y
  $inst setLocation $x $y
}

# Index the fill cells within 100 um of a new cell by row, each row in the order of x
set bucket [expr {25 * $units}]
set buckets {}
dict for {cell point} $targets {
  dict lappend buckets "[expr {[lindex $point 0] / $bucket}] [expr {[lindex $point 1] / $bucket}]" $point
}
set fill_rows {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
  set at [center $inst]
  set bx [expr {[lindex $at 0] / $bucket}]
  set by [expr {[lindex $at 1] / $bucket}]
  set near 0
  for {set dx -4} {$dx <= 4 && !$near} {incr dx} {
    for {set dy -4} {$dy <= 4 && !$near} {incr dy} {
      if {[dict exists $buckets "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
        set near 1
      }
    }
  }
  if {$near} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Map the released wires and vias on Metal1 and Metal2 near the new cells by row. A cell placed
# under one of them may find no way to its pins while the wire is held, so such places cost
# more than free ones nearby.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set rows_near {}
dict for {y cells} $fill_rows {
  dict set rows_near [expr {($y - $row_base) / $row_height}] 1
}
set covered {}
set via_reach [expr {$units / 2}]
proc cover {x0 y0 x1 y1} {
  global covered row_base row_height rows_near
  for {set row [expr {($y0 - $row_base) / $row_height}]} {$row <= ($y1 - $row_base) / $row_height} {incr row} {
    if {[dict exists $rows_near $row]} {
      dict lappend covered $row [list $x0 $x1]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set layer ""
  set last ""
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
          cover [expr {min($x, $x0) - $via_reach}] [expr {min($y, $y0) - $via_reach}] [expr {max($x, $x0) + $via_reach}] [expr {max($y, $y0) + $via_reach}]
        }
        set last [list $x $y]
      }
      techvia - via {
        set via [lindex $item 1]
        if {$last ne "" && [[$via getBottomLayer] getName] in {Metal1 Metal2}} {
          lassign $last x y
          cover [expr {$x - $via_reach}] [expr {$y - $via_reach}] [expr {$x + $via_reach}] [expr {$y + $via_reach}]
        }
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }
  }
}
dict for {row spans} $covered {
  dict set covered $row [lsort -integer -index 0 $spans]
}
set wire_penalty [expr {1000 * $units}]
puts "eco1: released wires mapped on [dict size $covered] rows near the new cells"

# Split a span into the pieces that no mapped wire crosses
proc clear_pieces {x0 x1 y} {
  global covered row_base row_height
  set row [expr {($y + $row_height / 2 - $row_base) / $row_height}]
  if {![dict exists $covered $row]} {
    return [list [list $x0 $x1]]
  }
  set pieces {}
  set start $x0
  foreach span [dict get $covered $row] {
    lassign $span c0 c1
    if {$c1 <= $start} continue
    if {$c0 >= $x1} break
    if {$c0 > $start} {
      lappend pieces [list $start $c0]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend pieces [list $start $x1]
  }
  return $pieces
}

# Find the place nearest a target for a cell of the given width, in a gap that earlier cells
# left, or in a run of abutting fill cells
proc place_cost {left width y height target} {
  return [expr {abs($left + $width / 2 - [lindex $target 0]) + abs($y + $height / 2 - [lindex $target 1])}]
}
proc fit {x0 x1 width target} {
  global site_width
  set left [expr {min(max([lindex $target 0] - $width / 2, $x0), $x1 - $width)}]
  return [expr {$x0 + ($left - $x0) / $site_width * $site_width}]
}
proc best_place {target width height} {
  global gaps fill_rows wire_penalty site_width
  set best ""
  set index 0
  foreach gap $gaps {
    lassign $gap x0 x1 y
    if {$x1 - $x0 >= $width} {
      set left [fit $x0 $x1 $width $target]
      set cost [place_cost $left $width $y $height $target]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost gap $index $left $y]
      }
    }
    incr index
  }
  dict for {y cells} $fill_rows {
    if {$best ne "" && abs($y + $height / 2 - [lindex $target 1]) >= [lindex $best 0]} continue
    set runs {}
    foreach cell $cells {
      lassign $cell x0 x1
      if {[llength $runs] && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set left [fit $x0 $x1 $width $target]
      set cost [expr {[place_cost $left $width $y $height $target] + $wire_penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost fill {} $left $y]
      }
      foreach piece [clear_pieces $x0 $x1 $y] {
        lassign $piece p0 p1
        set p0 [expr {$x0 + ($p0 - $x0 + $site_width - 1) / $site_width * $site_width}]
        if {$p1 - $p0 < $width} continue
        set left [fit $p0 $p1 $width $target]
        set cost [place_cost $left $width $y $height $target]
        if {$cost < [lindex $best 0]} {
          set best [list $cost fill {} $left $y]
        }
      }
    }
  }
  return $best
}

# Take a span out of a gap or out of the fill cells, and keep what is left over as gaps
proc take_span {kind index left width y} {
  global gaps fill_rows removed fill_removed
  if {$kind eq "gap"} {
    lassign [lindex $gaps $index] x0 x1
    set gaps [lreplace $gaps $index $index]
  } else {
    set kept {}
    set x0 ""
    foreach cell [dict get $fill_rows $y] {
      lassign $cell cx0 cx1 inst
      if {$cx1 <= $left || $cx0 >= $left + $width} {
        lappend kept $cell
        continue
      }
      if {$x0 eq ""} {
        set x0 $cx0
      }
      set x1 $cx1
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      incr fill_removed
    }
    dict set fill_rows $y $kept
  }
  if {$left > $x0} {
    lappend gaps [list $x0 $left $y]
  }
  if {$x1 > $left + $width} {
    lappend gaps [list [expr {$left + $width}] $x1 $y]
  }
}

# Place the new cells one by one next to the cells that they connect to, the flops first and then
# outwards from the released logic, so that connected cells sit together. Fill cells are taken
# out only where a cell goes.
proc neighbours_at {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    if {[llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([dict exists $placed $neighbour] && ![dict get $placed $neighbour])} continue
      lassign [center $neighbour] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  return [list $count $x $y]
}
set placed {}
foreach inst $created {
  dict set placed $inst 0
}
set order [lmap entry $new_flops {lindex $entry 0}]
set level {}
foreach inst $order {
  dict set level $inst 1
}
foreach inst $created {
  if {[dict exists $level $inst]} continue
  lassign [neighbours_at $inst $placed] count
  if {$count} {
    lappend order $inst
    dict set level $inst 1
  }
}
for {set next 0} {$next < [llength $order]} {incr next} {
  foreach term [[lindex $order $next] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $placed $neighbour] && ![dict exists $level $neighbour]} {
        lappend order $neighbour
        dict set level $neighbour 1
      }
    }
  }
}
foreach inst $created {
  if {![dict exists $level $inst]} {
    lappend order $inst
  }
}
set padded_sites [expr {$mfg_padding_sites * $site_width}]

# Keep two free sites on either side of every new cell, so that the router finds a way to the
# pins of packed new cells between the held wires
set spacing_sites 0
set gaps {}
set fill_removed 0
set placed_count 0
foreach inst $order {
  lassign [neighbours_at $inst $placed] count x y
  set target [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $targets $inst]}]
  set master [$inst getMaster]
  set pad [expr {[lsearch -exact $mfg_padded_masters [$master getName]] >= 0 ? $padded_sites : 0}]
  set pad [expr {$pad + $spacing_sites * $site_width}]
  set width [expr {[$master getWidth] + 2 * $pad}]
  set best [best_place $target $width [$master getHeight]]
  if {$best eq ""} {
    error "eco1: no room within 100 um for [$inst getName]"
  }
  lassign $best cost kind index left y
  take_span $kind $index $left $width $y
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [expr {$left + $pad}] $y
  dict set placed $inst 1
  if {[incr placed_count] % 100 == 0} {
    puts "eco1: $placed_count new cells placed, $fill_removed fill cells taken out"
  }
}
puts "eco1: [llength $created] new cells placed next to their neighbours, $fill_removed fill cells taken out"

# Leave room for the repair's buffers and the antenna diodes: free ten sites next to every
# fourth new cell
set spare_width [expr {10 * $site_width}]
set index 0
foreach inst $created {
  if {[incr index] % 4} continue
  set best [best_place [center $inst] $spare_width [[$inst getMaster] getHeight]]
  if {$best ne "" && [lindex $best 1] eq "fill"} {
    lassign $best cost kind position left y
    take_span $kind $position $left $spare_width $y
  }
}
puts "eco1: $fill_removed fill cells taken out in all, [llength $gaps] gaps left free"

# Legalize the new cells with the padding rule
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
detailed_placement
check_placement -verbose

# Repair slew, capacitance and fanout on the new nets only
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
unset_dont_touch [get_nets eco1_*]
unset_dont_touch [get_cells eco1_*]
unset_dont_touch [get_cells *.held_extra*]
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Repair setup on the new paths, with a margin for the routes that the placement estimate cannot
# see (routed slack came out 0.47 ns below the estimate). The released nets that got new loads
# may be buffered, but no released cell changes, and clock and scan enable nets stay as they are.
# Without buffers on released nets the repair reached only -0.378 ns. It may string a chain of
# buffers on one net, which fix.tcl takes out again after routing.
foreach inst [get_cells eco1_*] {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match eco1_* [get_full_name $net]]} continue
    if {[get_property $pin name] in {SCE SCD CLK RESET_B}} continue
    unset_dont_touch $net
  }
}
report_worst_slack -max -digits 3
set eco_setup_margin 0.6
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -verbose
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# Give each cell that the repairs added or resized a place of its own near where the repair put
# it, as the new cells got theirs: between the locked cells the legalizer alone found no room
# for some of them (DPL-0036)
set repaired 0
set unplaced 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed [list $inst ""]
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed [list $inst [dict get $masters_before $name]]
  }
}
foreach entry $changed {
  lassign $entry inst old_master
  if {[$inst getPlacementStatus] ne "PLACED"} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  if {$old_master ne ""} {
    # A resized cell leaves its old place free
    set box [$inst getBBox]
    lappend gaps [list [$box xMin] [expr {[$box xMin] + [[$db findMaster $old_master] getWidth]}] [$box yMin]]
  }
  set pad [expr {[lsearch -exact $mfg_padded_masters [$master getName]] >= 0 ? $padded_sites : 0}]
  set width [expr {[$master getWidth] + 2 * $pad}]
  set best [best_place [center $inst] $width [$master getHeight]]
  if {$best eq ""} {
    incr unplaced
    continue
  }
  lassign $best cost kind index left y
  take_span $kind $index $left $width $y
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [expr {$left + $pad}] $y
  incr repaired
}
puts "eco1: $repaired cells that the repairs added or resized placed, $unplaced left to the legalizer"
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# Take the wires off every net that the change touched, and save the placed change with the
# start's cell list, for the routing step
unroute_changed $state eco1
lassign $state pins_before places_before
set handle [open $out/start_cells.txt w]
puts $handle "# Cells of release 1.0's final database, written by eco/eco1/eco.tcl: instance master"
dict for {name place} $places_before {
  puts $handle "$name [lindex $place 3]"
}
close $handle
write_db $out/${design}_placed.odb
