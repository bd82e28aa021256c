# Calw-ME floorplan

source flow/settings.tcl
set out build/floorplan
file mkdir $out
set_thread_count $threads

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/timing.tcl
read_verilog build/synth/$design.v
link_design $design
read_constraints $sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap every flop for its scan twin here, because scan_replace crashes once the grid exists
scan_replace

# Drive the scan enables from scan_en, and leave the scan inputs to chain stitching
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "floorplan: $scan_flops scan flops take scan_en"

# Sum cell and macro area
proc design_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Take the outline frozen at RTL freeze
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set width $core_width
set height $core_height
set die_width [expr {$width + 2 * $core_margin(x)}]
set die_height [expr {$height + 2 * $core_margin(y)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin(x) $core_margin(y) [expr {$core_margin(x) + $width}] [expr {$core_margin(y) + $height}]]
set core [$block getCoreArea]
if {abs([$core dx] - round($width * $dbu)) > 1 || abs([$core dy] - round($height * $dbu)) > 1} {
  error "floorplan: the core was moved off the planned outline"
}

# Align tracks with the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Find the macros by master and wrapper instance
set window_master [[ord::get_db] findMaster $window_macro]
set band_master [[ord::get_db] findMaster $band_macro]
set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_height [expr {double([$window_master getHeight]) / $dbu}]
set band_width [expr {double([$band_master getWidth]) / $dbu}]
set slots {
  1 north window {u_window_n1[./].*u_sram_even[./]}
  1 south window {u_window_n1[./].*u_sram_odd[./]}
  2 north window {u_window_n[./].*u_sram_even[./]}
  2 south band   {u_vector_band[./].*u_sram[./]}
  3 north window {u_window_n2[./].*u_sram_even[./]}
  3 south window {u_window_n2[./].*u_sram_odd[./]}
  4 north window {u_window_n3[./].*u_sram_even[./]}
  4 south window {u_window_n3[./].*u_sram_odd[./]}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 macros, found [llength $macros]"
}

# Check that the columns and the centre band fit
set channel [expr {($width - $macro_columns * $window_width) / ($macro_columns + 1)}]
set centre_band [expr {$height - 2 * $window_height}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, channels %.1f um, centre band %.1f um" $width $height $die_width $die_height $channel $centre_band]
if {$channel < 100 || $centre_band < 200} {
  error "floorplan: the macro rows leave too little room between them"
}

# Place the rows flush with the north and south edges, pin edges facing the centre band
foreach {column row kind pattern} $slots {
  set found [lmap inst $macros {
    if {![regexp "(^|\[./\])$pattern" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne [set ${kind}_macro]} {
    error "floorplan: [$inst getName] is not a $kind macro"
  }
  set x [expr {$core_margin(x) + round(($channel + ($column - 1) * ($window_width + $channel)) / $site_width) * $site_width}]
  set column_x($column) $x
  if {$row eq "north"} {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_margin(y) + $height - $window_height) * $dbu)}]
  } else {
    $inst setOrient MX
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_margin(y) * $dbu)}]
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-44s column %d %s at %.2f" [$inst getName] $column $row $x]
}

# Keep cells off the macros. The pin edge gets a wider keep-out, so that the read and address
# buses can leave the macro pins on Metal2 and Metal3 before they meet cell pins.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $side_halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $side_halo}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y0 [expr {$y1 - $pin_edge_halo}]
  } else {
    set y0 [expr {double([$box yMax]) / $dbu}]
    set y1 [expr {$y0 + $pin_edge_halo}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Place the pins by interface, north streams in the channels beside their macros
set margin 20.0
set centre [expr {$die_width / 2}]
proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}
set_io_pin_constraint -pin_names {line_n1_*} -region top:[span $margin [expr {$column_x(1) - $margin}]]
set_io_pin_constraint -pin_names {line_n_*} -region top:[span [expr {$column_x(1) + $window_width + $margin}] [expr {$column_x(2) - $margin}]]
set_io_pin_constraint -pin_names {vin_*} -region top:[span [expr {$column_x(2) + $window_width + $margin}] [expr {$centre - $margin}]]
set_io_pin_constraint -pin_names {rst_n clk} -region top:[span [expr {$centre - 5}] [expr {$centre + 5}]]
set_io_pin_constraint -pin_names {line_n2_*} -region top:[span [expr {$column_x(3) + $window_width + $margin}] [expr {$column_x(4) - $margin}]]
set_io_pin_constraint -pin_names {line_n3_*} -region top:[span [expr {$column_x(4) + $window_width + $margin}] [expr {$die_width - $margin}]]
set_io_pin_constraint -pin_names {vout_*} -region bottom:[span [expr {$column_x(2) + $band_width + $margin}] [expr {$column_x(2) + $window_width - $margin}]]
set_io_pin_constraint -pin_names {ahb_* hclk scan_* test_mode} -region left:[span $margin [expr {$die_height - $margin}]]

# Put the clock ports on the trunk layers, so that the root nets leave them without a stub
# below Metal4. hclk sits at mid-height on the west edge, about 27 um from the nearest Metal5
# straps of the centre band and outside the reserved bands.
set clock_width 0.2
set clock_length 0.72
place_pin -pin_name clk -layer Metal4 -location [list [expr {$centre + 4.8}] [expr {$die_height - $clock_length / 2}]] \
  -pin_size [list $clock_width $clock_length]
place_pin -pin_name hclk -layer Metal5 -location [list [expr {$clock_length / 2}] [expr {$die_height / 2}]] \
  -pin_size [list $clock_length $clock_width]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Give every constant input its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Check that the macros lie inside the core and apart
foreach inst $macros {
  set a [$inst getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $inst && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Report the outline and utilization with the tie cells
lassign [design_area] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: utilization %.2f%% in the frozen outline" $utilization]
set report [open $out/floorplan.rpt w]
puts $report [format "core_width_um     %.2f" $width]
puts $report [format "core_height_um    %.2f" $height]
puts $report [format "die_width_um      %.2f" $die_width]
puts $report [format "die_height_um     %.2f" $die_height]
puts $report [format "channel_um        %.2f" $channel]
puts $report [format "centre_band_um    %.2f" $centre_band]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "utilization_pct   %.2f" $utilization]
puts $report [format "scan_flops        %d" $scan_flops]
close $report
puts [read [open $out/floorplan.rpt]]

write_db $out/$design.odb
