source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_edges.tcl

# design and mode
# The database named by CLOCK_EDGES_DB, the placed one by default, in the mode
# CLOCK_EDGES_MODE with its own constraints or the file CLOCK_EDGES_SDC. The
# edges do not depend on the tree's delays, so the clocks stay ideal.
set database [expr {[info exists ::env(CLOCK_EDGES_DB)] ? $::env(CLOCK_EDGES_DB) : "$build/3_place.odb"}]
set mode $::env(CLOCK_EDGES_MODE)
set sdc [expr {[info exists ::env(CLOCK_EDGES_SDC)] ? $::env(CLOCK_EDGES_SDC) : "constraints/$mode.sdc"}]
set report $::env(CLOCK_EDGES_REPORT)
if {![file isfile $database]} { error "no database at $database" }
if {![file isfile $sdc]} { error "no constraints at $sdc" }
read_db $database
puts "database $database"
set start [clock seconds]
read_sdc $sdc
puts "constraints $sdc read in [expr {[clock seconds] - $start}] s"

if {![llength [all_registers -clock_pins]]} { error "the design has no register clock pins" }
set missing [report_clock_edges $mode $report]
if {$missing} {
  puts "miss: $mode: $missing register clock pins without an active clock edge (listed in $report)"
  puts "check_clock_edges: 1 misses"
  exit 1
}
puts "ok: $mode: every register clock pin has its active clock edges"
puts "check_clock_edges: pass"
