source flow/settings.tcl
source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps are one track wide. VDD and VSS stand on the free tracks either
# side of a reserved track (35 and 37 from the die's west edge, then every 36),
# which scripts/check_layout.tcl confirms.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.096 -pitch 2.304 -offset 0.096 -snap_to_grid
# M8 repeats at the M6 pitch so that the current of the tag macros reaches M8
# within a few microns of the narrow M5 to M7 straps, which gave them over 4%
# of static drop at a 21.6 um pitch. M8 holds no signal tracks.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ends of the M7 straps
# The grid generator ends an M7 strap at the edge of the outermost M8 strap
# that it meets, which leaves the M7-M8 vias there without the end enclosure
# of the rules (V7.M7.EN.1, run route_4), so those ends are drawn out by
# 0.05 um.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set extension [ord::microns_to_dbu 0.05]
set extended 0
foreach supply {VDD VSS} {
  set strap_edges {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        dict set strap_edges [$box yMin] 1
        dict set strap_edges [$box yMax] 1
      }
    }
  }
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set y_min [$box yMin]
      set y_max [$box yMax]
      if {[dict exists $strap_edges $y_min]} { incr y_min -$extension }
      if {[dict exists $strap_edges $y_max]} { incr y_max $extension }
      if {$y_min == [$box yMin] && $y_max == [$box yMax]} continue
      set x_min [$box xMin]
      set x_max [$box xMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x_min $y_min $x_max $y_max $shape
      incr extended
    }
  }
}
puts "M7 strap ends drawn out: $extended"

# reserved M7 tracks
# The blockages go in after the grid, because pdngen keeps its straps and vias
# well clear of any blockage and then leaves the M6 straps unconnected.
set reserved [$tech findLayer $reserved_layer]
set half_width [expr {[$reserved getWidth] / 2}]
set die [$block getDieArea]
set track 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$track % $reserved_period == 0} {
    odb::dbObstruction_create $block $reserved [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  }
  incr track
}

# grid check
# The platform gives M8 and M9 no resistance, which stops the grid check, so
# they take the values of the extraction rules. Standard cells are not placed
# yet, so only the straps, the macros and the taps are checked here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_floorplan.odb
