# Calw-ME ECO 1 antenna repair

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

# Repair the antennas that the routes break, one round a session, since a second global route in
# one session gave guides that miss their pins (DRT-0218)
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco1: $antennas antenna violations"
if {$antennas == 0} {
  exit
}
set before [routed_state]
free_for_diodes $out/antenna.rpt
repair_antennas $antenna_cell -iterations 1
detailed_placement
check_placement -verbose
global_connect
unroute_changed $before antenna
route_changed antenna
lassign [route_violations $out/antenna_drc.rpt] violations names
puts "eco1: antenna repair, $violations routing violations"
write_db $out/${design}_routed.odb
