# Threshold-voltage swaps on the failing paths, timed on the extracted wires
#
# A swap to a threshold-voltage twin keeps the cell's outline and pin shapes,
# so it keeps every wire, and replace_cell keeps the extraction of the nets
# that the cell drives and loads. Each swap is therefore timed exactly, which
# repair_timing's swaps are not: it estimates the nets of every cell that it
# changes, and on run kit_eco_2 its routed pass read gpu_clk setup at SS
# +4.9 ps where the final database, extracted again, read -25.1 ps.
#
# Needs the procs usable and same_layout of flow/kit_eco.tcl.

# the faster twins of a master that the flow may use, fastest first
proc vt_faster_twins {master} {
  global vt_twin_cache
  set name [$master getName]
  if {[info exists vt_twin_cache($name)]} { return $vt_twin_cache($name) }
  set found {}
  if {![$master isSequential] && [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    set cell [sta::find_liberty_cell $name]
    foreach to [expr {$vt eq "R" ? {SL L} : {SL}}] {
      set other [[ord::get_db] findMaster ${base}$to]
      if {$other eq "NULL" || ![usable ${base}$to] || ![same_layout $master $other]} continue
      set other_cell [sta::find_liberty_cell ${base}$to]
      if {$other_cell eq "NULL" || $other_cell eq "" || ![sta::equiv_cells $cell $other_cell]} continue
      lappend found $other
    }
  }
  set vt_twin_cache($name) $found
  return $found
}

proc vt_worst {delay} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]]
}

# the worst hold slack at the cell's outputs, at any corner
proc vt_hold_at {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Round by round, every combinational cell with a faster twin on the worst
# path to each endpoint under the target (ps, at any corner) goes to its
# fastest twin. A swap that takes the hold slack at the cell's outputs under
# both its old value and the floor (ps) is undone. Stops when no endpoint is
# under the target or no cell is left to swap. Returns the swapped cells'
# names with their old masters.
proc vt_swap_paths {target hold_floor max_rounds summary prefix} {
  set swapped {}
  set undone 0
  set rounds 0
  set floor [sta::time_ui_sta $hold_floor]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $target]]
    if {![llength $ends]} break
    set candidates {}
    foreach path_end $ends {
      # the path's pins run from the endpoint back to the clock source; the
      # walk stops at the first sequential cell, the startpoint
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential]} break
        if {[dict exists $candidates [$inst getName]]} continue
        set twins [vt_faster_twins [$inst getMaster]]
        if {[llength $twins]} {
          dict set candidates [$inst getName] [list $inst $cell [lindex $twins 0]]
        }
      }
    }
    if {![dict size $candidates]} break
    set made {}
    dict for {name entry} $candidates {
      lassign $entry inst cell twin
      set hold_before [vt_hold_at $cell]
      set old [$inst getMaster]
      replace_cell $cell [$twin getName]
      lappend made [list $inst $cell $old $hold_before]
    }
    incr rounds
    set kept 0
    foreach entry $made {
      lassign $entry inst cell old hold_before
      if {[vt_hold_at $cell] < min($hold_before, $floor)} {
        replace_cell $cell [$old getName]
        incr undone
      } else {
        incr kept
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] [$old getName]
        }
      }
    }
    puts [format "%s threshold-voltage round %d: %d endpoints under %.1f ps, %d swaps kept of %d, setup %.1f ps, hold %.1f ps" \
      $prefix $round [llength $ends] $target $kept [llength $made] [vt_worst max] [vt_worst min]]
    if {!$kept} break
  }
  puts $summary "${prefix}_vt_rounds $rounds"
  puts $summary "${prefix}_vt_swaps [dict size $swapped]"
  puts $summary "${prefix}_vt_swaps_undone $undone"
  flush $summary
  return $swapped
}
