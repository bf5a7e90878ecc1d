source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_3_stitch.odb
set_placement_padding -global -left $cell_padding -right $cell_padding

# legalization
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# supplies
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}

write_db $build/3_place.odb
write_def $build/3_place.def
