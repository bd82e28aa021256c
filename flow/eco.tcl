# Calw-ME ECO on the routed database: slew, capacitance and fanout on extracted wires
#
# Reads the detailed route, extracts it as sign-off does, and repairs what the extracted wires
# break. Changed and moved nets lose their wires and are routed again; every other wire stays.
# With nothing to repair, the routed database passes through unchanged.

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/eco
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
read_db build/route/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set block [ord::get_db_block]

# Count the slew, capacitance and fanout misses at both corners, with the ECO margin
proc electrical_misses {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {\(VIOLATED\)$} $log]
  puts [format "eco: %s, %d slew, capacitance and fanout misses" $label $misses]
  return $misses
}

read_extracted_parasitics $out/${design}_route
set misses [electrical_misses "routed, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.rpt

if {$misses == 0} {
  puts "eco: nothing to repair, the routed database passes through"
  write_db $out/$design.odb
  exit 0
}

# Repair on the extracted wires, with the margin that the routing of the new nets needs
set state [routed_state]
global_route -start_incremental
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed or whose cells moved or changed size
unroute_changed $state eco
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route the changed nets, and repair antennas on them
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  set state [routed_state]
  repair_antennas $antenna_cell -iterations $antenna_iterations
  global_route -start_incremental
  detailed_placement
  unroute_changed $state eco
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
}
check_antennas -report_file $out/antenna.rpt

# Judge the result on fresh extraction
read_extracted_parasitics $out/${design}_eco
set misses [electrical_misses "after the ECO, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_after.rpt

write_db $out/$design.odb
