# Deliberate test bug: a Metal2 wire on a clock trunk that feeds a clock gate
#
# Adds a 10 um Metal2 segment to the first clock net that loads a clock gate whose output
# reaches tree buffers, in build/final/calw_me.odb. The manufacturability-rule report must
# count it against clock_trunk_layers.

source flow/settings.tcl
source flow/trunks.tcl
read_db build/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find a routed trunk with a clock gate among its loads
set target ""
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [string match *lgcp* [[[$term getInst] getMaster] getName]]} {
      set target $net
      break
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  puts "gate_trunk_metal2: no routed trunk feeds a clock gate"
  exit 1
}

# Append the segment beside the gate's clock pin
set pin [$term getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set length [expr {10 * [$tech getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $length}]
$encoder end
puts "gate_trunk_metal2: 10 um of Metal2 added to [$target getName] at the clock pin of [[$term getInst] getName]"
write_db build/final/$design.odb
