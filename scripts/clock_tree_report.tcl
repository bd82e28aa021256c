# Calw-ME clock insertion delay and skew

source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/final/$design.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "[file rootname $database].clock.rpt"}]
set max_insertion_ns 2.7
set max_skew_ns 0.6
set max_macro_lead_ns 0.3
set failures 0
puts "clock_tree_report: reading $database"
if {![file exists $database]} {
  puts "FAIL  clock_tree_report: $database does not exist"
  exit 1
}

# Load the design with propagated clocks
source flow/timing.tcl
read_db $database
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set block [ord::get_db_block]

# Extract routed wires, or estimate unrouted ones from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted_parasitics $database [file rootname $report_file]
  puts "clock_tree_report: parasitics extracted from the routed wires"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock_tree_report: parasitics estimated from the placement, clock wires on $clock_wire_layer"
}
sta::worst_slack_cmd max

# Latest arrival of the active edge at a clock pin, less the edge's ideal time
proc pin_arrival {pin clock corner} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Collect every register and macro clock pin by clock
set macro_masters [list $window_macro $band_macro]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match *lgcp* $cell]} continue
  set kind [expr {$cell in $macro_masters ? "macro" : "register"}]
  dict lappend sinks $kind $pin
}
if {![dict exists $sinks macro] || [llength [dict get $sinks macro]] != 8} {
  puts "FAIL  clock_tree_report: expected 8 macro clock pins"
  exit 1
}

# Summarize each clock at each corner
set report [open $report_file w]
puts $report [format "%-6s %-5s %-10s %7s %10s %10s %10s %10s %10s" clock corner sinks count min_ns mean_ns max_ns skew_ns lead_ns]
foreach corner {slow fast} {
  foreach clock {clk hclk} {
    set arrivals(register) {}
    set arrivals(macro) {}
    foreach kind {register macro} {
      foreach pin [dict get $sinks $kind] {
        set time [pin_arrival $pin $clock $corner]
        if {$time ne ""} {
          lappend arrivals($kind) [expr {$time * 1e9}]
        }
      }
    }
    if {![llength $arrivals(register)]} {
      puts "FAIL  clock_tree_report: $clock reaches no register at $corner"
      exit 1
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals(register)] / [llength $arrivals(register)]}]
    foreach {label members} [list registers $arrivals(register) with_macros [concat $arrivals(register) $arrivals(macro)]] {
      set low [tcl::mathfunc::min {*}$members]
      set high [tcl::mathfunc::max {*}$members]
      set mean [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
      set lead [expr {[llength $arrivals(macro)] ? $register_mean - [tcl::mathfunc::max {*}$arrivals(macro)] : 0.0}]
      puts $report [format "%-6s %-5s %-10s %7d %10.3f %10.3f %10.3f %10.3f %10s" $clock $corner $label [llength $members] \
        $low $mean $high [expr {$high - $low}] [expr {$label eq "with_macros" && [llength $arrivals(macro)] ? [format %.3f $lead] : "-"}]]
      if {$label eq "with_macros"} {
        set verdict [expr {$high <= $max_insertion_ns && $high - $low <= $max_skew_ns}]
        if {!$verdict} {
          incr failures
        }
        puts [format "%-5s %-4s %-5s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), macros counted" \
          [expr {$verdict ? "PASS" : "FAIL"}] $clock $corner $high $max_insertion_ns [expr {$high - $low}] $max_skew_ns]
      } else {
        puts [format "INFO  %-4s %-5s registers only: insertion %.3f ns, skew %.3f ns, mean %.3f ns" $clock $corner $high [expr {$high - $low}] $mean]
      }
    }

    # Macro clock pins may lead the register mean by up to 0.3 ns, and never lag it
    if {[llength $arrivals(macro)]} {
      set earliest [tcl::mathfunc::min {*}$arrivals(macro)]
      set latest [tcl::mathfunc::max {*}$arrivals(macro)]
      set verdict [expr {$latest <= $register_mean && $earliest >= $register_mean - $max_macro_lead_ns}]
      if {!$verdict} {
        incr failures
      }
      puts [format "%-5s %-4s %-5s macro clock pins %.3f to %.3f ns against a register mean of %.3f ns (lead 0 to %.1f ns)" \
        [expr {$verdict ? "PASS" : "FAIL"}] $clock $corner $earliest $latest $register_mean $max_macro_lead_ns]
    }
  }
}
close $report
puts "clock_tree_report: table in $report_file"

if {$failures} {
  puts "clock_tree_report: $failures checks failed"
  exit 1
}
puts "clock_tree_report: all checks passed"
