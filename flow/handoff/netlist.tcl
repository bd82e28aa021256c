# Calw-ME netlists for the chip

source flow/settings.tcl
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
file mkdir $out

# Copy the layout netlist, written from the routed database with every fill cell and diode
set netlist [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : "build/final/$design.v"}]
file copy -force $netlist $out/$design.v
puts "handoff_netlist: copied $netlist to $out/$design.v"

# Remove the physical-only cells for simulation
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/final/$design.odb"}]
read_db $database
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
dict for {name count} $removed {
  puts "handoff_netlist: removed $count $name"
}
write_verilog $out/${design}_sim.v
puts "handoff_netlist: wrote $out/${design}_sim.v with [llength [$block getInsts]] instances"
