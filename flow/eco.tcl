# Calw-ME ECO on the routed design: slew, capacitance and fanout on extracted wires
#
# Sourced by flow/route.tcl once the detailed route and its antenna repair are done, in the same
# session: a detailed route started from a saved routed database re-reads every wire, stops on
# the off-grid macro and port pins (DRT-1010, non-orthogonal wire) and routes every net again,
# while in the session of the first route the router takes up only what changed.
#
# Extracts the routed wires as sign-off does and repairs what they break, with a margin. Changed
# and moved nets lose their wires and are routed again; every other wire stays. With nothing to
# repair, the routed design passes through unchanged.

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

read_extracted_parasitics $out/${design}_antenna.odb $out/${design}_route
set misses [electrical_misses "routed, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_before.rpt

# Keep the repair off nets that are over the fanout limit only through antenna diodes, because
# sign-off counts no diode as a load. Such a net is held only while no slew or capacitance miss
# names one of its pins.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set wire_misses [utl::teeStringEnd]
utl::teeStringBegin
report_check_types -max_fanout -violators
set fanout_misses [utl::teeStringEnd]
set diode_held {}
foreach {line driver limit fanout} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+(\d+)\s+-\d+ \(VIOLATED\)$} $fanout_misses] {
  set net [get_nets -of_objects [get_pins $driver]]
  set diodes 0
  set named 0
  foreach pin [get_pins -of_objects $net] {
    if {[string first "\n[get_full_name $pin] " "\n$wire_misses"] >= 0} {
      set named 1
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $antenna_cell} {
      incr diodes
    }
  }
  if {!$named && $fanout - $diodes <= $limit} {
    lappend diode_held $net
    set_dont_touch $net
    incr misses -1
    puts [format "eco: %s drives %d loads, %d of them antenna diodes, so it is held" $driver $fanout $diodes]
  }
}

if {$misses == 0} {
  puts "eco: nothing to repair, the routed design passes through"
  return
}

# Repair on the extracted wires, with the margin that the routing of the new nets needs
set state [routed_state]
global_route -start_incremental
set_dont_use $dont_use_cells

# Free the test controls, because repair_design skips a net whose driver case analysis holds
# constant, and the scan_en tree is judged in both modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer each macro output that repair_design leaves over its capacitance limit, beside the pin,
# because repair_design does not buffer a net that a macro drives
utl::teeStringBegin
report_check_types -max_capacitance -violators
set cap_misses [utl::teeStringEnd]
set macro_buffers 0
set buffered [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $cap_misses] {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set inst [$pin getInst]
  if {![[$inst getMaster] isBlock] || ![$pin isOutputSignal] || [dict exists $buffered $name]} continue
  dict set buffered $name 1
  set box [$pin getBBox]
  set macro [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {4 * [$block getDbUnitsPerMicron]}]
  if {$y - [$macro yMin] < [$macro yMax] - $y} {
    set y [expr {[$macro yMin] - $offset}]
  } else {
    set y [expr {[$macro yMax] + $offset}]
  }
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $eco_macro_buffer -net [get_nets -of_objects [get_pins $name]] \
    -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name eco_macro_buffer_[incr macro_buffers]
  puts "eco: $name buffered beside its pin"
}
foreach net $diode_held {
  unset_dont_touch $net
}
lock_trunk_cells $trunk_places
detailed_placement
restore_trunk_cells $trunk_places
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed or whose cells moved or changed size
unroute_changed $state eco
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Route the changed nets, and repair antennas on them
route_around_trunks $trunks -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
for {set round 1} {$round <= 2 && [check_antennas -report_file $out/eco_antenna.rpt] > 0} {incr round} {
  # Hold the trunks through the repair, because in the session that had routed them a released
  # trunk lost its wire during the repair and its incremental global route
  hold_trunks $trunks
  set state [routed_state]
  repair_antennas $antenna_cell -iterations $antenna_iterations -diode_only
  lock_trunk_cells $trunk_places
  global_route -start_incremental
  detailed_placement
  restore_trunk_cells $trunk_places
  unroute_changed $state eco
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
  release_trunks $trunks
}
check_antennas -report_file $out/eco_antenna.rpt

# The final stage judges the result on a fresh extraction. A second extraction in this session
# read up to 2.64 ns of slew on scan-enable pins (2.51 ns allowed) that a fresh session of the
# same database read inside the limit, so this session does not judge its own repair.
