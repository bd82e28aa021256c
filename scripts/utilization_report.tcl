# Calw-ME utilization of the final database

source flow/settings.tcl
set database [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "build/final/$design.odb"}]
puts "utilization_report: reading $database"
if {![file exists $database]} {
  puts "FAIL  utilization_report: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum placed area by kind, fill apart
set area(cells) 0.0
set area(macros) 0.0
set area(fill) 0.0
set count(cells) 0
set count(macros) 0
set count(fill) 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set kind [expr {[$master isBlock] ? "macros" : [$master getType] eq "CORE_SPACER" ? "fill" : "cells"}]
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Report utilization as the floorplan counts it, cells and macros over the core
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
puts [format "INFO  core area           %12.1f um2" $core_area]
foreach kind {cells macros fill} {
  puts [format "INFO  %-17s %12.1f um2 in %d instances" $kind $area($kind) $count($kind)]
}
puts [format "INFO  utilization       %12.2f %%" $utilization]
if {[llength $unplaced]} {
  puts "FAIL  utilization_report: [llength $unplaced] instances are not placed: [lrange $unplaced 0 4]"
  exit 1
}
if {$count(macros) != 8 || $count(cells) == 0} {
  puts "FAIL  utilization_report: $count(macros) macros and $count(cells) cells, expected 8 macros and the logic"
  exit 1
}
puts [format "PASS  utilization_report: %.2f%% of the core" $utilization]
