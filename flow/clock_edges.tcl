# register clock pins without an active edge
# A register or latch clock pin needs a clock on every edge that its cell
# uses: the edge of its clock-to-output arc and the edges of its checks. A
# clock that arrives on the other edge only, as behind a clock gate whose test
# enable is held at 1, leaves the register's setup and hold checks out of the
# timing without a warning, and check_setup -no_clock does not list it.
# Returns {pin edge} pairs, with edge rise or fall.
proc registers_without_clock_edge {} {
  sta::worst_slack_cmd max
  set missing {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set needed {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} continue
      foreach arc [$edge timing_arcs] { dict set needed [$arc from_edge_name] 1 }
    }
    $edges finish
    foreach transition [lsort [dict keys $needed]] {
      if {![clock_reaches $vertex $transition]} { lappend missing [list [get_full_name $pin] $transition] }
    }
  }
  return $missing
}

proc clock_reaches {vertex transition} {
  set found 0
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    if {[string match {*(clock *} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

# count by mode, the first pins in the log and every pin in the report
# Returns the count.
proc report_clock_edges {mode report} {
  set missing [registers_without_clock_edge]
  set registers [llength [all_registers -clock_pins]]
  set out [open $report w]
  foreach item $missing { puts $out [join $item " "] }
  close $out
  foreach item [lrange $missing 0 9] {
    puts "$mode: no [lindex $item 1] clock edge at [lindex $item 0]"
  }
  puts "clock_edges_${mode}_registers $registers"
  puts "clock_edges_${mode}_missing [llength $missing]"
  return [llength $missing]
}
