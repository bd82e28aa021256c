# Calw-ME scan chains

set block [ord::get_db_block]
set scan_chains(clk) {0 1 2 3 4 5 6 7}
set scan_chains(hclk) {8}

# Follow a clock net back through buffers and clock gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set scan_flops 0
foreach name [array names scan_chains] {
  set units($name) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr scan_flops
  set name [$inst getName]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists units($source)]} {
    error "scan: $name is clocked from '$source', which has no chain"
  }
  set domain($name) $source

  # Keep each synchronizer's second stage right behind its first, so that no chain ends on a
  # first stage and the first stage feeds only its own second stage.
  if {[regexp {^(.*)\.stage2_q(.*)_reg$} $name]} continue
  set members [list $inst]
  if {[regexp {^(.*)\.stage1_q(.*)_reg$} $name -> prefix index]} {
    set second [$block findInst "$prefix.stage2_q${index}_reg"]
    if {$second eq "NULL"} {
      error "scan: $name has no second stage"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  lappend units($source) [list $x $y $members]
}
puts "scan: $scan_flops scan flops, [llength $units(clk)] clk and [llength $units(hclk)] hclk units"

# Split each domain into horizontal bands of equal size, and run each chain east along the
# lower half of its band and back west along the upper half, so that both ends lie at the
# west edge beside the scan ports.
set chain_file [open build/place/scan_chains.txt w]
puts $chain_file "# Scan chains of calw_me, written by flow/scan.tcl"
puts $chain_file "# chain position instance clock; position 0 follows scan_in, the last drives scan_out"
foreach source [lsort [array names scan_chains]] {
  set count [llength $scan_chains($source)]
  set flops 0
  foreach unit $units($source) {
    incr flops [llength [lindex $unit 2]]
  }
  set by_height [lsort -integer -index 1 $units($source)]
  set start 0
  set taken 0
  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $scan_chains($source) $band]
    set goal [expr {($band + 1) * $flops / $count}]
    set end $start
    while {$end < [llength $by_height] && $taken < $goal} {
      incr taken [llength [lindex $by_height $end 2]]
      incr end
    }
    set members [lrange $by_height $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 0 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 0 [lrange $members $half end]]]

    # Connect scan_in, each flop's Q to the next scan input, and the last Q to scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach unit $order {
      foreach inst [lindex $unit 2] {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
          $output connect $previous
        }
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $source"
        incr position
      }
    }

    # Replace the RTL's tie cell on scan_out
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach term [$tied getITerms] {
      set tie [$term getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
    $port connect $previous
    puts "scan: chain $chain on $source, $position flops"
  }
}
close $chain_file
