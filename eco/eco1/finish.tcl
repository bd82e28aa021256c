# Calw-ME ECO 1 fill and final database

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
source eco/eco1/procs.tcl
read_db $out/${design}_routed.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set block [ord::get_db_block]

set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco1: $antennas antenna violations left"
check_trunks [trunk_nets] "ECO routed"

# Fill the rows again and unlock the released cells
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

source eco/eco1/outputs.tcl
