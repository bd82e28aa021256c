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
