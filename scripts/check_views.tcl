# Calw-ME hand-off view check

source flow/settings.tcl
source build/mfg/rules.tcl
set views [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/final/$design.odb"}]
set parasitics [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "build/final/$design"}]
set tolerance_ns 0.010
set failures 0
set_thread_count $threads

proc verdict {ok rule detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
}

# Value of a one-axis table at x, straight on from the end segments outside the axis
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Pins, directions and arcs of a model, from its text: {pin {direction DIR load PF arcs {{clock type} NS}}}.
# A delay table is read at the pin's own load, which is what the chip sees with no load of its own.
proc read_model {file} {
  set pins {}
  set pin ""
  foreach line [split [read [open $file]] "\n"] {
    set line [string trim $line]
    if {[regexp {^(pg_pin|bus)\(} $line]} {
      set pin ""
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin arcs {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^direction : (\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^capacitance : (\S+);} $line -> load]} {
      dict set pins $pin load $load
    } elseif {[regexp {^timing\(\)} $line]} {
      set clock ""
    } elseif {[regexp {^related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(rise|fall)_constraint\(scalar\)} $line]} {
      set table constraint
    } elseif {[regexp {^cell_(rise|fall)\(} $line]} {
      set table delay
      set axis {}
    } elseif {[regexp {^(rise|fall)_transition\(} $line]} {
      set table transition
    } elseif {[regexp {^index_1\("([^"]+)"\);} $line -> axis]} {
      set axis [split [string map {" " ""} $axis] ","]
    } elseif {[regexp {^values\("([^"]+)"\);} $line -> values]} {
      set values [split [string map {" " ""} $values] ","]
      if {$table eq "transition"} continue
      if {$table eq "delay" && [llength $axis] > 1} {
        set value [interpolate $axis $values [dict get $pins $pin load]]
      } else {
        set value [lindex $values 0]
      }
      set key [list $clock $type]
      if {![dict exists $pins $pin arcs $key] || $value > [dict get $pins $pin arcs $key]} {
        dict set pins $pin arcs $key $value
      }
    }
  }
  return $pins
}

if {$corner eq ""} {
  puts "check_views: checking $views against $database"

  # Check that every view exists
  set files [list $design.gds $design.lef $design.v ${design}_sim.v $design.mfg.rpt]
  foreach corner_name {slow typical fast} {
    lappend files ${design}_$corner_name.lib ${design}_$corner_name.spef
  }
  foreach mode {func shift} {
    lappend files ${design}_$mode.sdc
  }
  set missing [lmap file $files {expr {[file size $views/$file] > 0 ? [continue] : $file}}]
  verdict [expr {![llength $missing]}] views "[expr {[llength $files] - [llength $missing]}] of [llength $files] files present[expr {[llength $missing] ? ", missing $missing" : ""}]"
  if {[llength $missing]} {
    puts "check_views: $failures checks failed"
    exit 1
  }

  # Read the abstract beside the database
  read_db $database
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  read_lef -library $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict 0 lef_outline "no macro $design in $views/$design.lef"
    exit 1
  }
  set die [$block getDieArea]
  verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] lef_outline \
    [format "%.3f x %.3f um against the die's %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

  # Compare every signal pin's direction, layer and shapes
  proc shapes {boxes} {
    lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  }
  set misses {}
  set signal_pins 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$term getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend misses "$name missing"
      continue
    }
    if {[$mterm getIoType] ne [$term getIoType]} {
      lappend misses "$name is [$mterm getIoType], not [$term getIoType]"
    }
    set expected [shapes [concat {*}[lmap bpin [$term getBPins] {$bpin getBoxes}]]]
    set found [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {$expected ne $found} {
      lappend misses "$name at $found, not $expected"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend misses "[$mterm getName] is not a port of the database"
    }
  }
  verdict [expr {![llength $misses]}] lef_pins "$signal_pins signal pins by name, direction, layer and shape[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {; }]" : ""}]"

  # Compare the supply pins with the TopMetal1 straps
  foreach {net use} {VDD POWER VSS GROUND} {
    set straps [lsort [concat {*}[lmap swire [[$block findNet $net] getSWires] {
      lmap box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        list TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }]]]
    set mterm [$master findMTerm $net]
    set found {}
    if {$mterm ne "NULL"} {
      set found [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    }
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $found eq [lsort -unique $straps]}] lef_supply \
      "$net as USE $use with [llength $found] TopMetal1 shapes against [llength [lsort -unique $straps]] straps"
  }

  # Check the obstructions: Metal1 to Metal4 whole, Metal5 all but the reserved bands, nothing above
  set area {}
  set band_hits 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY]}]
    if {$layer eq $mfg_reserved_layer} {
      foreach band $mfg_reserved_bands {
        lassign [lmap value $band {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          incr band_hits
        }
      }
    }
  }
  set outline [expr {double([$die dx]) * [$die dy]}]
  set open_area 0.0
  foreach band $mfg_reserved_bands {
    lassign [lmap value $band {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set open_area [expr {$open_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set expected [dict create Metal1 $outline Metal2 $outline Metal3 $outline Metal4 $outline Metal5 [expr {$outline - $open_area}]]
  set wrong [lmap layer [lsort -unique [concat [dict keys $area] [dict keys $expected]]] {
    set have [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    set want [expr {[dict exists $expected $layer] ? [dict get $expected $layer] : 0.0}]
    expr {abs($have - $want) < 1.0 ? [continue] : $layer}
  }]
  verdict [expr {![llength $wrong]}] lef_obstruction "Metal1 to Metal4 over the outline, Metal5 outside the bands, none above[expr {[llength $wrong] ? ", wrong on $wrong" : ""}]"
  verdict [expr {$band_hits == 0}] lef_bands "$band_hits Metal5 obstructions in the [llength $mfg_reserved_bands] reserved bands"

  # Read every model with the timer
  foreach corner_name {slow typical fast} {
    read_liberty $views/${design}_$corner_name.lib
  }

  # Compare each model's ports with both netlists
  proc netlist_ports {file} {
    set ports {}
    set text [read [open $file]]
    foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
      if {$range eq ""} {
        dict set ports $name $direction
        continue
      }
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    return $ports
  }
  foreach netlist [list $design.v ${design}_sim.v] {
    set netlist_ports($netlist) [netlist_ports $views/$netlist]
  }
  foreach corner_name {slow typical fast} {
    set model [read_model $views/${design}_$corner_name.lib]
    foreach netlist [list $design.v ${design}_sim.v] {
      set misses {}
      dict for {port direction} $netlist_ports($netlist) {
        if {![dict exists $model $port]} {
          lappend misses "$port missing"
        } elseif {[dict get $model $port direction] ne $direction} {
          lappend misses "$port is [dict get $model $port direction], not $direction"
        }
      }
      foreach port [dict keys $model] {
        if {![dict exists $netlist_ports($netlist) $port]} {
          lappend misses "$port not in the netlist"
        }
      }
      verdict [expr {![llength $misses]}] liberty_ports "${design}_$corner_name.lib against $netlist, [dict size $netlist_ports($netlist)] ports[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {; }]" : ""}]"
    }
  }

  # Check that each SDC stands without the project's procedures
  set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock \
    set_clock_latency set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path \
    set_disable_timing set_timing_derate set_input_delay set_output_delay set_driving_cell set_load set_input_transition}
  foreach mode {func shift} {
    set others {}
    set bare 0
    set commented 0
    foreach line [split [read [open $views/${design}_$mode.sdc]] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        set commented [expr {[string index $line 0] eq "#"}]
        continue
      }
      regexp {^(\S+)} $line -> command
      if {$command ni $commands} {
        lappend others $command
      }
      if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path|case_analysis)} $command] && !$commented} {
        incr bare
      }
      if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}} {
        set commented 0
      }
    }
    verdict [expr {![llength $others] && !$bare}] sdc_plain "${design}_$mode.sdc: [expr {[llength $others] ? "commands other than SDC: [lsort -unique $others]" : "SDC commands only"}], $bare exceptions without a reason"
  }

  # Compare the models' arcs with the block at the slow and fast corners, one corner a session
  foreach corner_name {slow fast} {
    puts "check_views: $corner_name corner in a session of its own"
    set log $views/work/check_views_$corner_name.log
    file mkdir $views/work
    catch {exec env CHECK_CORNER=$corner_name HANDOFF_OUT=$views HANDOFF_DB=$database HANDOFF_SPEF=$parasitics openroad -no_init -exit scripts/check_views.tcl > $log 2>@1}
    set lines [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} [read [open $log]]]
    puts [join $lines "\n"]
    if {![regexp -line {^check_views: \S+ corner done$} [read [open $log]]]} {
      verdict 0 arcs_$corner_name "the session did not finish, see $log"
    }
    incr failures [llength [lsearch -all -regexp $lines {^FAIL}]]
  }

  if {$failures} {
    puts "check_views: $failures checks failed"
    exit 1
  }
  puts "check_views: all checks passed"
  exit 0
}

# One corner: load it alone, as the model was written
puts "check_views: $corner corner"
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database
read_spef ${parasitics}_$corner.spef

# Read the clocks, cases and exceptions of the hand-off SDC, without port budgets, loads,
# uncertainty, derates or the clock ports' driving cell, which the model leaves out
set lines [split [read [open $views/${design}_func.sdc]] "\n"]
set kept [lsearch -all -inline -not -regexp $lines {^set_(input_delay|output_delay|load|timing_derate|clock_uncertainty) |^set_driving_cell .*\[get_ports \{(clk|hclk)\}\]$}]
set sdc $views/work/check_views_$corner.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
verdict [expr {![llength $unmatched]}] sdc_$corner "${design}_func.sdc read on its own[expr {[llength $unmatched] ? ": [join $unmatched {; }]" : ""}]"
set excepted [lmap {all port} [regexp -all -inline -- {-from \[get_ports \{([^\}]+)\}\]} [join [lsearch -all -inline -regexp $kept {^set_(max_delay|false_path|min_delay|multicycle_path) }] "\n"]] {set port}]
set excepted [lsort -unique $excepted]

# Read the model beside the design, which also shows that the timer takes it
read_liberty $views/${design}_$corner.lib
set model [read_model $views/${design}_$corner.lib]

# Time every input from its port at 0 ns against each clock, and every output with no load of its own
set clocks {clk hclk}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] {get_full_name $port}] {^(clk|hclk|VDD|VSS)$}]
set outputs [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]
set compared 0
set skipped 0
set misses {}
set largest 0.0
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "" || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port [concat $data_inputs $outputs] {
    set is_input [expr {$port in $data_inputs}]
    foreach {type side} [expr {$is_input ? {setup_rising max hold_rising min} : {rising_edge max}}] {
      if {$is_input} {
        set slack [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        set block [expr {$slack eq "" ? "" : ($side eq "max" ? $period - $slack : -$slack)}]
      } else {
        set slack [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
        set block [expr {$slack eq "" ? "" : $period - $slack}]
      }
      set key [list $clock $type]
      set arc [expr {[dict exists $model $port arcs $key] ? [dict get $model $port arcs $key] : ""}]
      if {$port in $excepted} {
        incr skipped
        continue
      }
      if {$block eq "" && $arc eq ""} continue
      incr compared
      if {$block eq "" || $arc eq ""} {
        lappend misses "$port $type $clock: block [expr {$block eq "" ? "none" : [format %.3f $block]}], model [expr {$arc eq "" ? "none" : $arc}]"
        continue
      }
      set difference [expr {abs($block - $arc)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > $tolerance_ns} {
        lappend misses [format "%s %s %s: block %.4f, model %.4f ns" $port $type $clock $block $arc]
      }
    }
  }
}
puts "INFO  arcs_$corner [llength $excepted] ports under a path exception left out ([join $excepted {, }])"
verdict [expr {![llength $misses] && $compared > 0}] arcs_$corner [format "%d setup, hold and clock-to-output arcs within %.3f ns of the block (largest %.4f ns)%s" \
  $compared $tolerance_ns $largest [expr {[llength $misses] ? ", [llength $misses] off: [join [lrange $misses 0 4] {; }]" : ""}]]
puts "check_views: $corner corner done"
