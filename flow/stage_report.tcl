source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
set stage $::env(REPORT_STAGE)
set prefix $::env(REPORT_PREFIX)
read_db $build/$stage.odb

# The port budgets count from the mean register arrival, so the constraints
# are read with the stage's parasitics in place, and those are read again
# after them.
proc read_parasitics {} {
  global build stage
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics

set reports $build/reports
file mkdir $reports
set summary [open $reports/${prefix}_timing.txt w]
summarize_clocks $prefix $summary $reports
summarize_macro_clocks $prefix $summary
flush $summary
summarize_timing $prefix $summary $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.txt
close $summary
