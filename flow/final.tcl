source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
read_db $build/5_3_eco.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# fill
# Only the plain fillers are used, because decap cells placed after routing
# can break spacing to the wires already routed beside them. Each threshold
# voltage needs its own, since a gap is filled with the implant of its
# neighbours.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# extraction
# The kit has one set of extraction rules, so both corners get the same
# parasitics, each read into its own corner.
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "extract_parasitics [expr {[clock seconds] - $start}] s"
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
}
file delete $design.totCap

# timing per corner
# The port budgets count from the mean register arrival, so the constraints
# are read with parasitics in place, and the parasitics again after them.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

set summary [open $reports/final_timing.txt w]
summarize_clocks final $summary $reports
summarize_macro_clocks final $summary
summarize_timing final $summary $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
close $summary
