# Calw-ME SPEF at every corner

source flow/settings.tcl
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
file mkdir $out
set_thread_count $threads
source flow/timing.tcl
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/final/$design.odb"}]
read_db $database
puts "handoff_spef: extracting $database"

# Extract the kit's nominal patterns once
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Scale the capacitance to each corner as sign-off does, nominal at the typical corner
set rc_cap_factor(typical) 1.0
set applied 1.0
foreach corner {typical slow fast} {
  set factor [expr {$rc_cap_factor($corner) / $applied}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set applied $rc_cap_factor($corner)
  write_spef $out/${design}_$corner.spef
  puts "handoff_spef: wrote $out/${design}_$corner.spef, capacitance times $rc_cap_factor($corner)"
}
