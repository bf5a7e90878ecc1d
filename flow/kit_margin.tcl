source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
foreach name {MARGIN_ODB MARGIN_SPEF MARGIN_SDC MARGIN_RC MARGIN_STAGE MARGIN_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(MARGIN_ODB)
source $::env(MARGIN_RC)

# extracted timing of one mode
# The port budgets count from the mean register arrival, so the constraints
# are read with parasitics in place, and the parasitics again after them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MARGIN_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MARGIN_SPEF)
}

set stage $::env(MARGIN_STAGE)
set reports $::env(MARGIN_REPORTS)
file mkdir $reports
set summary [open $reports/$stage.txt w]
summarize_timing $stage $summary $reports

# slew by corner
foreach corner {slow fast} {
  set report $reports/${stage}_${corner}_slew.txt
  report_check_types -max_slew -violators -corner $corner > $report
  set over 0
  set worst 0.0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      incr over
      set worst [expr {max($worst, $slew)}]
    }
  }
  close $file
  puts $summary [format "%s_%s_slew_over %d" $stage $corner $over]
  puts $summary [format "%s_%s_slew_worst_ps %.1f" $stage $corner $worst]
}
close $summary
