# extracted timing
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own (flow/extract.tcl) and this session reads the
# SPEF only. Both corners get the same parasitics, each read into its own
# corner. The constraints are read with parasitics in place (the port budgets
# count from the mean register arrival) and the parasitics again after them.
proc load_extracted {odb spef} {
  global build
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl > $build/[file rootname [file tail $spef]]_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# slew by corner
# The functional constraints hold scan_en constant, and the timer still checks
# the slew on its tree, as sign-off does. The count over every corner is returned.
proc summarize_slew {stage summary reports} {
  set over_all 0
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
    incr over_all $over
    puts $summary [format "%s_%s_slew_over %d" $stage $corner $over]
    puts $summary [format "%s_%s_slew_worst_ps %.1f" $stage $corner $worst]
  }
  return $over_all
}
