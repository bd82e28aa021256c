# Deliberate test bug: a Metal5 wire across the first reserved band

source flow/settings.tcl
source build/mfg/rules.tcl
read_db build/final/$design.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lindex $mfg_reserved_bands 0] x0 y0 x1 y1
set centre [expr {round(($y0 + $y1) / 2 * $dbu)}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal5] [expr {round(100 * $dbu)}] [expr {$centre - 500}] \
  [expr {round(140 * $dbu)}] [expr {$centre + 500}] STRIPE
puts "fault: VSS wire on Metal5 at y [expr {double($centre) / $dbu}] um"
write_db build/final/$design.odb
