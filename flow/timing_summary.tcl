# setup and hold by clock and corner
proc summarize_timing {stage summary reports} {
  foreach corner {slow fast} {
    foreach clock {gpu_clk fabric_clk} {
      foreach {check delay} {setup max hold min} {
        # Path ends are freed by the next search, so the slack is read at once.
        set worst [[lindex [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner -sort_by_slack] 0] slack]
        set failing [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path_end $failing {
          set total [expr {$total + [$path_end slack]}]
        }
        set failing [llength $failing]
        set prefix ${stage}_${clock}_${corner}_$check
        puts $summary [format "%s_wns_ps %.1f" $prefix [sta::time_sta_ui $worst]]
        puts $summary [format "%s_tns_ps %.1f" $prefix [sta::time_sta_ui $total]]
        puts $summary [format "%s_failing %d" $prefix $failing]
        report_checks -path_delay $delay -to [get_clocks $clock] -corner $corner -group_path_count 3 \
          -fields {fanout cap slew} -digits 1 > $reports/${prefix}_paths.txt
      }
    }
  }
}

# insertion delay and spread of the register clock pins
proc summarize_clocks {stage summary reports} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set prefix ${stage}_${clock}_$corner
      puts $summary [format "%s_sinks %d" $prefix [llength $values]]
      puts $summary [format "%s_insertion_mean_ps %.1f" $prefix $mean]
      puts $summary [format "%s_insertion_min_ps %.1f" $prefix [tcl::mathfunc::min {*}$values]]
      puts $summary [format "%s_insertion_max_ps %.1f" $prefix [tcl::mathfunc::max {*}$values]]
      puts $summary [format "%s_spread_ps %.1f" $prefix [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# macro clock pins against the register mean
proc summarize_macro_clocks {stage summary} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set registers [dict get $latencies $clock]
        dict for {corner time} $corners {
          set values {}
          dict for {register register_corners} $registers {
            lappend values [dict get $register_corners $corner]
          }
          set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
          puts $summary [format "%s_macro_clock %s %s %s lead_ps %.1f" $stage [sta::get_full_name $pin] $clock $corner \
            [sta::time_sta_ui [expr {$mean - $time}]]]
        }
      }
    }
  }
}
