# Calw-ME ECO 1 sizing on the routed database
#
# The edit step repairs setup on the placement estimate. Where the routed and extracted ECO
# still misses setup, this step sizes the ECO's own cells on the extracted wires, moves each
# resized cell into free sites next to it with every other cell locked, and routes its nets again
# with every other net held. No released cell changes.

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
source eco/eco1/procs.tcl
read_db $out/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Timing on the wires that the last step extracted from this database
foreach corner {slow fast} {
  read_spef -corner $corner $out/${design}_$corner.spef
}
set wns [sta::worst_slack -max -corner slow]
puts [format "eco1: setup %.3f ns on the extracted wires before sizing" $wns]
if {$wns >= 0} {
  puts "eco1: setup is met, the database passes through"
  exit
}

# Size up the ECO's own cells on the paths that miss setup by less than the margin, a drive
# strength a round, and time them again on the extracted wires. No released cell changes, and
# no buffer is added or removed. (The timing repair's own sizing crashed in the global router's
# callback on this database, so the rounds are written out here.)
set start [start_cells $out/start_cells.txt]
set size_margin 0.1
set before [routed_state]
proc stronger {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(sg13g2_.+)_(\d+)$} [$other getName] -> other_family other_drive]} continue
      if {$other_family ne $family || $other_drive <= $drive} continue
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern [$other getName]]} {
          set banned 1
        }
      }
      if {$banned} continue
      if {$best eq "" || $other_drive < [lindex $best 0]} {
        set best [list $other_drive $other]
      }
    }
  }
  return [lindex $best 1]
}
set resized_names {}
for {set round 1} {$round <= 6} {incr round} {
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $size_margin \
    -scenes slow > $out/size_paths.rpt
  set handle [open $out/size_paths.rpt]
  set report [read $handle]
  close $handle
  set swaps 0
  set seen {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+)/\S+ \((sg13g2_\S+)\)} $line -> name]} continue
    if {[dict exists $start $name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [stronger [$inst getMaster]]
    if {$master eq ""} continue
    $inst swapMaster $master
    dict set resized_names $name 1
    incr swaps
  }
  set wns [sta::worst_slack -max -corner slow]
  puts [format "eco1: sizing round %d, %d cells sized up, setup %.3f ns" $round $swaps $wns]
  if {$swaps == 0 || $wns >= $size_margin} break
}
set resized [lmap name [dict keys $resized_names] {$block findInst $name}]
puts "eco1: [llength $resized] cells of the ECO resized"
if {[llength $resized] == 0} {
  puts "eco1: no cell resized, the database passes through"
  exit
}

set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites

# Free the fill cells within 10 um of each resized cell in its row, and legalize the resized
# cells there with every other cell locked
set reach [expr {10 * $units}]
set fill_rows {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}
set freed 0
foreach inst $resized {
  set box [$inst getBBox]
  if {![dict exists $fill_rows [$box yMin]]} continue
  set kept {}
  foreach other [dict get $fill_rows [$box yMin]] {
    set fbox [$other getBBox]
    if {[$fbox xMax] < [$box xMin] - $reach || [$fbox xMin] > [$box xMax] + $reach} {
      lappend kept $other
      continue
    }
    odb::dbInst_destroy $other
    incr freed
  }
  dict set fill_rows [$box yMin] $kept
}
puts "eco1: $freed fill cells taken out next to the resized cells"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the resized cells' nets again with every other net held
puts "eco1: [take_up_wires_over $resized] released wires over resized cells taken up"
unroute_changed $before sizing
route_changed sizing
lassign [route_violations $out/sizing_drc.rpt] violations names
puts "eco1: resized cells routed, $violations routing violations"
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco1: $antennas antenna violations left"
check_trunks [trunk_nets] "sizing"

# Fill the freed sites and write the outputs again
filler_placement -prefix ECO1_SIZE_FILL_ $fill_cells
global_connect
check_placement -verbose
source eco/eco1/outputs.tcl
