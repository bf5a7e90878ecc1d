source flow/settings.tcl
foreach name {KIT_ECO_MODE KIT_ECO_IN KIT_ECO_OUT KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(KIT_ECO_MODE)
if {$mode ni {func shift}} {
  error "KIT_ECO_MODE is $mode, not func or shift"
}
# KIT_ECO_ROUTED=1 marks a routed input. That pass extracts it again and
# makes threshold-voltage swaps only, which keep every wire, for the timing
# that a whole reroute gives back.
set routed [expr {[info exists ::env(KIT_ECO_ROUTED)] && $::env(KIT_ECO_ROUTED)}]
set pass [expr {$routed ? "${mode}_routed" : $mode}]
set kit_update $::env(KIT_UPDATE)
foreach file {setRC.tcl dont_use.tcl rcx_patterns.rules} {
  if {![file isfile $kit_update/$file]} {
    error "no $file in $kit_update"
  }
}
set spef [expr {$routed ? "$build/kit_eco_routed.spef" : "$build/kit_eco.spef"}]
file mkdir $build

# extraction with the update's rules
# The functional pass extracts the frozen wires, which the swaps below leave
# in place, in a session of its own (flow/extract.tcl). The shift pass reads
# the same parasitics.
if {$mode eq "func" || $routed} {
  set start [clock seconds]
  exec env EXTRACT_ODB=$::env(KIT_ECO_IN) EXTRACT_SPEF=$spef EXTRACT_RULES=$kit_update/rcx_patterns.rules \
    openroad -no_init -exit flow/extract.tcl > $build/kit_eco_extract.log 2>@1
  puts "extraction [expr {[clock seconds] - $start}] s"
}

source flow/kit_eco_timing.tcl
read_db $::env(KIT_ECO_IN)
source flow/padding.tcl
source $kit_update/setRC.tcl
source $kit_update/dont_use.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/kit_eco_$pass.txt w]

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc connections {block} {
  set found {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set found [$inst getName] $nets
  }
  return $found
}

# Two masters share a layout when their outlines and pin shapes agree, as the
# threshold-voltage twins of the kit do. A cell swapped to such a twin keeps
# its place and its wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_layout {first second} {
  global layouts
  if {$first eq $second} { return 1 }
  set key "[$first getName] [$second getName]"
  if {![info exists layouts($key)]} {
    set layouts($key) [expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]
      && [pin_shapes $first] eq [pin_shapes $second]}]
  }
  return $layouts($key)
}

source flow/kit_eco_vt.tcl

# cells added, resized and removed by one step
# Added cells are renamed after the step, so that every cell of the kit
# update can be told from the frozen database's.
proc count_step {block step start state summary} {
  set added 0
  set index 0
  set resized 0
  set in_place 0
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $state $name]} {
      if {![string match ${step}_* $name]} {
        while {[$block findInst ${step}_$index] ne "NULL"} { incr index }
        $inst rename ${step}_$index
      }
      incr added
    } elseif {[lindex [dict get $state $name] 0] ne [$inst getMaster]} {
      incr resized
      if {[same_layout [lindex [dict get $state $name] 0] [$inst getMaster]]} { incr in_place }
    }
  }
  set removed 0
  foreach name [dict keys $state] {
    if {![dict exists $seen $name]} { incr removed }
  }
  foreach {figure value} [list added_cells $added resized_cells $resized resized_in_place $in_place removed_cells $removed \
      seconds [expr {[clock seconds] - $start}]] {
    puts $summary "${step}_$figure $value"
  }
  flush $summary
  puts "$step: $added cells added, $resized resized ($in_place in place), $removed removed"
}

# The frozen database is filled, and the final stage fills again.
if {$mode eq "func" && !$routed} {
  remove_fillers
}
set before [cell_state $block]
set before_connections [connections $block]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# banned cells to their allowed twins
# The twin has the banned cell's function and pins (the timer's cell
# equivalence) and its row height. It is chosen by the same width first, so
# that it takes the banned cell's place, then by the same threshold voltage
# (a weak buffer or inverter goes to a stronger size), then by the smaller
# width, then by how often the design uses it already.
if {$mode eq "func" && !$routed} {
  set start [clock seconds]
  set state [cell_state $block]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    lappend masters {*}[$lib getMasters]
  }
  set used {}
  foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
  }
  set twins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name ni $kit_banned_cells} continue
    if {![dict exists $twins $name]} {
      set cell [sta::find_liberty_cell $name]
      set found {}
      foreach candidate $masters {
        set candidate_name [$candidate getName]
        if {$candidate_name in $kit_banned_cells || [$candidate getHeight] != [$master getHeight]} continue
        set candidate_cell [sta::find_liberty_cell $candidate_name]
        if {$candidate_cell eq "NULL" || $candidate_cell eq "" || ![sta::equiv_cells $cell $candidate_cell]} continue
        lappend found [list [expr {[$candidate getWidth] != [$master getWidth]}] [expr {[$candidate getLib] ne [$master getLib]}] \
          [expr {[dict exists $used $candidate_name] ? -[dict get $used $candidate_name] : 0}] [$candidate getWidth] $candidate]
      }
      if {![llength $found]} {
        error "no allowed twin of $name"
      }
      foreach key {2 3 1 0} {
        set found [lsort -integer -index $key $found]
      }
      dict set twins $name [lindex $found 0 end]
    }
    $inst swapMaster [dict get $twins $name]
  }
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [lindex [dict get $state $name] 0]
    if {$old ne [$inst getMaster]} {
      dict incr swapped "[$old getName] [[$inst getMaster] getName]"
    }
  }
  puts $summary "kit_swap_cells [tcl::mathop::+ 0 {*}[dict values $swapped]]"
  dict for {pair count} $swapped {
    puts $summary "kit_swap $pair $count"
  }
  count_step $block kit_swap $start $state $summary
}

# timing of this mode
# Every net is estimated before the SPEF replaces the estimates, because
# est::estimate_parasitic_net crashes (SIGSEGV in computeAverageCutResistance)
# until the estimator has run once. Nets that the functional pass changed
# have no wires yet in the shift pass, so they take placement estimates, as
# the repairs below give the nets that they change.
proc estimate_open_nets {block} {
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr estimated
  }
  return $estimated
}
estimate_parasitics -placement
read_timing $spef constraints/$mode.sdc
est::set_parasitics_src placement
set estimated [estimate_open_nets $block]
puts $summary "kit_${pass}_estimated_nets $estimated"
report_timing_figures kit_${pass}_in $summary $reports
set electrical_over [report_electrical_figures kit_${pass}_in $summary $reports]
puts "kit_${pass}_in setup [format %.1f [worst_slack -max]] ps hold [format %.1f [worst_slack -min]] ps, $electrical_over slew, capacitance or fanout misses"

# slew and capacitance
# repair_design estimates every net that it judges, so it passes nets whose
# extracted slew is over the limit: on this database it buffered 28 nets
# and left the 23 scan-enable pins over the limit at SS as they were
# (run kit_eco_1). The nets are therefore judged by the timer on the
# extracted wires. Only a load over its limit counts: on run kit_eco_2 the
# frozen database had no pin over a limit with the update's extraction, and
# the repairs of loads over 90% of it (two drivers sized up, 34 buffers)
# put a buffer of fanout 37 on the reset's way to six clock-gate enables,
# whose paths then failed setup at SS by up to 25.1 ps. The routed pass only
# reports them, since each of these repairs takes wires off.
set slew_share 1.0

proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# {net {pin_name pin}} of the loads near their slew limit at any corner, and
# the nets over their capacitance limit (with no pins)
proc near_limits {share reports} {
  set near {}
  foreach corner [dict keys $::kit_corners] {
    set report $reports/kit_near_${corner}_slew.txt
    report_check_types -max_slew -corner $corner -max_count 5000 > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> name limit slew] || $slew <= $share * $limit} continue
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      dict set near [get_full_name [get_nets -of_objects $pin]] $name $pin
    }
    set report $reports/kit_near_${corner}_capacitance.txt
    report_check_types -max_capacitance -violators -corner $corner > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $near $net]} { dict set near $net {} }
    }
  }
  return $near
}

proc net_driver {net_name} {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} { return NULL }
  return [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
}

proc estimate_instance_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

proc worst_load_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# The driver of every such net is sized up to the widest cell of its
# function and threshold voltage that the flow may use.
set start [clock seconds]
set state [cell_state $block]
set near [expr {$routed ? {} : [near_limits $slew_share $reports]}]
set sized_insts {}
dict for {net_name loads} $near {
  set inst [net_driver $net_name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} continue
  set widest $master
  foreach candidate [[$master getLib] getMasters] {
    set candidate_name [$candidate getName]
    if {[$candidate getWidth] <= [$widest getWidth] || [$candidate getHeight] != [$master getHeight] || ![usable $candidate_name]} continue
    set candidate_cell [sta::find_liberty_cell $candidate_name]
    if {$candidate_cell ne "NULL" && $candidate_cell ne "" && [sta::equiv_cells $cell $candidate_cell]} {
      set widest $candidate
    }
  }
  if {$widest eq $master} continue

  # The wider cell is kept only if the worst slew on the net's loads falls.
  # On run route_11 the loads of an OR3x1 sized to OR3x4 read 379 ps at SS
  # after the swap, where they had read under 300 ps.
  set slew_before [worst_load_slew $net_name]
  $inst swapMaster $widest
  estimate_instance_nets $inst
  if {[worst_load_slew $net_name] < $slew_before} {
    lappend sized_insts $inst
  } else {
    $inst swapMaster $master
    estimate_instance_nets $inst
  }
}
set sized [llength $sized_insts]

# est::estimate_parasitic_net leaves the swapped nets marked invalid, so the
# whole design is estimated and its extraction read again, as at the start of
# the pass, and the sized cells' nets are estimated once more.
if {$sized} {
  estimate_parasitics -placement
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  foreach inst $sized_insts {
    estimate_instance_nets $inst
  }
}
puts "kit $pass: [dict size $near] nets near a limit, $sized drivers sized up"
count_step $block kit_${pass}_design_size $start $state $summary

# Loads still near the limit on a buffer's net move to a copy of that buffer
# placed at their centre, one for each net, as the frozen ECO stage splits
# the scan enable tree.
set start [clock seconds]
set state [cell_state $block]
for {set round 1} {$round <= 3 && !$routed} {incr round} {
  set split 0
  dict for {net_name loads} [near_limits $slew_share $reports] {
    set inst [net_driver $net_name]
    if {$inst eq "NULL" || ![dict size $loads] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    dict for {name pin} $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set count [dict size $loads]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [dict values $loads] \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name kit_split -net_name kit_split_net
    est::estimate_parasitic_net [get_nets $net_name]
    est::estimate_parasitic_net [get_nets [[[sta::sta_to_db_pin [lindex [dict values $loads] 0]] getNet] getName]]
    incr split
  }
  puts "kit $pass: split round $round, $split nets"
  if {!$split} break
}
count_step $block kit_${pass}_design_split $start $state $summary

# What is left over a limit goes to repair_design. Functional mode holds
# scan_en by case analysis, so that repair would skip its tree, and the case is
# lifted for it. Shift mode holds only the scan flops' SE pins and leaves the
# tree free.
set start [clock seconds]
set state [cell_state $block]
if {[report_electrical_figures kit_${pass}_split $summary $reports] && !$routed} {
  if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
  repair_design -slew_margin 20 -cap_margin 20 -max_utilization 70
  if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
}
count_step $block kit_${pass}_design $start $state $summary

# setup and hold
# repair_timing takes the routed source by itself on a routed database, so
# the routing check answers no for these repairs.
if {[info commands design_is_routed] ne ""} {
  rename design_is_routed design_is_routed_checked
  proc design_is_routed {args} { return 0 }
}

# Setup is repaired by threshold-voltage swaps first, timed on the extracted
# wires (flow/kit_eco_vt.tcl), to this margin at every corner. On route_11's
# final database with the update's extraction, 70 swaps in 3 rounds took
# gpu_clk setup at SS from -36.3 to +10.7 ps at a 5 ps target, hold at FF
# unchanged at +2.9 ps. Only what that leaves failing goes to repair_timing,
# by size, then buffers. Those repairs estimate the nets that they change,
# which the incremental route makes longer than the estimates: on the gap
# trial an incremental route lost 16.6 ps against them (flow/eco.tcl), and on
# run kit_eco_2 the functional pass's +20.3 ps read -36.0 ps after the route.
# Hence their margin. The routed pass swaps only.
set vt_target 10.0
set vt_hold_floor 1.0
set setup_margin 20
set start [clock seconds]
set state [cell_state $block]
set vt_swapped [vt_swap_paths $vt_target $vt_hold_floor 20 $summary kit_${pass}_setup]
count_step $block kit_${pass}_setup_vt $start $state $summary

# What the swaps leave under the target goes to clock-side swaps in the
# functional mode (flow/kit_eco_vt.tcl), which keep every wire as well. On
# route_13's final database with the update's extraction, the data-path
# swaps stopped at -5.3 ps at SS (192 swaps, 18 rounds): the four endpoints
# left, in the loader port, had every cell of their paths at SLVT already,
# and the resizer's repairs then read -15.1 ps by their estimates. Five
# BUFx12 of the register tree from LVT to RVT, on the capture side, took the
# worst setup slack to +2.2 ps with hold unchanged at +0.3 ps (trial in
# session, 25 s), and in run kit_eco_4 ten such swaps in two rounds took it
# to +10.3 ps. The shift pass leaves the clock alone, since it times
# only shift mode.
if {$mode eq "func"} {
  set start [clock seconds]
  set state [cell_state $block]
  set clock_swapped [vt_clock_swaps $vt_target $vt_hold_floor 10 20 $summary kit_${pass}_setup]
  count_step $block kit_${pass}_setup_clock $start $state $summary
  set vt_swapped [dict merge $vt_swapped $clock_swapped]
}

# The swaps leave their nets marked for estimates, a state that the resizer's
# commands refuse (EST-0104), so the design is estimated and its extraction
# read again, as at the start of the pass; the swaps kept every wire.
if {[dict size $vt_swapped]} {
  estimate_parasitics -placement
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  estimate_open_nets $block
}

set start [clock seconds]
set state [cell_state $block]
if {[worst_slack -max] < 0 && !$routed} {
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup_match,sizeup" \
    -repair_tns 100 -max_utilization 70
}
count_step $block kit_${pass}_setup_size $start $state $summary

set start [clock seconds]
set state [cell_state $block]
if {[worst_slack -max] < 0 && !$routed} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
}
count_step $block kit_${pass}_setup_buffer $start $state $summary

# Hold gets buffers only. Only the changed nets are routed again, so the
# margin is small: the frozen ECO stage's 15 ps covered a whole reroute and
# took 7,075 cells on run route_8.
set hold_margin 3
set start [clock seconds]
set state [cell_state $block]
if {[worst_slack -min] < 0 && !$routed} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
}
count_step $block kit_${pass}_hold $start $state $summary

if {[info commands design_is_routed_checked] ne ""} {
  rename design_is_routed ""
  rename design_is_routed_checked design_is_routed
}
report_timing_figures kit_${pass}_repaired $summary $reports
report_electrical_figures kit_${pass}_repaired $summary $reports

# legalization
# Cells that kept their layout are locked around legalization and get their
# status back after it, so only new cells and cells of another footprint move.
set after_repair [cell_state $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_layout [lindex [dict get $before $name] 0] [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
set after [cell_state $block]
set after_connections [connections $block]

# wires off every net of an added or moved cell and of a cell of another
# layout, and off the old and new net of every pin connected elsewhere
set changed 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  if {![dict exists $before $name]} {
    incr changed
    set nets [dict get $after_connections $name]
  } else {
    lassign [dict get $before $name] old_master old_location old_orient
    lassign [dict get $after $name] new_master new_location new_orient
    if {$old_master ne $new_master} { incr changed }
    if {$old_location ne $new_location || $old_orient ne $new_orient || ![same_layout $old_master $new_master]} {
      set nets [concat [dict get $before_connections $name] [dict get $after_connections $name]]
      if {$old_master eq $new_master} { incr moved }
    } else {
      set old [dict get $before_connections $name]
      set new [dict get $after_connections $name]
      foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
        set new_net [expr {[dict exists $new $pin] ? [dict get $new $pin] : ""}]
        if {$old_net ne $new_net} { lappend nets $pin $old_net $pin $new_net }
      }
    }
  }
  foreach {pin net_name} $nets {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
    incr removed
  }
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts $summary "kit_${pass}_changed_instances $changed"
puts $summary "kit_${pass}_moved_cells $moved"
puts $summary "kit_${pass}_removed_cells $removed"
puts $summary "kit_${pass}_unrouted_nets $unrouted"
puts "kit $pass: $changed instances changed, $unrouted nets to route again"
close $summary
if {$routed && $unrouted} {
  error "the routed pass took the wires off $unrouted nets"
}

write_db $::env(KIT_ECO_OUT)
