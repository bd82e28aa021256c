# Calw-ME netlists for the chip

source flow/settings.tcl
set out build/handoff
file mkdir $out

# Copy the layout netlist, written from the final database with every fill cell and diode
file copy -force build/final/$design.v $out/$design.v
puts "handoff_netlist: copied build/final/$design.v to $out/$design.v"

# Remove the physical-only cells for simulation
read_db build/final/$design.odb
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
