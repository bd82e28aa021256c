# Calw-ME clock tree by level

source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/final/$design.odb"}]
set out [expr {[info exists ::env(CLOCK_LEVELS_OUT)] ? $::env(CLOCK_LEVELS_OUT) : "[file rootname $database].clock_levels.tsv"}]
puts "clock_tree_levels: reading $database"
if {![file exists $database]} {
  puts "clock_tree_levels: FAIL, $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Wire length of a net: routed length, else the half perimeter of its pins
proc net_length_um {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length 0
    set last ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    return [expr {$length / double($dbu)}]
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Walk each tree from its port, a level for each buffer, inverter or gate passed
set file [open $out w]
set sinks [open [file rootname $out].sinks.tsv w]
puts $sinks "instance\tmaster\tkind\tclock\tlevel\tgate"
puts $file "clock\tlevel\tinstance\tmaster\tkind\tx_um\ty_um\tloads\tbuffer_loads\tgate_loads\tregister_loads\tmacro_loads\tnet_um\tsink_centroid_um\tsink_max_um"
set count 0
foreach port {clk hclk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0 "" "" port none]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level driver master kind gate
    set pending [lrange $pending 1 end]
    set counts [dict create buffer 0 gate 0 register 0 macro 0]
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set load_master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $load_master]} {
        dict incr counts buffer
        set output [expr {[regexp {inv} $load_master] ? "Y" : "X"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$level + 1}] [$inst getName] $load_master buffer $gate]
        }
        set load_kind buffer
      } elseif {[string match *lgcp* $load_master]} {
        dict incr counts gate
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$level + 1}] [$inst getName] $load_master gate [$inst getName]]
        }
        set load_kind gate
      } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macro
        set load_kind macro
      } else {
        dict incr counts register
        set load_kind register
      }
      puts $sinks [format "%s\t%s\t%s\t%s\t%d\t%s" [$inst getName] $load_master $load_kind $port [expr {$level + 1}] $gate]
    }
    set loads [llength $xs]
    set centroid 0.0
    set farthest 0.0
    if {$driver ne "" && $loads > 0} {
      set inst [$block findInst $driver]
      lassign [$inst getLocation] dx dy
      set mx [expr {[tcl::mathop::+ {*}$xs] / double($loads)}]
      set my [expr {[tcl::mathop::+ {*}$ys] / double($loads)}]
      set centroid [expr {(abs($mx - $dx) + abs($my - $dy)) / double($dbu)}]
      foreach x $xs y $ys {
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
      }
      set location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
    } else {
      set location {0 0}
      set driver $port
      set master port
    }
    puts $file [format "%s\t%d\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f" \
      $port $level $driver $master $kind {*}$location $loads [dict get $counts buffer] [dict get $counts gate] \
      [dict get $counts register] [dict get $counts macro] [net_length_um $net] $centroid $farthest]
    incr count
  }
}
close $file
close $sinks
if {$count < 2} {
  puts "clock_tree_levels: FAIL, only $count clock nets found"
  exit 1
}
puts "clock_tree_levels: $count clock nets written to $out"
