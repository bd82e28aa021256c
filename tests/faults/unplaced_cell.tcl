# Deliberate test bug: one cell taken out of the placement

source flow/settings.tcl
read_db build/final/$design.odb
set inst [[ord::get_db_block] findInst u_reset_sync.stage2_q_reg]
$inst setPlacementStatus NONE
puts "fault: [$inst getName] unplaced"
write_db build/final/$design.odb
