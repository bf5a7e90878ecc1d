# nets of the scan enable tree, from the port through its buffers
proc scan_enable_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# slew and limit at the input pins of the scan enable tree at one corner
# A pin of the tree missing from the timer's report is an error, not a clean
# result.
proc scan_enable_slews {corner} {
  set pins {}
  dict for {net_name net} [scan_enable_nets [ord::get_db_block]] {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input"} { dict set pins [get_full_name $pin] {} }
    }
  }
  set report $::build/scan_enable_slew.tmp
  report_check_types -max_slew -corner $corner -max_count 10000000 > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  file delete $report
  set found 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> name limit slew]} continue
    if {![dict exists $pins $name]} continue
    dict set pins $name [list $limit $slew]
    incr found
  }
  if {$found != [dict size $pins]} {
    error "$found of [dict size $pins] scan enable pins in the slew report at $corner"
  }
  return $pins
}

# worst slew and the pins above 60%, 80% and 100% of their limit, by corner
# The worst share of the limit over both corners is returned.
# The case analysis on scan_en leaves these slews as they are (route_8's final
# database read the same at all 17,090 pins of the tree with and without it),
# so the stages report the tree under their own constraints.
proc summarize_scan_enable {stage summary reports} {
  set worst_share 0.0
  foreach corner {slow fast} {
    set worst 0.0
    set over {60 0 80 0 100 0}
    set out [open $reports/${stage}_scan_enable_${corner}_slew.txt w]
    dict for {name values} [scan_enable_slews $corner] {
      lassign $values limit slew
      puts $out "$name $limit $slew"
      set worst [expr {max($worst, $slew)}]
      set worst_share [expr {max($worst_share, $slew / $limit)}]
      foreach share {60 80 100} {
        if {$slew > $share * $limit / 100.0} { dict incr over $share }
      }
    }
    close $out
    puts $summary [format "%s_scan_enable_%s_slew_worst_ps %.1f" $stage $corner $worst]
    foreach share {60 80 100} {
      puts $summary [format "%s_scan_enable_%s_over_%d_pct %d" $stage $corner $share [dict get $over $share]]
    }
  }
  flush $summary
  return $worst_share
}
