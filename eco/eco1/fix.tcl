# Calw-ME ECO 1 buffer chains

source flow/settings.tcl
source build/mfg/rules.tcl
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "build/eco1"}]
set_thread_count $threads
source flow/timing.tcl
source flow/reroute.tcl
source flow/trunks.tcl
source eco/eco1/procs.tcl
read_db $out/$design.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $mfg_clock_trunk_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set_placement_padding -masters $mfg_padded_masters -left $mfg_padding_sites -right $mfg_padding_sites
set block [ord::get_db_block]

# Take out every chain of three or more buffers that the edit step's timing repair strung on one
# net, and connect the net straight through. Such a chain, 21 buffers long on a released net,
# missed setup by 0.157 ns where the plain wire meets it.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set length 1
  set driver $inst
  while {1} {
    set upstream ""
    foreach term [[[$driver findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
        set upstream [$term getInst]
      }
    }
    if {$upstream eq ""} break
    set driver $upstream
    incr length
  }
  set downstream 0
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
      set downstream 1
    }
  }
  if {!$downstream && $length >= 3} {
    set cell $inst
    for {set index 0} {$index < $length} {incr index} {
      lappend chained [$cell getName]
      foreach term [[[$cell findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set cell [$term getInst]
        }
      }
    }
  }
}
puts "eco1: [llength $chained] buffers in chains of three or more"
if {[llength $chained] == 0} {
  puts "eco1: no buffer chain, the database passes through"
  exit
}
set before [routed_state]
remove_buffers {*}$chained
global_connect
unroute_changed $before chains
route_changed chains
lassign [route_violations $out/chains_drc.rpt] violations names
puts "eco1: chains rerouted, $violations routing violations"
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco1: $antennas antenna violations left"
check_trunks [trunk_nets] "chains removed"

# Fill the freed sites and write the outputs again
filler_placement -prefix ECO1_FIX_FILL_ $fill_cells
global_connect
check_placement -verbose
source eco/eco1/outputs.tcl
