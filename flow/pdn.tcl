# Calw-ME power grid

source flow/settings.tcl
source build/mfg/rules.tcl
set out build/pdn
file mkdir $out
read_db build/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keep the reserved Metal5 tracks free for the chip's routes
set reserved_layer [[ord::get_db_tech] findLayer $mfg_reserved_layer]
foreach band $mfg_reserved_bands {
  lassign [lmap value $band {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbObstruction_create $block $reserved_layer $x0 $y0 $x1 $y1
}

# Remove the rows under the bands and beside them, whose rails could not reach TopMetal1 through Metal5
set removed 0
set clearance 2.0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $mfg_reserved_bands {
    lassign $band x0 y0 x1 y1
    if {[$box yMax] > round(($y0 - $clearance) * $dbu) && [$box yMin] < round(($y1 + $clearance) * $dbu)} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "pdn: removed $removed row segments under the reserved bands"

# Connect the cell and macro supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the centre band straps midway between rails, clear of the rails' stacked vias to TopMetal1
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set window_height [expr {double([[[ord::get_db] findMaster $window_macro] getHeight]) / $dbu}]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set first_rail [expr {(2 * ceil(($window_height + $pin_edge_halo) / $row_height / 2) + 1) * $row_height}]
set band_straps [expr {int(($core_height - 2 * $first_rail) / $strap_pitch(centre)) + 1}]

# Rails, full-height TopMetal1 supply pins and Metal5 straps in the centre band
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width(centre) -spacing [expr {$row_height - $strap_width(centre)}] \
  -pitch $strap_pitch(centre) -offset [expr {$first_rail + ($row_height - $strap_width(centre)) / 2}] -number_of_straps $band_straps -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width(TopMetal1) -pitch $strap_pitch(TopMetal1) \
  -offset [expr {$strap_pitch(TopMetal1) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells [list $window_macro $band_macro] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $strap_width(macro) -pitch $strap_pitch(macro) -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Check that every macro supply pin is on its net and that both nets reach the grid
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$pin getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Check that no strap entered a reserved band
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $reserved_layer} continue
      foreach band $mfg_reserved_bands {
        lassign $band x0 y0 x1 y1
        if {[$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
          error "pdn: a $net strap on $mfg_reserved_layer lies in the reserved band $band"
        }
      }
    }
  }
}
puts "pdn: grid connected, reserved bands free"

write_db $out/$design.odb
