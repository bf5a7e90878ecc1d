# Timing ECO on the detailed-routed database.
# Reads 5_route.odb, extracts it, and times both corners with the functional
# constraints. Where setup or hold misses, it repairs on the extracted
# parasitics, legalizes only the new and resized cells, takes the wires off
# every net whose pins changed or moved, and routes again incrementally. It
# writes 5_3_eco.odb in either case, so the final stage always reads the same
# database; eco_changed_instances in reports/eco_timing.txt says whether
# anything changed.
source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
read_db $build/5_route.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(DRT_THREADS)]} {
  set_thread_count $::env(DRT_THREADS)
}

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/eco_timing.txt w]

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
load_extracted $build/5_route.odb $build/5_3_eco_in.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_in.spef
}
summarize_timing eco_in $summary $reports
flush $summary

# Margins: setup 5 ps, hold 5 ps; the router's second pass moves slack by a
# few ps.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts "eco_in setup_wns [format %.1f $setup_wns] ps hold_wns [format %.1f $hold_wns] ps"

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# ECO_TIMING_ONLY=1 on make's command line times the database and copies it
# without repair, for a layout whose route has not ended (its own detailed
# route would need a second router's memory beside the first).
set timing_only [expr {[info exists ::env(ECO_TIMING_ONLY)] && $::env(ECO_TIMING_ONLY)}]
puts $summary "eco_timing_only $timing_only"
set changed 0
if {!$timing_only && ($setup_wns < 0 || $hold_wns < 0)} {
  set before [cell_state $block]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  source flow/route_layers.tcl
  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  }
  repair_timing -hold -hold_margin 5 -max_utilization 70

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

  # wires off every net that touches an added, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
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
  puts "eco changed instances $changed, nets rerouted [dict size $touched]"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  global_connect

  set start [clock seconds]
  detailed_route -output_drc $reports/eco_drt_violations.rpt -verbose 1
  puts "eco detailed_route [expr {[clock seconds] - $start}] s"
  check_placement -verbose

  write_db $build/5_3_eco.odb
  load_extracted $build/5_3_eco.odb $build/5_3_eco.spef
  summarize_timing eco $summary $reports
} else {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
}
puts $summary "eco_changed_instances $changed"
close $summary
