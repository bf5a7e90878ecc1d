source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(EXTRACT_ODB)

# The kit has one set of extraction rules, so both corners get the same
# parasitics. EXTRACT_RULES names other rules, such as the kit update's.
set rules [expr {[info exists ::env(EXTRACT_RULES)] ? $::env(EXTRACT_RULES) : "$platform/rcx_patterns.rules"}]
if {![file isfile $rules]} {
  error "no extraction rules at $rules"
}
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $rules
puts "extract_parasitics [expr {[clock seconds] - $start}] s"
write_spef $::env(EXTRACT_SPEF)
file delete $design.totCap
