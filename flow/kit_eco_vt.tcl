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

# Clock-side threshold-voltage swaps, for what the data-path swaps leave
#
# An endpoint can stay under the target with every cell of its data path at
# its fastest threshold voltage. Its clocks can still move: a cell on the
# capture clock's path goes to a slower twin, or a cell on the launch clock's
# path to a faster one. Such a swap keeps every wire, as the data-path swaps
# do, and is timed exactly on the extracted wires, but it moves every
# register behind the cell. It is kept only if the endpoint's slack rises,
# the worst setup slack at any corner does not fall, and the worst hold
# slack at any corner stays at or above its old value or the floor,
# whichever is lower.
# Cells on both clock paths are left alone, since the timer's clock
# reconvergence credit takes back what they would give.
#
# Needs the procs usable and same_layout of flow/kit_eco.tcl, and vt_worst.

# the twins of a clock cell the other way, slower ("slower") or faster
# ("faster"), nearest first; only buffers, inverters and clock gates
proc vt_clock_twins {master direction} {
  global vt_clock_twin_cache
  set name [$master getName]
  set key "$name $direction"
  if {[info exists vt_clock_twin_cache($key)]} { return $vt_clock_twin_cache($key) }
  set found {}
  if {[regexp {^((BUF|INV|ICG)[^_]*_ASAP7_75t_)(R|L|SL)$} $name -> base kind vt]} {
    set order {SL L R}
    set at [lsearch $order $vt]
    set others [expr {$direction eq "slower" ? [lrange $order [expr {$at + 1}] end] : [lreverse [lrange $order 0 [expr {$at - 1}]]]}]
    set cell [sta::find_liberty_cell $name]
    foreach to $others {
      set other [[ord::get_db] findMaster ${base}$to]
      if {$other eq "NULL" || ![usable ${base}$to] || ![same_layout $master $other]} continue
      set other_cell [sta::find_liberty_cell ${base}$to]
      if {$other_cell eq "NULL" || $other_cell eq "" || ![sta::equiv_cells $cell $other_cell]} continue
      lappend found $other
    }
  }
  set vt_clock_twin_cache($key) $found
  return $found
}

# the cells of a register's clock path, from the register up to the clock
# port: the driver of each clock net, through a buffer's or inverter's
# input and a clock gate's CLK
proc vt_clock_cells {register} {
  set cells {}
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    } elseif {[regexp {^(BUF|INV)} $name]} {
      set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

proc vt_end_slack {pin} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0] slack]]
}

proc vt_clock_swaps {target hold_floor max_rounds max_ends summary prefix} {
  set swapped {}
  set tried 0
  set rounds 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # the endpoints under the target, filtered here: with -slack_max at a
    # positive target, find_timing_paths returned no path once the worst
    # slack was positive (+2.2 ps in the trial on route_13's database)
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_ends -endpoint_path_count 1 -sort_by_slack] {
      if {[sta::time_sta_ui [$path_end slack]] < $target} { lappend ends $path_end }
    }
    if {![llength $ends]} break
    incr rounds
    # names only: a swap rebuilds the timing graph's edges of its cell, which
    # leaves the path objects found before it pointing at freed edges
    set pairs {}
    foreach path_end $ends {
      set end_pin [get_full_name [$path_end pin]]
      set capture [get_cells -quiet -of_objects [$path_end pin]]
      if {$capture eq "" || ![[[sta::sta_to_db_inst $capture] getMaster] isSequential]} continue
      set launch {}
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} { set launch [get_full_name $cell]; break }
      }
      if {$launch eq ""} continue
      lappend pairs [list $end_pin [get_full_name $capture] $launch]
    }
    unset ends
    set kept 0
    foreach pair $pairs {
      lassign $pair end_name capture_name launch_name
      set end_pin [get_pins $end_name]
      set capture [get_cells $capture_name]
      set launch [get_cells $launch_name]
      set capture_cells [vt_clock_cells $capture]
      set launch_cells [vt_clock_cells $launch]
      set capture_names [lmap cell $capture_cells {get_full_name $cell}]
      set launch_names [lmap cell $launch_cells {get_full_name $cell}]
      set candidates {}
      foreach cell $capture_cells name $capture_names {
        if {$name ni $launch_names} { lappend candidates $cell slower }
      }
      foreach cell $launch_cells name $launch_names {
        if {$name ni $capture_names} { lappend candidates $cell faster }
      }
      foreach {cell direction} $candidates {
        set inst [sta::sta_to_db_inst $cell]
        set old [$inst getMaster]
        set twins [vt_clock_twins $old $direction]
        if {![llength $twins]} continue
        set end_before [vt_end_slack $end_pin]
        if {$end_before >= $target} break
        set setup_before [vt_worst max]
        set hold_before [vt_worst min]
        replace_cell $cell [[lindex $twins 0] getName]
        incr tried
        set end_after [vt_end_slack $end_pin]
        set setup_after [vt_worst max]
        set hold_after [vt_worst min]
        if {$end_after > $end_before + 0.05 && $setup_after >= $setup_before - 0.05 \
            && $hold_after >= min($hold_before, $hold_floor)} {
          incr kept
          if {![dict exists $swapped [$inst getName]]} {
            dict set swapped [$inst getName] [$old getName]
          }
          puts [format "%s clock swap %s %s to %s: endpoint %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $prefix [$inst getName] [$old getName] [[lindex $twins 0] getName] $end_before $end_after \
            $setup_before $setup_after $hold_before $hold_after]
        } else {
          replace_cell $cell [$old getName]
        }
      }
    }
    puts [format "%s clock round %d: %d endpoints under %.1f ps, %d swaps kept, setup %.1f ps, hold %.1f ps" \
      $prefix $round [llength $pairs] $target $kept [vt_worst max] [vt_worst min]]
    if {!$kept} break
  }
  puts $summary "${prefix}_clock_rounds $rounds"
  puts $summary "${prefix}_clock_swaps [dict size $swapped]"
  puts $summary "${prefix}_clock_swaps_tried $tried"
  flush $summary
  return $swapped
}
