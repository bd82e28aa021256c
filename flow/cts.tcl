# Calw-ME clock tree

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/cts
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
read_db build/place/$design.odb
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites

# Estimate clock wires on the trunk layer, where the router will put them
set_wire_rc -clock -layer $clock_wire_layer

# Take the macro clock pins off the tree, so that they can be hung on it ahead of the registers
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend macro_clocks $pin
    $pin disconnect
  }
}

# Build both trees, with no more than eight loads a buffer because the Liberty limits fanout to 8
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_sink_buffer -balance_levels -repair_clock_nets -no_insertion_delay

# Split the roots of the small gated trees, which the tree builder leaves with up to 16 loads.
# Each further group of eight loads gets a copy of the root buffer on the same input net, so
# that every sink keeps its depth and the skew does not grow. The copy stands beside the root,
# because a copy at its loads left the clock gate, the weakest driver of the tree, with up to
# 255 um of wire, and those branches landed up to 0.26 ns later routed than estimated.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $x $y $term]
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  if {[llength [$input getITerms]] + $groups - 1 > $cts_cluster_size + 1} {
    error "cts: [$net getName] has [llength $loads] loads and its root buffer no room to be copied"
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$group]
    set copy_net [odb::dbNet_create $block [$net getName]_copy_$group]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach member $members {
      set term [lindex $member 2]
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
  }
  puts "cts: split [$net getName], [llength $loads] loads under $groups copies of its root buffer"
}
global_connect
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
detailed_placement
write_db $out/${design}_tree.odb

# Propagate the built tree's clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Latest arrival of a clock at a pin at the slow corner, in ns
proc clock_arrival {pin {clock clk}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Give registers that hang on a net of the tree's upper levels a leaf buffer of their own, since
# they otherwise take the clock a level early
set split_master [[ord::get_db] findMaster $cts_sink_buffer]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set branches 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    set load_master [$load getMaster]
    if {[$load_master isBlock] || [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_|lgcp} [$load_master getName]]} {
      if {![string match clkload* [$load getName]]} {
        incr branches
      }
    } else {
      lappend registers $term
    }
  }
  if {!$branches || ![llength $registers]} continue
  set buffer [odb::dbInst_create $block $split_master clkbuf_split_[incr split_index]]
  set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  set xs {}
  set ys {}
  foreach term $registers {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $term disconnect
    $term connect $buffer_net
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
}
puts "cts: $split_index register groups on upper tree nets moved behind a leaf buffer"
global_connect
estimate_parasitics -placement

# Move each leaf buffer more than the reach from the centre of its registers there, with its
# dummy load. The tree builder leaves the leaves of the small gated trees where its H-tree ends,
# up to 1.3 mm from their registers (run 52), and such a leaf wire, routed as a trunk, broke the
# clock slew limit and the Metal4 antenna ratio. Returns the moved buffers.
proc move_leaves {reach} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set xs {}
    set ys {}
    set dummies {}
    set registers 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|antenna)|lgcp} [$master getName]]} {
        set registers 0
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$registers || ![llength $xs]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y) <= $reach} continue
    foreach dummy $dummies {
      lassign [$dummy getLocation] x y
      $dummy setLocation [expr {$centre_x + $x - $leaf_x}] [expr {$centre_y + $y - $leaf_y}]
    }
    $leaf setLocation $centre_x $centre_y
    lappend moved $leaf
  }
  return $moved
}
# Hand each register that lies far from the other registers of its leaf to the nearest leaf of
# the same gated tree that has room. The tree builder groups a small gated tree's registers by
# region alone, and a skid entry's control registers, 700 um from its data registers beside the
# macros, shared leaves with them (run 54).
proc leaf_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    if {[string match clkload* [$load getName]]} continue
    set master [$load getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|antenna)|lgcp} [$master getName]]} {
      return {}
    }
    lassign [$load getLocation] x y
    lappend found [list $x $y $term]
  }
  return $found
}
proc regroup_leaves {span size} {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> tree]} continue
    if {[llength [leaf_registers $net]]} {
      dict lappend trees $tree $net
    }
  }
  set handed 0
  dict for {tree nets} $trees {
    if {[llength $nets] < 2} continue
    foreach net $nets {
      foreach register [leaf_registers $net] {
        lassign $register x y term
        set others [lsearch -all -inline -not -exact -index 2 [leaf_registers $net] $term]
        if {![llength $others]} continue
        set near [tcl::mathfunc::min {*}[lmap other $others {expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}}]]
        if {$near <= $span} continue
        set best ""
        foreach other_net $nets {
          if {$other_net eq $net || [llength [$other_net getITerms]] > $size} continue
          set members [leaf_registers $other_net]
          set distance [tcl::mathfunc::min {*}[lmap member $members {expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}}]]
          if {$distance < $near && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $other_net]
          }
        }
        if {$best eq ""} continue
        $term disconnect
        $term connect [lindex $best 1]
        incr handed
      }
    }
  }
  return $handed
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set handed [regroup_leaves [expr {$cts_leaf_span_um * $dbu}] $cts_cluster_size]
puts "cts: $handed registers handed to a nearer leaf of their gated tree"

set moved_leaves [move_leaves [expr {$cts_leaf_reach_um * $dbu}]]
estimate_parasitics -placement

# Part the leaves whose registers lie far apart. The tree builder clusters no sinks of a small
# gated tree, and a leaf of the n-2 skid entries' tree took registers 1.3 mm apart, which read
# 157 ps of clock slew at the typical corner routed (run 46). Each such leaf is cut at its
# widest gaps until no group spans more than the span setting, and every group but the one
# nearest the leaf buffer gets a copy of that buffer at its centre, on the same input net.
proc clock_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
}
proc part_loads {loads span} {
  set pending [list $loads]
  set parts {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 || max($width, $height) <= $span} {
      lappend parts $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set group [lsort -integer -index $axis $group]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $group]} {incr i} {
      set gap [expr {[lindex $group $i $axis] - [lindex $group [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    lappend pending [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]
  }
  return $parts
}
sta::worst_slack -max
set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[clock_pin_slew $pin] > $cts_leaf_slew_ns} {
    dict set slow_leaves [[sta::sta_to_db_pin $pin] getNet] 1
  }
}
set span [expr {$cts_leaf_span_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set copies 0
set leaf_copies {}
foreach net [dict keys $slow_leaves] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [string match clkload* [[$term getInst] getName]]} continue
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $x $y $term]
  }
  set parts [part_loads $loads $span]
  if {[llength $parts] < 2} continue
  if {[llength [$input getITerms]] + [llength $parts] - 1 > $cts_cluster_size + 1} {
    puts "cts: [$net getName] has [llength $parts] groups of registers and its input net no room for copies"
    continue
  }

  # Keep the group nearest the leaf buffer on it
  lassign [$leaf getLocation] leaf_x leaf_y
  set centres {}
  set nearest ""
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set kept [llength $centres]
    }
    lappend centres [list $x $y]
  }

  # Give each other group its own copy of the leaf buffer
  set index 0
  foreach part $parts centre $centres {
    if {$index == $kept} {
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_part_$index]
    set copy_net [odb::dbNet_create $block [$net getName]_part_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach load $part {
      set term [lindex $load 2]
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    lappend leaf_copies $copy
    incr copies
    incr index
  }
  puts "cts: parted [$net getName], [llength $loads] registers in [llength $parts] groups"
}
global_connect
estimate_parasitics -placement
puts "cts: [dict size $slow_leaves] leaves over [format %.2f $cts_leaf_slew_ns] ns of clock slew, $copies leaf buffer copies added"

# Move the leaves again, since a parted leaf keeps only its nearest group
lappend moved_leaves {*}[move_leaves [expr {$cts_leaf_reach_um * $dbu}]]
set moved_leaves [lsort -unique $moved_leaves]

# Give each moved leaf and each copy far from its driver a diode on its input, because the route
# stage holds trunks as special wires while it adds diodes
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach leaf [concat $moved_leaves $leaf_copies] {
  set input [[$leaf findITerm A] getNet]
  set upper [$input getFirstOutput]
  if {$upper eq "NULL"} continue
  lassign [[$upper getInst] getLocation] upper_x upper_y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($upper_x - $leaf_x) + abs($upper_y - $leaf_y) <= $cts_leaf_diode_um * $dbu} continue
  set diode [odb::dbInst_create $block $diode_master clkdiode_[incr diodes]]
  [$diode findITerm A] connect $input
  $diode setLocation [expr {$leaf_x - 2 * [$diode_master getWidth]}] $leaf_y
  $diode setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
puts "cts: [llength $moved_leaves] leaf buffers moved to their registers, $diodes diodes on long leaf inputs"


# Hang a clock gate whose branch arrives late one tree level higher: its clock input moves from
# its leaf net to the input net of that net's buffer, where that net has room for one more load
proc branch_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[branch_registers $next]
      }
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master] || [string match *lgcp* $master]} {
      continue
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}
foreach clock {clk hclk} {
for {set round 1} {$round <= $cts_gate_rounds} {incr round} {
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
  }
  set times [lsort -real [dict values $arrivals]]
  set middle [lindex $times [expr {[llength $times] / 2}]]
  set raised 0
  set removed 0
  set late 0
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set latest ""
    foreach name [branch_registers $output] {
      if {[dict exists $arrivals $name]} {
        set time [dict get $arrivals $name]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    if {$latest eq "" || $latest <= $middle + $cts_gate_margin_ns} continue
    incr late
    set clock_term [$gate findITerm CLK]
    set net [$clock_term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getITerms]] > $cts_cluster_size} continue
    $clock_term disconnect
    $clock_term connect $upper
    incr raised

    # Take out the buffer that the gate leaves without a load
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %s gate round %d, middle %.3f ns, %d gates with late branches, %d raised a level, %d buffers left without load removed" \
    $clock $round $middle $late $raised $removed]
}
}

# Delay the early parts of each tree. Built without insertion delay, the tree of clk lands its
# ungated registers about 0.5 ns before the gated branches, even with the gates raised. Each
# round finds the highest buffers and gates whose whole branch lands at least the window before
# the latest register, and puts one small buffer in front of each, so that the branch moves
# later as a whole and no register moves past the latest.
proc branch_latest {inst arrivals} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
    set output [[$inst findITerm X] getNet]
  } elseif {[string match *lgcp* $master]} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[dict exists $arrivals [$inst getName]]} {
    return [dict get $arrivals [$inst getName]]
  } else {
    return ""
  }
  set latest ""
  if {$output eq "NULL"} {
    return ""
  }
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} continue
    set time [branch_latest [$term getInst] $arrivals]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}
set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set delay_index 0
foreach clock {clk hclk} {
for {set round 1} {$round <= $cts_delay_rounds} {incr round} {
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

  # Walk down from the port, and stop at the first buffer or gate with room to move later
  set candidates {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkload* [$inst getName]]} continue
      if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match *lgcp* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      set time [branch_latest $inst $arrivals]
      if {$time eq ""} continue
      if {$time <= $latest - $cts_delay_window_ns} {
        lappend candidates [list $inst $term]
      } elseif {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }

  # Put a buffer in front of each, a step towards the driver. A buffer that abutted its load
  # left the trunk router room for Metal2 wires of over 1 um between the two pins.
  set step [expr {$cts_delay_spacing_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach candidate $candidates {
    lassign $candidate inst term
    set net [$term getNet]
    lassign [$inst getLocation] x y
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver_x $x
      set driver_y $y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > 2 * $step} {
      set x [expr {round($x + $step * ($driver_x - $x) / double($distance))}]
      set y [expr {round($y + $step * ($driver_y - $y) / double($distance))}]
    } else {
      set x [expr {$x + ($driver_x < $x ? -$step : $step)}]
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_[incr delay_index]]
    set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
    $buffer_net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $term connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
  puts [format "cts: %s delay round %d, registers from %.3f to %.3f ns, %d branches delayed by a buffer" \
    $clock $round $earliest $latest [llength $candidates]]
  if {![llength $candidates]} break
}
}

# Size each leaf buffer of clk for its place in the arrival window. The tree builder gives
# every leaf the same sink buffer, and light or near leaves then arrive early while gated
# branches, built from the tree buffer, land at both ends. A leaf that arrives early takes the
# next smaller buffer, which saves its power, and one that arrives late the next larger.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= $cts_leaf_rounds} {incr round} {
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
  }
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $leaf_sizes $master] < 0} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set latest ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [[$term getInst] getName]
      if {![dict exists $arrivals $load]} {
        if {[string match clkload* $load]} continue
        set latest ""
        break
      }
      set time [dict get $arrivals $load]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    if {$latest ne ""} {
      lappend leaves [list $inst $master $latest]
    }
  }
  set times [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set middle [lindex $times [expr {[llength $times] / 2}]]
  set smaller 0
  set larger 0
  foreach leaf $leaves {
    lassign $leaf inst master time
    set size [lsearch -exact $leaf_sizes $master]
    if {$time < $middle - $cts_leaf_window_ns / 2 && $size > 0} {
      replace_cell [$inst getName] [lindex $leaf_sizes [expr {$size - 1}]]
      incr smaller
    } elseif {$time > $middle + $cts_leaf_window_ns / 2 && $size < [llength $leaf_sizes] - 1} {
      replace_cell [$inst getName] [lindex $leaf_sizes [expr {$size + 1}]]
      incr larger
    }
  }
  estimate_parasitics -placement
  puts [format "cts: leaf round %d, %d leaves from %.3f to %.3f ns, middle %.3f ns, %d made smaller, %d larger" \
    $round [llength $leaves] [lindex $times 0] [lindex $times end] $middle $smaller $larger]
}

# Find the mean register arrival of clk
sta::worst_slack -max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set time [clock_arrival $pin]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $macro_lead_ns}]

# Collect the ungated clk buffers that have room for one more load
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend pending $output
    if {[llength [$output getITerms]] <= $cts_cluster_size} {
      lassign [$inst getLocation] x y
      lappend taps [list $output $x $y [clock_arrival [get_pins [$inst getName]/X]]]
    }
  }
}

# Hang each macro clock pin on its own buffer at the tap whose arrival, with 0.13 ns for that
# buffer and 0.27 ps a micron of wire, lands nearest the target. The buffer keeps the long wire
# to the macro off the tap, whose other sinks would arrive late. The delays fit the eight macro
# pins of a tree built so, 150 to 743 um from their taps, within 0.03 ns.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set macro_index 0
foreach pin $macro_clocks {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net x y time
    if {$time eq ""} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $macro_reach_um} continue
    set cost [expr {abs($time + 0.13 + 0.00027 * $distance - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time $distance $x $y]
    }
  }
  if {$best eq ""} {
    error "cts: no clock tap within $macro_reach_um um of [[$pin getInst] getName]"
  }
  lassign $best cost net time distance x y
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_[incr macro_index]]
  set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set taps [lsearch -all -inline -not -exact -index 0 $taps $net]
  puts [format "cts: %s/A_CLK behind %s on %s, %.3f ns at the tap, %.0f um away, target %.3f ns" \
    $name [$buffer getName] [$net getName] $time $distance $target]
}
global_connect
estimate_parasitics -placement

# Time the ports from the register nearest the finished tree's mean arrival, as sign-off does on
# the routed wires. Read before the tree was finished, the constraints took a register that
# the later rounds moved off the mean.
read_constraints $sdc
report_port_reference

puts [format "cts: before repair, setup %.3f ns slow, hold %.3f ns slow and %.3f ns fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Repair slew with the test controls free, and setup at both corners in functional mode.
# repair_design leaves a net alone while case analysis holds its driver constant, and the tree
# builder's copies of the skid entries' clock gates take their test enable from the branch of
# scan_en at the original gate, up to 2.4 mm away (run 46).
set_dont_use [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dlygate*]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Repair hold with the test controls free, so that shift paths are repaired too. Setup stays
# in functional mode, because scan_en is timed there against clk only and would show false misses
# at the hclk registers.
unset_case_analysis [get_ports {scan_en test_mode}]

# Widen the hold margin at the macro inputs by 0.25 ns, because the routed tree reaches the
# macro clock pins over taps of up to 800 um and lands them up to 0.22 ns later than the
# placement estimate. Repair at the global route takes minutes a buffer, so the margin is
# taken here.
# The general margin is 0.12 ns here, because the extracted fast corner reads up to 0.07 ns less
# hold than this placement estimate on short register paths.
set macro_clock_pins [get_pins *u_macro/A_CLK]
set_clock_uncertainty -hold [expr {0.05 + 0.25}] $macro_clock_pins
repair_timing -hold -hold_margin 0.12 -max_buffer_percent $hold_buffer_percent
unset_clock_uncertainty -hold $macro_clock_pins

# Repair the slew of the hold buffers' long nets, at the macro inputs above all
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells

# Legalize the new cells, with room beside each delay buffer. Two delay buffers side by side
# put their pins within one trunk access window, where the trunk router joined them on Metal2.
set_placement_padding -instances [get_cells clkbuf_delay_*] -left $cts_delay_padding_sites -right $cts_delay_padding_sites
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing at both corners
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/skew.rpt
set summary [open $out/cts.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ns       %.3f" [expr {min([sta::total_negative_slack -min -corner slow], [sta::total_negative_slack -min -corner fast])}]]
puts $summary [format "utilization_pct   %.2f" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "clock_slew_ns     %.3f" [tcl::mathfunc::max {*}[lmap pin [sta::all_registers -clock_pins] {clock_pin_slew $pin}]]]
close $summary
puts [read [open $out/cts.rpt]]

write_db $out/$design.odb
