set_thread_count $threads
source $platform/liberty_suppressions.tcl

# corners
# Sign-off times the typical corner as well, and on run route_7 hold was
# closer to failing there than the flow's fast corner showed, so the ECO
# repairs and reports at all three. The macros have a typical view only.
set kit_corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $kit_corners]
foreach {corner process} $kit_corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Both passes read the constraints with parasitics in place, because the port
# budgets count from the mean register arrival, and the parasitics again after
# them.
proc read_timing {spef sdc} {
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $spef
  }
}

# setup and hold by clock and corner
proc report_timing_figures {stage summary reports} {
  foreach corner [dict keys $::kit_corners] {
    foreach clock {gpu_clk fabric_clk} {
      foreach {check delay} {setup max hold min} {
        set worst [[lindex [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner -sort_by_slack] 0] slack]
        set failing [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path_end $failing {
          set total [expr {$total + [$path_end slack]}]
        }
        set prefix ${stage}_${clock}_${corner}_$check
        puts $summary [format "%s_wns_ps %.1f" $prefix [sta::time_sta_ui $worst]]
        puts $summary [format "%s_tns_ps %.1f" $prefix [sta::time_sta_ui $total]]
        puts $summary [format "%s_failing %d" $prefix [llength $failing]]
        report_checks -path_delay $delay -to [get_clocks $clock] -corner $corner -group_path_count 3 \
          -fields {fanout cap slew} -digits 1 > $reports/${prefix}_paths.txt
      }
    }
  }
  flush $summary
}

# slew, capacitance and fanout by corner
# The timer checks the slew on the scan enable tree although the functional
# constraints hold scan_en constant, as sign-off does. The count over every corner and check
# is returned.
proc report_electrical_figures {stage summary reports} {
  set over_all 0
  foreach corner [dict keys $::kit_corners] {
    foreach check {slew capacitance fanout} {
      set report $reports/${stage}_${corner}_$check.txt
      report_check_types -max_$check -violators -corner $corner > $report
      set over 0
      set worst 0.0
      set file [open $report]
      foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} {
          incr over
          set worst [expr {max($worst, $value)}]
        }
      }
      close $file
      incr over_all $over
      puts $summary [format "%s_%s_%s_over %d" $stage $corner $check $over]
      puts $summary [format "%s_%s_%s_worst %.1f" $stage $corner $check $worst]
    }
  }
  flush $summary
  return $over_all
}
