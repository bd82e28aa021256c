# Gated flops as clock-enable flops
# The proof engines step every flop at each clk cycle, whatever clock the flop names, so a flop
# behind a clock gate would load in every cycle. The gate model opens its latch while clk is low,
# so each such flop moves to clk with the latch input as its enable.

# Cells of a selection, with their types, parameters and connections
proc cells {selection} {
  set text [yosys tee -q -s result.string dump {*}$selection]
  set result {}
  set name {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^cell (\S+) (\S+)$} $line -> type name]} {
      dict set result $name type $type
    } elseif {$line eq "end"} {
      set name {}
    } elseif {$name ne {} && [regexp {^parameter (\S+) (.+)$} $line -> key value]} {
      dict set result $name parameter $key $value
    } elseif {$name ne {} && [regexp {^connect (\S+) (.+)$} $line -> key value]} {
      dict set result $name port $key $value
    }
  }
  return $result
}

proc parameter {cell key} {
  if {[dict exists $cell parameter $key]} {
    return [dict get $cell parameter $key]
  }
  return {}
}

if {$argc != 1} {
  error "clock enables: name the top module"
}
set top [lindex $argv 0]
yosys cd $top
yosys opt_clean

set latches [cells t:\$dlatch]
set ands    [cells t:\$and]
set muxes   [cells t:\$mux]
set flops   [cells {t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe}]

# Match each latch with its AND and its flops
set gates 0
set moved 0
dict for {latch cell} $latches {
  set clock  [dict get $cell port \\EN]
  set input  [dict get $cell port \\D]
  set stored [dict get $cell port \\Q]
  if {[parameter $cell \\EN_POLARITY] ne "0" || [parameter $cell \\WIDTH] ne "1"} {
    error "clock enables: latch $latch is not open while its clock is low"
  }

  # The latch input is undefined while the clock is high, so take the value for a low clock
  set enable {}
  dict for {name mux} $muxes {
    if {[dict get $mux port \\Y] eq $input && [dict get $mux port \\S] eq $clock && [dict get $mux port \\B] eq "1'x"} {
      lappend enable [dict get $mux port \\A]
    }
  }
  if {[llength $enable] != 1} {
    error "clock enables: latch $latch does not take its input from a mux on its clock"
  }
  set enable [lindex $enable 0]

  # The AND of clock and latch gives the gated clock
  set gated {}
  dict for {name and} $ands {
    set inputs [lsort [list [dict get $and port \\A] [dict get $and port \\B]]]
    if {$inputs eq [lsort [list $clock $stored]] && [parameter $and \\Y_WIDTH] eq "1"} {
      lappend gated [dict get $and port \\Y]
    }
  }
  if {[llength $gated] != 1} {
    error "clock enables: latch $latch drives [llength $gated] ANDs with its clock"
  }
  set gated [lindex $gated 0]

  # Move the flops to the free clock
  set count 0
  dict for {name flop} $flops {
    if {[dict get $flop port \\CLK] ne $gated} {
      continue
    }
    set type [dict get $flop type]
    if {$type ni {$dff $adff $aldff} || [parameter $flop \\CLK_POLARITY] ne "1"} {
      error "clock enables: flop $name ($type) on gated clock $gated cannot take an enable"
    }
    rtlil::set_attr -true $top $name clock_enable_flop
    rtlil::set_param -uint $top $name EN_POLARITY 1
    yosys connect -port $name EN $enable
    yosys connect -port $name CLK $clock
    incr count
  }
  if {$count == 0} {
    error "clock enables: gated clock $gated drives no flop"
  }
  incr gates
  incr moved $count
}
yosys setparam -type \$dffe a:clock_enable_flop t:\$dff %i
yosys setparam -type \$adffe a:clock_enable_flop t:\$adff %i
yosys setparam -type \$aldffe a:clock_enable_flop t:\$aldff %i

# Every latch and gated clock must now be unused
yosys opt_clean
yosys select -assert-none t:\$dlatch t:\$adlatch
yosys select -assert-none a:clock_enable_flop t:\$dffe t:\$adffe t:\$aldffe %u %u %d
yosys log "clock enables: $moved flops behind $gates gates moved to their clock"
yosys cd ..
