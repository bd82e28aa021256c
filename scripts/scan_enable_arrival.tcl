# Calw-ME scan enable arrival at the slow corner

source flow/settings.tcl
set views [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set_thread_count $threads
puts "scan_enable_arrival: slow corner, $views/${design}_shift.sdc without the case analysis on scan_en"

# Load the slow corner alone
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/final/$design.odb"}]
set parasitics [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "build/final/$design"}]
read_db $database
read_spef ${parasitics}_slow.spef

# Free scan_en and launch it at the clk edge from its port
set lines [split [read [open $views/${design}_shift.sdc]] "\n"]
set kept [lsearch -all -inline -not -regexp $lines {^set_(case_analysis|input_delay) .*\[get_ports \{scan_en\}\]$}]
if {[llength $lines] - [llength $kept] != 3} {
  error "scan_enable_arrival: expected a case analysis and two input delays on scan_en"
}
set sdc $views/work/scan_enable_shift.sdc
file mkdir $views/work
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $sdc
set_input_delay 0 -clock clk [get_ports scan_en]

# Find the latest arrival at the scan enable of every flop and clock gate. Time the design
# first, since an arrival property asked of an untimed graph crashes the timer.
report_worst_slack -max
set latest {}
foreach pin [get_pins */SCE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match *lgcp* $cell] ? "clock gates" : "flops"}]
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  dict lappend arrivals $kind $arrival
  if {![dict exists $latest $kind] || $arrival > [lindex [dict get $latest $kind] 0]} {
    dict set latest $kind [list $arrival [get_full_name $pin]]
  }
}
dict for {kind times} $arrivals {
  lassign [dict get $latest $kind] time pin
  puts [format "scan_enable_arrival: %-11s %5d pins, %.3f to %.3f ns after scan_en, latest at %s" $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] $time $pin]
}
report_checks -from [get_ports scan_en] -to [get_pins [lindex [dict get $latest flops] 1]] -path_delay max -format full -digits 3
