# Calw-ME manufacturability-rule report

source flow/settings.tcl
source build/mfg/rules.tcl
set database [expr {[info exists ::env(MFG_DB)] ? $::env(MFG_DB) : "build/final/$design.odb"}]
set report_file [expr {[info exists ::env(MFG_REPORT)] ? $::env(MFG_REPORT) : "[file rootname $database].mfg.rpt"}]
set judged [expr {[info exists ::env(MFG_RULES)] ? $::env(MFG_RULES) : "clock_trunk_layers padding reserved_metal5"}]
puts "mfg_rules_report: reading $database"
if {![file exists $database]} {
  puts "FAIL  mfg_rules_report: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report [open $report_file w]

proc note {text} {
  puts $::report $text
}

# Refuse a database that is not routed, since every rule below would pass on it
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets < 1000} {
  puts "FAIL  mfg_rules_report: only $routed_nets nets carry detailed wires"
  exit 1
}

# List each wire as segments {layer x0 y0 x1 y1 kind}, vias as both of their layers
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend shapes [list $layer {*}$last {*}$point segment]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$last ne ""} {
        lappend shapes [list $bottom {*}$last {*}$last via]
        lappend shapes [list $top {*}$last {*}$last via]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_RECT && $last ne ""} {
      # The Tcl binding gives no patch corners, so a patch counts at the point it extends
      lappend shapes [list $layer {*}$last {*}$last patch]
    }
  }
  return $shapes
}

# Find the clock network from the clock ports through buffers and clock gates
set clock_nets {}
set order {}
set pending {}
foreach port {clk hclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  set buffered 0
  set gated {}
  set next {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set buffered 1
      set output [$inst findITerm X]
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
      set buffered 1
      set output [$inst findITerm Y]
    } elseif {[string match *lgcp* $master]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend gated [[$output getNet] getName]
      }
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend next [$output getNet]
    }
  }
  dict set clock_nets [$net getName] [list $net $buffered $gated]
  lappend order [$net getName]
  lappend pending {*}$next
}

# A net is a trunk when a load is a tree buffer or inverter, or a clock gate whose output net is
# a trunk. Judge from the leaves up, so that a gate's output net is judged before its input.
foreach name [lreverse $order] {
  lassign [dict get $clock_nets $name] net buffered gated
  set leaf [expr {!$buffered}]
  foreach output $gated {
    if {![lindex [dict get $clock_nets $output] 1]} {
      set leaf 0
    }
  }
  dict set clock_nets $name [list $net $leaf]
}

# Rule 1: trunk nets carry wires on Metal4 and Metal5 alone.
# Vias, their minimum-area patches and stubs of up to 1 um are allowed on the lower layers,
# because every trunk ends on Metal1 cell pins.
set trunk_layers {Metal4 Metal5}
set stub_limit [expr {round(1.0 * $dbu)}]
set trunks 0
set leaves 0
set trunk_violations 0
set trunk_vias 0
dict for {name entry} $clock_nets {
  lassign $entry net leaf
  if {$leaf} {
    incr leaves
    continue
  }
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$layer in $trunk_layers} continue
    if {$kind ne "segment" || abs($x1 - $x0) + abs($y1 - $y0) <= $stub_limit} {
      incr trunk_vias
      continue
    }
    incr trunk_violations
    note [format "clock_trunk %s %s %s at (%.2f %.2f) to (%.2f %.2f)" $name $layer $kind \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
if {$trunks == 0 || $leaves == 0} {
  puts "FAIL  mfg_rules_report: found $trunks trunk and $leaves leaf clock nets, so the tree is missing"
  exit 1
}

# Rule 2: one free site on each side of every padded cell, fill cells aside
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set is_padded [expr {[$master getName] in $mfg_padded_masters}]
  incr padded $is_padded
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set padding_violations 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $mfg_padding_sites * $site_width} {
      incr padding_violations
      note "padding $left_name $right_name gap [expr {double($right_x0 - $left_x1) / $dbu}] um"
    }
  }
}
if {$padded == 0} {
  puts "FAIL  mfg_rules_report: no padded cell found"
  exit 1
}

# Rule 3: no wire or via touches Metal5 in a reserved band
set bands {}
foreach band $mfg_reserved_bands {
  lappend bands [lmap value $band {expr {round($value * $dbu)}}]
}
proc in_band {x0 y0 x1 y1} {
  foreach band $::bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
      return 1
    }
  }
  return 0
}
set band_violations 0
set metal5_half_width [expr {[[$tech findLayer $mfg_reserved_layer] getWidth] / 2}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$layer ne $mfg_reserved_layer} continue
      set low_x [expr {min($x0, $x1)}]
      set high_x [expr {max($x0, $x1)}]
      set low_y [expr {min($y0, $y1) - $metal5_half_width}]
      set high_y [expr {max($y0, $y1) + $metal5_half_width}]
      if {[in_band $low_x $low_y $high_x $high_y]} {
        incr band_violations
        note [format "reserved_band %s %s at (%.2f %.2f)" [$net getName] $kind [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {$mfg_reserved_layer ni $layers} continue
      if {[in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr band_violations
        note [format "reserved_band %s special wire at (%.2f %.2f)" [$net getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
    }
  }
}

# Summarize, one line a rule. The lines also close the report, which the view check holds to
# be non-empty, and which would otherwise stay empty on a clean database.
set failures 0
foreach {rule count detail} [list \
  clock_trunk_layers $trunk_violations "$trunks trunk nets, $leaves leaf nets, wires over 1 um off Metal4 and Metal5 ($trunk_vias vias, patches and stubs allowed)" \
  padding $padding_violations "$padded padded cells without one free site on each side" \
  reserved_metal5 $band_violations "wires and vias on $mfg_reserved_layer in the [llength $bands] reserved bands"] {
  if {$rule ni $judged} {
    set verdict INFO
  } elseif {$count} {
    set verdict FAIL
    incr failures
  } else {
    set verdict PASS
  }
  set line [format "%-5s %-20s %6d  %s" $verdict $rule $count $detail]
  puts $line
  note $line
}
close $report
puts "mfg_rules_report: violations listed in $report_file"
if {$failures} {
  puts "mfg_rules_report: $failures rules violated"
  exit 1
}
puts "mfg_rules_report: no violations of $judged"
