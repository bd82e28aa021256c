# Calw-ME ECO 1 outputs

# List what the ECO added and removed, for the frozen comparison
set start [start_cells $out/start_cells.txt]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set removed {}
dict for {name master} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name $master]
  }
}
foreach {file list} [list added.txt $added removed.txt $removed] {
  set handle [open $out/$file w]
  puts $handle "# Cells that ECO 1 [file rootname $file], written by eco/eco1/route.tcl: instance master"
  foreach item [lsort -index 0 $list] {
    puts $handle [join $item " "]
  }
  close $handle
}
set kinds {}
foreach item [concat $added $removed] {
  dict incr kinds [expr {[string match sg13g2_fill_* [lindex $item 1]] ? "fill" : [string match sg13g2_antenna* [lindex $item 1]] ? "antenna" : "logic"}]
}
puts "eco1: cells added [llength $added], removed [llength $removed], by kind $kinds"

# Write the database, the DEF for stream-out and the netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Report timing on extracted wires at both corners, extracted in a process of its own
read_extracted_parasitics $out/$design.odb $out/$design
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set summary [open $out/eco1.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
close $summary
puts [read [open $out/eco1.rpt]]
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
