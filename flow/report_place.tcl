source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set summary [open $reports/place_timing.txt w]

# constraints as read
# Until the chains are stitched every scan input is open and unconstrained.
# Those are counted apart, and any other line of check_setup fails the stage.
set open_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} { incr open_scan_inputs }
}
check_setup -verbose > $reports/place_check_setup.txt
set unconstrained_scan_inputs 0
set other_problems {}
set report [open $reports/place_check_setup.txt]
foreach line [split [read $report] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {Warning: There are * unconstrained endpoints.} $line]} continue
  if {[string match {*/SI} $line]} {
    incr unconstrained_scan_inputs
  } else {
    lappend other_problems $line
  }
}
close $report
if {$unconstrained_scan_inputs > $open_scan_inputs} {
  lappend other_problems "[expr {$unconstrained_scan_inputs - $open_scan_inputs}] connected scan inputs are unconstrained"
}
puts $summary "place_open_scan_inputs $open_scan_inputs"
foreach line $other_problems {
  puts $summary "check_setup: $line"
}

# paths by capture clock
# A register path begins at the clock port with ideal clocks, so its
# startpoint is the register's clock pin and its depth leaves out the register.
proc path_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  if {[get_full_name [lindex $pins 0]] in {gpu_clk fabric_clk}} {
    set pins [lrange $pins 1 end]
  }
  return $pins
}

proc depth_of {pins} {
  set cells 0
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} { incr cells }
  }
  if {![[lindex $pins 0] is_top_level_port]} { incr cells -1 }
  return $cells
}

foreach clock {gpu_clk fabric_clk} {
  report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -fields {fanout cap slew} -digits 1 > $reports/place_${clock}_paths.txt
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [[lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach path_end $ends {
    if {[$path_end slack] < 0} {
      set total [expr {$total + [$path_end slack]}]
      incr failing
    }
  }
  puts $summary [format "place_%s_wns_ps %.1f" $clock [sta::time_sta_ui $worst]]
  puts $summary [format "place_%s_tns_ps %.1f" $clock [sta::time_sta_ui $total]]
  puts $summary [format "place_%s_failing_endpoints %d" $clock $failing]
  foreach path_end [lrange $ends 0 9] {
    set pins [path_pins $path_end]
    puts $summary [format "path %s slack %.1f depth %d from %s to %s" $clock [sta::time_sta_ui [$path_end slack]] \
      [depth_of $pins] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
}

# hold with ideal clocks, slow corner only
set hold_end [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts $summary [format "place_hold_wns_ps %.1f" [sta::time_sta_ui [$hold_end slack]]]

# area and cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match {SDF*} [$master getName]]} { incr flops }
  if {[string match {*_SL} [$master getName]]} { incr slvt }
}
puts $summary "place_cells $cells"
puts $summary "place_taps $taps"
puts $summary "place_flops $flops"
puts $summary [format "place_cell_area_um2 %.0f" $cell_area]
puts $summary [format "place_macro_area_um2 %.0f" $macro_area]
puts $summary [format "place_core_area_um2 %.0f" $core_area]
puts $summary [format "place_utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "place_slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

if {[llength $other_problems]} {
  error "check_setup: [llength $other_problems] problems besides open scan inputs"
}
