source flow/settings.tcl
foreach name {KIT_ECO_ROUTE_IN KIT_ECO_ROUTE_OUT KIT_ECO_UNROUTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(KIT_ECO_ROUTE_IN)
if {[info exists ::env(DRT_THREADS)]} {
  set threads $::env(DRT_THREADS)
}
set_thread_count $threads

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/kit_eco_route.txt w]
file delete $::env(KIT_ECO_UNROUTED)

# nets that the repairs left without wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr open_nets
}
puts $summary "kit_route_open_nets $open_nets"
puts "kit route: $open_nets nets without wires"

# incremental route
# The global router takes only the nets without wires, and the detailed
# router keeps the others. If the route stops on a pin without access
# (DRT-1231) or leaves a violation, every signal and clock wire comes off and
# the database is written without wires, for a whole route in a session of
# its own (flow/eco_reroute.tcl), as the frozen ECO stage does.
set start [clock seconds]
set attempt 1
set reopened 0
if {$open_nets} {
  source flow/route_layers.tcl
  global_route -congestion_iterations 50 -congestion_report_file $reports/kit_eco_congestion.rpt
  global_connect
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/kit_eco_drt_violations.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  set violations 0
  if {!$failed} {
    set file [open $reports/kit_eco_drt_violations.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$failed || $violations} {
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {![llength $pins]} {
        error "kit route: $message"
      }
      puts $summary "kit_route_pins_without_access [expr {[llength $pins] / 2}]"
      puts "kit route: [expr {[llength $pins] / 2}] pins without access after [expr {[clock seconds] - $start}] s; the design is routed again"
    } else {
      puts $summary "kit_route_violations $violations"
      puts "kit route: $violations violations after [expr {[clock seconds] - $start}] s; the design is routed again"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr reopened
      }
    }
    set attempt 2
  } else {
    puts $summary "kit_route_violations 0"
  }
}
puts $summary "kit_route_attempts $attempt"
puts $summary "kit_route_reopened_nets $reopened"
puts $summary "kit_route_seconds [expr {[clock seconds] - $start}]"

if {$attempt == 1} {
  set antenna_violations [check_antennas -report_file $reports/kit_eco_antennas.txt]
  puts $summary "kit_route_antenna_violations $antenna_violations"
  write_db $::env(KIT_ECO_ROUTE_OUT)
} else {
  write_db $::env(KIT_ECO_UNROUTED)
}
close $summary
