source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_2_global.odb

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
