source flow/settings.tcl
set stage [expr {[info exists ::env(OUTLINE_STAGE)] ? $::env(OUTLINE_STAGE) : "6_final"}]
read_db $build/$stage.odb

# areas of the routed database
# Fill and decap are left out. Taps stay in, at the count of the present core.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set present [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# portrait 3:2 core on the site and row grid
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area / $core_aspect) / (8 * 0.054)) * 8 * 0.054}]
set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "outline_cell_area_um2 %.1f" $cell_area]
puts [format "outline_macro_area_um2 %.1f" $macro_area]
puts [format "outline_present_core_um2 %.1f" $present]
puts [format "outline_present_utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $present}]]
puts [format "outline_core_um %.3f x %.3f" $core_width $core_height]
puts [format "outline_core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts [format "outline_die_um %.3f x %.3f" $die_width $die_height]
puts [format "outline_die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts [format "outline_aspect %.4f" [expr {$core_height / $core_width}]]
puts [format "outline_utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
