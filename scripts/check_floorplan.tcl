# Calw-ME floorplan and scan targets

source flow/settings.tcl
source build/mfg/rules.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/floorplan/$design.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/place/$design.odb"}]
set utilization_tolerance 2.0
set failures 0

proc result {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the placed design, and the floorplan beside it
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db

# Utilization at the floorplan, cells and macros over the core
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
result [expr {abs($utilization - 100.0 * $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at the floorplan, target %.0f%% within %.1f points" $utilization [expr {100.0 * $target_utilization}] $utilization_tolerance]

# Macro rows: north R0 flush with the core top, south MX flush with the core bottom
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  if {!($north && [$inst getOrient] eq "R0") && !($south && [$inst getOrient] eq "MX")} {
    lappend wrong "[$inst getName] [$inst getOrient] at y [microns [$box yMin]]"
  }
}
foreach inst $macros {
  if {[regexp {(^|[./])u_window_n[./]} [$inst getName]]} {
    set field_n_x [[$inst getBBox] xMin]
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $band_macro && !([$inst getOrient] eq "MX" && [info exists field_n_x] && [[$inst getBBox] xMin] == $field_n_x)} {
    lappend wrong "[$inst getName] is not under the field n macro"
  }
}
result [expr {[llength $macros] == 8 && ![llength $wrong]}] macro_orientation \
  "[llength $macros] macros, north row R0 and south row MX flush with the core, band macro below field n[expr {[llength $wrong] ? ": [join $wrong {; }]" : ""}]"

# Keep-outs: no cell within the halo, wider along the pin edge
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $side_halo}]
  set x1 [expr {[microns [$box xMax]] + $side_halo}]
  set y0 [expr {[microns [$box yMin]] - ([$inst getOrient] eq "R0" ? $pin_edge_halo : $side_halo)}]
  set y1 [expr {[microns [$box yMax]] + ([$inst getOrient] eq "MX" ? $pin_edge_halo : $side_halo)}]
  lappend keepouts [list $x0 $y0 $x1 $y1]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $cell $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {![llength $intruders]}] macro_keepout \
  "[llength $intruders] cells inside the $side_halo um halos and $pin_edge_halo um pin-edge keep-outs [lrange $intruders 0 4]"

# Pin sides by interface
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "east"}]
  switch -glob $name {
    line_* - vin_* - clk - rst_n { set wanted north }
    vout_* { set wanted south }
    default { set wanted west }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  } elseif {$name eq "rst_n" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 10000} {
    lappend misplaced "rst_n off the centre"
  }
}
result [expr {![llength $misplaced]}] pin_sides "streams, clk and rst_n north, vout south, AHB, hclk and test west [lrange $misplaced 0 4]"

# Routing layers: signals Metal2 to Metal5 in the router, pins on Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2
set bad {}
if {$mfg_clock_trunk_layers ne "Metal4-Metal5" || $mfg_clock_leaf_layers ne $signal_layers} {
  lappend bad "clock layers $mfg_clock_trunk_layers and $mfg_clock_leaf_layers"
}
if {[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] ne "Metal2" || [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "Metal5"} {
  lappend bad "router range [$block getMinRoutingLayer]-[$block getMaxRoutingLayer]"
}
foreach term [$block getBTerms] {
  set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne "TopMetal1" : $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend bad "[$term getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend bad "[$net getName] on TopMetal2"
      }
    }
  }
}
result [expr {![llength $bad]}] routing_layers "signals $signal_layers, clock trunks $mfg_clock_trunk_layers, supply pins TopMetal1, no TopMetal2 [lrange $bad 0 4]"

# Reserved Metal5 bands: a quarter of the tracks, full width, over the macro rows, free of straps
set reserved_layer [$tech findLayer $mfg_reserved_layer]
set tracks [[$block findTrackGrid $reserved_layer] getGridY]
set free 0
set problems {}
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved_layer} continue
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    lappend problems "band at [microns [$box yMin]] is not full width"
  }
  set over_macros 0
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$macro getDY] > 0 && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      set over_macros 1
    }
  }
  if {!$over_macros} {
    lappend problems "band at [microns [$box yMin]] is not over a macro row"
  }
  foreach y $tracks {
    if {$y > [$box yMin] && $y < [$box yMax]} {
      incr free
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $reserved_layer} continue
      foreach band $bands {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $band]} {
          lappend problems "[$net getName] strap in a band"
        }
      }
    }
  }
}
set share [expr {100.0 * $free / [llength $tracks]}]
result [expr {[llength $bands] == 4 && $share >= 25.0 && ![llength $problems]}] reserved_metal5 \
  [format "%d bands hold %d of %d tracks (%.1f%%) [lrange [lsort -unique $problems] 0 4]" [llength $bands] $free [llength $tracks] $share]

# Padding: one free site beside every padded cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $mfg_padded_masters}] [$inst getName]]
}
set crowded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $mfg_padding_sites * $site_width} {
      lappend crowded "$left_name|$right_name"
    }
  }
}
result [expr {![llength $crowded]}] padding "[llength $crowded] padded cells without $mfg_padding_sites free site beside them [lrange $crowded 0 2]"

# Scan: every flop a scan flop, chains once they are stitched
set scan 0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} continue
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    incr plain
  } else {
    incr scan
    if {[$scan_input getNet] ne "NULL"} {
      incr stitched
    }
  }
}
result [expr {$scan > 0 && $plain == 0}] scan_flops "$scan scan flops, $plain flops without scan"
if {$stitched == 0} {
  puts [format "%-5s %-22s %s" SKIP scan_chains "not checked: the chains are not stitched yet"]
} else {
  set undriven {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend undriven "scan_out\[$chain\]"
    }
  }
  result [expr {$stitched == $scan && ![llength $undriven]}] scan_chains "$stitched of $scan scan inputs stitched, chain ends undriven: $undriven"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
