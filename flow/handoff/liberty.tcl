# Calw-ME timing model at one corner

source flow/settings.tcl
set corner $::env(CORNER)
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set work $out/work
file mkdir $work
set_thread_count $threads
puts "handoff_liberty: $corner corner"

# Load only this corner's Liberty, because with several corners loaded the fast model gets the
# slow clock-to-output and hides hold misses
set corner_libs(typical) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_views/lib/${window_macro}_typ_1p20V_25C.lib \
  $sram_views/lib/${band_macro}_typ_1p20V_25C.lib]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/final/$design.odb"}]
read_db $database
read_spef $out/${design}_$corner.spef

# Drop the clock ports' driving cell, which write_timing_model adds to every arc. Drop the output
# loads too: the model maker sets them aside, but the timer keeps the wires that it reduced for
# them, which added about 0.05 ns to every clock-to-output arc at the slow corner.
set sdc $out/${design}_func.sdc
set model_sdc $work/${design}_${corner}_model.sdc
set lines [split [read [open $sdc]] "\n"]
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports \{(clk|hclk)\}\]$}]
if {[llength $lines] - [llength $kept] != 2} {
  error "handoff_liberty: expected a driving cell on clk and hclk in $sdc"
}
set kept [lsearch -all -inline -not -regexp $kept {^set_load }]
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $model_sdc

# Write the model from the built tree
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "handoff_liberty: block slack at %s, setup %.3f ns, hold %.3f ns" $corner $setup $hold]
set output $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $output

# Turn the supply ports into supply pins, since the model writes them as plain inputs
set text [read [open $output]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff_liberty: no nom_voltage in $output"
}
set supplies 0
foreach {net type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  incr supplies [regsub $pattern $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
  append maps "  voltage_map ($net, $value);\n"
}
if {$supplies != 2} {
  error "handoff_liberty: found $supplies of the supply ports VDD and VSS in $output"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
set file [open $output w]
puts -nonewline $file $text
close $file
puts "handoff_liberty: wrote $output"
