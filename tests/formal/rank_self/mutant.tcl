# Survivor 2 of the sign-off mutation check (calw_sequencer.sv:192): in 'rank[other] > rank[stream]',
# the comparison of rank[1] with itself gets bit 2 of its B input stuck at 1.
yosys read_slang --top calw_sequencer --ignore-assertions calw_pkg.sv calw_clock_gate.sv sg13g2_slgcp_1.v calw_sequencer.sv
yosys proc
yosys opt_clean

# Find the one $gt cell whose A and B inputs are both rank[1] (bits 5 to 3 of rank)
yosys tee -q -o gt_cells.txt dump calw_sequencer/t:\$gt
set fh [open gt_cells.txt r]
set found {}
set cell {}
set a {}
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {[regexp {^cell \$gt (\S+)$} $line -> name]} {
    set cell $name
    set a {}
  } elseif {[regexp {^connect \\A (.+)$} $line -> a]} {
  } elseif {[regexp {^connect \\B (.+)$} $line -> b]} {
    if {$a eq {\rank [5:3]} && $b eq {\rank [5:3]}} {
      lappend found $cell
    }
  }
}
close $fh
if {[llength $found] != 1} {
  error "mutant: expected one comparison of rank\[1\] with itself, found [llength $found]"
}
puts "mutant: rank\[1\] compared with itself in cell [lindex $found 0]"

yosys mutate -mode const1 -module calw_sequencer -cell [lindex $found 0] -port B -portbit 2
yosys rename calw_sequencer calw_sequencer_mutant
yosys write_verilog -noattr calw_sequencer_mutant.v
yosys design -reset
