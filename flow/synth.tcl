# Calw-ME synthesis

yosys -import
source flow/settings.tcl
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
file mkdir $out
set cell_lib [lindex $corner_libs(slow) 0]
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Read kit cells and macros as black boxes
foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}

# Collect the RTL in compile order
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {![file exists $line]} {
    set line [file join [file dirname $rtl_list] $line]
  }
  lappend sources $line
}
close $list_file
puts "synth: [llength $sources] source files from $rtl_list"

# Elaborate, with CROSS_VECTORS from the environment for size studies
set parameters {}
if {[info exists ::env(CROSS_VECTORS)]} {
  lappend parameters -G CROSS_VECTORS=$::env(CROSS_VECTORS)
  puts "synth: CROSS_VECTORS = $::env(CROSS_VECTORS)"
}
read_slang --threads $threads --top $design -D SYNTHESIS --ignore-assertions {*}$parameters {*}$sources
hierarchy -check -top $design

# Optimize flat
synth -top $design -flatten -noabc

# Name each flop after the register it holds, for equivalence checking
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the slow corner
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map logic at the core period, and leave buffering to placement
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D $synth_period_ps -liberty $cell_lib -constr $out/abc.constr {*}$dont_use \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write
tee -o $out/check.rpt check -mapped -assert
tee -o $out/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

# Count cells as the size limit does: buffers, delay cells and ties aside
proc cell_count {selection} {
  set listed [tee -q -s result.string select -list {*}$selection]
  return [llength [lsearch -all -inline -not [split $listed "\n"] {}]]
}
set total [cell_count {t:sg13g2_*}]
set macros [cell_count [list t:$window_macro t:$band_macro]]
set buffers [cell_count {t:sg13g2_buf_* t:sg13g2_dlygate*}]
set ties [cell_count {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [cell_count {t:sg13g2_*df*}]
set gates [cell_count {t:sg13g2_*lgcp*}]
if {![regexp {Chip area for (?:top )?module '\\calw_me': ([0-9.]+)} [read [open $out/stat.rpt]] -> cell_area]} {
  error "synth: no chip area in $out/stat.rpt"
}
if {$gates == 0 || $macros != 8} {
  error "synth: $gates clock gates and $macros macros survived, expected the RTL's gates and 8 macros"
}
set report [open $out/cells.rpt w]
puts $report "Calw-ME synthesized netlist"
puts $report [format "%-28s %10d" "standard cells" $total]
puts $report [format "%-28s %10d" "buffers and delay cells" $buffers]
puts $report [format "%-28s %10d" "tie cells" $ties]
puts $report [format "%-28s %10d" "logic cells" [expr {$total - $buffers - $ties}]]
puts $report [format "%-28s %10d" "flip-flops" $flops]
puts $report [format "%-28s %10d" "clock gates" $gates]
puts $report [format "%-28s %10d" "macros" $macros]
puts $report [format "%-28s %10.1f" "standard cell area um2" $cell_area]
close $report
puts [read [open $out/cells.rpt]]
