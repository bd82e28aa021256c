# Timing views and constraints

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints and stop on a name that matches nothing, since the timer only warns.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses]} {
    error "$file names objects that do not exist:\n[join $misses \n]"
  }
  puts "constraints: read $file"
}

# Print each clock's port budget reference and how far it lands from the mean register arrival
# at each corner. Sign-off reads one corner a session and takes the register nearest that
# corner's mean, and the constraints here take the one nearest at both corners at once.
proc report_port_reference {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    dict for {corner time} [dict get $pins $pin] {
      lappend offsets [format "%s %.3f ns, %+.1f ps from the mean" $corner [expr {$time * 1e9}] \
        [expr {($time - [dict get $means $corner]) * 1e12}]]
    }
    puts "constraints: $clock ports count from $label, [join $offsets {; }]"
  }
}

# Fail on an unconstrained endpoint or a clock pin without a clock, leaving out scan inputs
# that chain stitching has not connected yet
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  set findings {}
  set unstitched 0
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[regexp {/SCD$} $pin] && [[sta::sta_to_db_pin [get_pins $pin]] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
    lappend findings "$warning: $pin"
  }
  if {[llength $findings]} {
    error "constraints leave paths untimed:\n[join [lrange $findings 0 19] \n]"
  }
  puts "constraints: every endpoint is constrained, $unstitched unstitched scan inputs left out"
}

# Wire RC for the estimates, per corner. The platform's figures are nominal; sign-off extracts
# the kit's nominal patterns and takes their capacitance times 1.12 at the slow corner and 0.88
# at the fast corner, with each cut at the technology LEF's resistance (20 ohm on Via1 to Via4,
# 4 ohm on TopVia1, 2.2 ohm on TopVia2). The estimates follow that, so that repair sees the
# slews and delays that sign-off will read.
set rc_cap_factor(slow) 1.12
set rc_cap_factor(fast) 0.88
proc set_corner_rc {} {
  set file $::platform/setRC.tcl
  source $file
  set layers 0
  set wires 0
  foreach line [split [read [open $file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    foreach corner {slow fast} {
      set factor $::rc_cap_factor($corner)
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
        incr layers
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind r c]} {
        set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $factor}]
        incr wires
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via r]} {
        set cut [[ord::get_db_tech] findLayer $via]
        if {$cut eq "NULL"} {
          error "set_corner_rc: $via of $file is not a layer of the technology"
        }
        # The technology LEF gives ohms a cut; set_layer_rc takes kilohms
        set_layer_rc -corner $corner -via $via -resistance [expr {[$cut getResistance] / 1000.0}]
      } else {
        error "set_corner_rc: unparsed line of $file: $line"
      }
    }
  }
  if {$layers != 10 || $wires != 4} {
    error "set_corner_rc: found $layers layer and $wires wire settings in $file, expected 10 and 4"
  }
}

# Extract a saved routed database with the kit's nominal patterns, in a separate OpenROAD
# process, and read the result at each corner with the capacitance factors above, as sign-off
# reads it. extract_parasitics takes the minimum-area patches off every wire of the database
# that it extracts (sign-off's routing check then found 9,749 Metal2 to Metal4 area misses), so
# the session that goes on to write the layout never extracts. Writes one SPEF a corner, named
# ${prefix}_CORNER.spef, and the extraction's script and log beside them.
proc read_extracted_parasitics {database prefix} {
  file delete -force ${prefix}_slow.spef ${prefix}_fast.spef
  set script [open ${prefix}_extract.tcl w]
  puts $script "source flow/settings.tcl"
  puts $script "set_thread_count \$threads"
  puts $script "source flow/timing.tcl"
  puts $script "read_db $database"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file \$platform/IHP_rcx_patterns.rules"
  puts $script "set applied 1.0"
  puts $script "foreach corner {slow fast} {"
  puts $script "  set factor \[expr {\$rc_cap_factor(\$corner) / \$applied}\]"
  puts $script "  adjust_rc -res_factor 1.0 -cc_factor \$factor -gndc_factor \$factor"
  puts $script "  set applied \$rc_cap_factor(\$corner)"
  puts $script "  write_spef ${prefix}_\$corner.spef"
  puts $script "}"
  close $script
  if {[catch {exec openroad -no_init -exit ${prefix}_extract.tcl > ${prefix}_extract.log 2>@1} error]} {
    error "read_extracted_parasitics: the extraction of $database failed, see ${prefix}_extract.log: $error"
  }
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef]} {
      error "read_extracted_parasitics: ${prefix}_$corner.spef was not written, see ${prefix}_extract.log"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "parasitics: read ${prefix}_slow.spef and ${prefix}_fast.spef, extracted from $database"
}
