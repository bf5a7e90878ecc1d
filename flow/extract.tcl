source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(EXTRACT_ODB)

# The kit has one set of extraction rules, so both corners get the same
# parasitics.
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "extract_parasitics [expr {[clock seconds] - $start}] s"
write_spef $::env(EXTRACT_SPEF)
file delete $design.totCap
