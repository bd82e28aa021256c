# Registers shared by design and mutant
# A register outside the forward cone of the mutated entry has the same next state in both
# copies, computed from inputs and from registers that are also outside that cone, and both
# copies of it start from one power-up value. Each such pair therefore holds one value in every
# cycle, so the mutant's copy is taken out and its output joined to the design's.

proc flops {selection} {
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
    } elseif {$name ne {} && [regexp {^connect \\(\S+) (.+)$} $line -> port value]} {
      dict set result $name port $port $value
    }
  }
  return $result
}

if {$argc != 2} {
  error "share registers: name the top module and the mutated register"
}
set top [lindex $argv 0]
set mutated [lindex $argv 1]
yosys cd $top

set design [flops {w:design_* %ci1 t:$*dff* %i}]
set mutant [flops {w:mutant_* %ci1 t:$*dff* %i}]
set cone [flops [list w:$mutated %co* t:\$*dff* %i]]

# Find each register of the design by its output
set by_output {}
dict for {name cell} $design {
  dict set by_output [dict get $cell port Q] $name
}

# Join every mutant register outside the cone to its design twin
set shared 0
set kept 0
dict for {name cell} $mutant {
  if {[dict exists $cone $name]} {
    incr kept
    continue
  }
  set output [dict get $cell port Q]
  set twin_output [string map {\\mutant_ \\design_} $output]
  if {![dict exists $by_output $twin_output]} {
    error "share registers: no design register drives $twin_output"
  }
  set twin [dict get $by_output $twin_output]
  set twin_cell [dict get $design $twin]
  if {[dict get $cell type] ne [dict get $twin_cell type] || [dict get $cell parameter] ne [dict get $twin_cell parameter]} {
    error "share registers: $name and $twin differ in type or parameters"
  }
  # Compare the inputs by name, without the serial numbers of internal wires
  dict for {port value} [dict get $cell port] {
    set own [regsub -all {\$[0-9]+|_[0-9]+_} [string map {mutant_ design_} $value] {#}]
    set other [regsub -all {\$[0-9]+|_[0-9]+_} [dict get $twin_cell port $port] {#}]
    if {$own ne $other} {
      error "share registers: $name and $twin differ at $port ($value)"
    }
  }
  if {[string match "\{*" $output]} {
    error "share registers: $name drives a concatenation ($output)"
  }
  yosys delete c:$name
  yosys connect -set [string map {" \[" "\["} $output] [string map {" \[" "\["} $twin_output]
  incr shared
}
if {$kept == 0} {
  error "share registers: the mutated register $mutated has no register in its cone"
}
yosys opt_clean
yosys log "share registers: $shared mutant registers joined to the design, $kept kept apart"
yosys cd ..
