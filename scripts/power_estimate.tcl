# Calw-ME power estimate at the workload

source flow/settings.tcl
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/cts/$design.odb"}]
set activity $::env(POWER_ACTIVITY)
set out [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "[file rootname $database].power"}]
puts "power_estimate: reading $database with the activity of $activity"
foreach file [list $database $activity] {
  if {![file exists $file]} {
    puts "power_estimate: FAIL, $file does not exist"
    exit 1
  }
}

# Load the typical corner, as sign-off's power check does
set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_views/lib/${window_macro}_typ_1p20V_25C.lib \
  $sram_views/lib/${band_macro}_typ_1p20V_25C.lib]
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $database
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Apply the workload's activity, pin by pin
namespace eval ::so {}
source $activity

# Give clock buffers that the workload's netlist did not have the activity of their input
set block [ord::get_db_block]
set propagated 0
set pending [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source_name "[[$driver getInst] getName].[[$driver getMTerm] getName]"
  } else {
    set source_name [[lindex [$net getBTerms] 0] getName]
  }
  set source_name [string map {\\ {}} $source_name]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} continue
    set input_name [string map {\\ {}} "[$inst getName].A"]
    set output_name [string map {\\ {}} "[$inst getName].X"]
    if {![info exists ::so::activity($output_name)]} {
      if {![info exists ::so::activity($source_name)]} {
        puts "power_estimate: FAIL, no activity for $source_name, which drives [$inst getName]"
        exit 1
      }
      set ::so::activity($input_name) $::so::activity($source_name)
      set ::so::activity($output_name) $::so::activity($source_name)
      sta::set_power_pin_activity [get_pins [$inst getName]/A] {*}$::so::activity($source_name)
      sta::set_power_pin_activity [get_pins [$inst getName]/X] {*}$::so::activity($source_name)
      incr propagated
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
puts "power_estimate: $propagated clock buffers took the activity of their input"

# Report the total and each instance
report_power > $out.rpt
set file [open $out.tsv w]
puts $file "instance\tmaster\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $file [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" [get_full_name $inst] [get_property $inst ref_name] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $file
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power_estimate: total %.2f mW, instances in %s.tsv" [expr {$total * 1e3}] $out]
