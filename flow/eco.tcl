source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/port_skew.tcl
source flow/eco_timing.tcl
source flow/scan_enable.tcl
# The stage runs in two rounds (flow/flow.mk): round 1 on the routed
# database, round 2 on round 1's routed result, for what that route gave back.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {$eco_round == 1 ? "$build/5_route.odb" : "$build/5_3_eco.odb"}]
set tag [expr {$eco_round == 1 ? "eco" : "eco_2"}]
read_db $eco_input
source flow/padding.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(DRT_THREADS)]} {
  set_thread_count $::env(DRT_THREADS)
}

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/${tag}_timing.txt w]
file delete $build/5_3_eco_unrouted.odb

load_extracted $eco_input $build/5_3_${tag}_in.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_${tag}_in.spef
}
summarize_timing ${tag}_in $summary $reports
set slew_over [summarize_slew ${tag}_in $summary $reports]
summarize_scan_enable ${tag}_in $summary $reports
set port_pins [port_register_pins]
set port_measured [measure_arrivals $port_pins]
set port_over [summarize_port_skew ${tag}_in $summary $port_measured]
flush $summary

# The repair below runs when any of these misses; its margins are set at the
# repairs.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts "${tag}_in setup_wns [format %.1f $setup_wns] ps hold_wns [format %.1f $hold_wns] ps slew_over $slew_over port_skew_over $port_over"

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# cells added, resized and removed by one repair step
# The added cells are renamed after the step, so that every cell of the ECO
# can be told from the routed database's.
proc count_step {block step start state summary} {
  set added 0
  set index 0
  set resized 0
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
    } elseif {[lindex [dict get $state $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $state] {
    if {![dict exists $seen $name]} { incr removed }
  }
  puts $summary "${step}_added_cells $added"
  puts $summary "${step}_resized_cells $resized"
  puts $summary "${step}_removed_cells $removed"
  puts $summary "${step}_seconds [expr {[clock seconds] - $start}]"
  flush $summary
  puts "$step: $added cells added, $resized resized, $removed removed, [expr {[clock seconds] - $start}] s"
}

# ECO_TIMING_ONLY=1 on make's command line times the database and copies it
# without repair, for a layout whose route has not ended (its own detailed
# route would need a second router's memory beside the first).
set timing_only [expr {[info exists ::env(ECO_TIMING_ONLY)] && $::env(ECO_TIMING_ONLY)}]
puts $summary "${tag}_timing_only $timing_only"
set changed 0
if {!$timing_only && ($setup_wns < 0 || $hold_wns < 0 || $slew_over > 0 || $port_over > 0)} {
  set before [cell_state $block]
  set before_connections [connections $block]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  # The nets that a repair changes get placement estimates, and the others
  # keep their extracted parasitics. The global router stays out of the
  # repairs, because its routes of the routed database did not serve them on
  # run route_4: repair_design stopped on a five-pin net (RSZ-0074, route to 2
  # pins, expected 4), insert_buffer in the legalizer (SIGFPE in
  # pointOffMacro) and repair_timing in the incremental route (GRT-0703, no
  # segment connects to the pin position).
  est::set_parasitics_src placement

  # scan enable tree
  # The functional constraints hold scan_en by case analysis, so
  # repair_design skips its tree.
  # The case is lifted for this one repair, with a slew margin for the wire
  # that the router's incremental pass will add.
  set start [clock seconds]
  set state [cell_state $block]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20

  # repair_design's wire model passes scan enable nets of 70 to 80 loads on
  # one BUFx24, whose extracted slew reached 350 ps at SS and 368 ps at FF on
  # run route_4. Every load of the tree above a share of its limit at either
  # corner therefore moves to a buffer of its own, one for each net, placed at the
  # centre of those loads. On run route_7 the loads left below 85% of the
  # limit (272 ps of 320 ps) reached 325.2 ps at FF after a whole reroute
  # (9 pins), 17% of the limit more, so a load moves above 70%.
  set slew_share 0.70
  for {set round 1} {$round <= 3} {incr round} {
    set loads_of_tree {}
    dict for {net_name net} [scan_enable_nets $block] {
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input"} { dict set loads_of_tree [get_full_name $pin] [list $net_name $pin] }
      }
    }
    set near {}
    foreach corner {slow fast} {
      set report $reports/eco_slew_${round}_$corner.txt
      report_check_types -max_slew -corner $corner -max_count 5000 > $report
      set file [open $report]
      foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> name limit slew]} continue
        if {$slew <= $slew_share * $limit || ![dict exists $loads_of_tree $name]} continue
        lassign [dict get $loads_of_tree $name] net_name pin
        dict set near $net_name $name $pin
      }
      close $file
    }
    set split 0
    dict for {net_name loads} $near {
      if {[dict size $loads] >= [[$block findNet $net_name] getITermCount] - 1} continue
      set x 0
      set y 0
      dict for {name pin} $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set count [dict size $loads]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [dict values $loads] \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name eco_slew_split -net_name eco_slew_net
      est::estimate_parasitic_net [get_nets $net_name]
      est::estimate_parasitic_net [get_nets [[[sta::sta_to_db_pin [lindex [dict values $loads] 0]] getNet] getName]]
      incr split
    }
    puts "scan enable round $round: [dict size $near] nets near the slew limit, $split split"
    if {!$split} break
  }
  set_case_analysis 0 [get_ports scan_en]
  count_step $block ${tag}_slew $start $state $summary
  summarize_slew ${tag}_slew $summary $reports

  # port registers near the mean
  set start [clock seconds]
  set state [cell_state $block]
  source flow/port_balance.tcl
  count_step $block ${tag}_port_clkbuf $start $state $summary

  # setup and hold
  set start [clock seconds]
  set state [cell_state $block]
  # repair_timing takes the routed source by itself on a routed database, so
  # the routing check answers no for these two repairs.
  rename design_is_routed design_is_routed_checked
  proc design_is_routed {args} { return 0 }
  # The setup repair works with estimated wires on the nets that it changes,
  # and the rerouted nets are longer: on the gap trial's route the repair
  # ended at +5.2 ps and the extracted route after it read -11.4 ps at SS
  # (worst path into a sequencer slot's clock-gate enable). On run route_7
  # the repair with a 20 ps margin, routed again as a whole in a session of
  # its own, read -7.5 ps at SS: a whole reroute gave back up to 27.5 ps, so
  # the margin of round 1 is 35 ps. Round 2 mends what the route of round 1
  # gave back, on few nets, with 10 ps.
  if {$eco_round == 1} {
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 35}]
  } else {
    set setup_margin 10
  }
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
  }
  count_step $block ${tag}_setup $start $state $summary
  set start [clock seconds]
  set state [cell_state $block]
  # Hold margin: on run route_7 the repair with a 5 ps margin, routed again as
  # a whole, read -5.8 ps at the flow's fast corner and -6.7 ps at sign-off's
  # (the typical corner, which the flow does not time, -2.9 ps). On run
  # route_12 the repair with a 15 ps margin, routed again as a whole, left
  # every endpoint that it had mended at least 7.9 ps above zero at the fast
  # corner, while the reroute moved the endpoints that it had not touched by
  # up to 16.6 ps, mostly through the clock nets of the sequencer's location
  # gates, and left one at -0.9 ps. No margin of round 1 therefore survives a
  # whole reroute, and a larger one costs cells (5,643 at 15 ps on route_12,
  # 2,670 at 10 ps on the same database). Round 1 repairs with 10 ps, and
  # round 2 mends what its route gave back with 5 ps.
  # The repair keeps the setup margin of the setup repair: on run route_8 it
  # had none and put a 37.5 ps buffer on the worst setup path (-29.4 ps at
  # sign-off).
  set hold_margin [expr {$eco_round == 1 ? ([info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10) : 5}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
  rename design_is_routed ""
  rename design_is_routed_checked design_is_routed
  count_step $block ${tag}_hold $start $state $summary

  # Only new and resized cells move: the rest are locked around legalization
  # and get their status back after it.
  set after_repair [cell_state $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [dict get $after_repair $name] 0]} {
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
  set after [cell_state $block]
  set after_connections [connections $block]

  # wires off every net of an added, resized or moved cell, and off the old
  # and new net of every pin that was connected elsewhere
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [dict get $after_connections $name]
    if {![dict exists $before $name]} {
      incr changed
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
      incr changed
      lappend nets {*}[dict get $before_connections $name]
    } else {
      set old [dict get $before_connections $name]
      set nets {}
      foreach pin [lsort -unique [concat [dict keys $old] [dict keys [dict get $after_connections $name]]]] {
        set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
        set new_net [expr {[dict exists $after_connections $name $pin] ? [dict get $after_connections $name $pin] : ""}]
        if {$old_net ne $new_net} { lappend nets $pin $old_net $pin $new_net }
      }
    }
    foreach {pin net_name} $nets {
      if {$net_name eq ""} continue
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr changed }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag changed instances $changed, nets rerouted [dict size $touched]"
  puts $summary "${tag}_rerouted_nets [dict size $touched]"

  # The global router takes only the nets without wires.
  source flow/route_layers.tcl
  global_route -congestion_iterations 50 -congestion_report_file $reports/${tag}_congestion.rpt
  global_connect

  # A pin whose access is closed by the routed wires around it stops the
  # router (DRT-1231). On route_6 the wires of the cells within 2 um came off
  # after each stop and the route stopped again on other pins, three times.
  # On route_7 a whole second route in the same session, after such a stop,
  # ended with 220 violations (168 within 2 um of a changed cell) after 60
  # passes, while the same database, stripped of its wires and routed in a
  # session of its own, ended with none. So the incremental route runs once
  # here; if it stops on DRT-1231 or leaves a violation, every signal and
  # clock wire comes off, the database is written without wires, and
  # flow/eco_reroute.tcl routes it again in a new session from a fresh
  # global route, as the flow's own routing stages do.
  set start [clock seconds]
  set reopened 0
  set attempt 1
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${tag}_drt_violations.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  set violations 0
  if {!$failed} {
    set file [open $reports/${tag}_drt_violations.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$failed || $violations} {
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {![llength $pins]} {
        error "eco detailed_route: $message"
      }
      puts "$tag detailed_route: [expr {[llength $pins] / 2}] pins without access after [expr {[clock seconds] - $start}] s; the design is routed again"
    } else {
      puts "$tag detailed_route: $violations violations after [expr {[clock seconds] - $start}] s; the design is routed again"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr reopened
      }
    }
    # This session holds about 21 GB, so it ends here and the reroute
    # (flow/eco_reroute.tcl) runs after it, from make.
    set attempt 2
    check_placement -verbose
    write_db $build/5_3_eco_unrouted.odb
  } else {
    check_placement -verbose
    write_db $build/5_3_eco.odb
  }
  puts $summary "${tag}_route_attempts $attempt"
  puts $summary "${tag}_reopened_nets $reopened"
  puts "$tag detailed_route [expr {[clock seconds] - $start}] s"
} elseif {$eco_round == 1} {
  # The final stage always reads 5_3_eco.odb, so it is written in either case.
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  # The copy keeps the routed database's date, older than the stage's stamp,
  # and make would run the stage again.
  file mtime $build/5_3_eco.odb [clock seconds]
}
puts $summary "${tag}_changed_instances $changed"
close $summary
