source flow/settings.tcl
source flow/corners.tcl
source flow/margins.tcl
source flow/timing_summary.tcl
source flow/scan_enable.tcl
read_db $build/4_3_scan_enable.odb
source flow/padding.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/grt_timing.txt w]

# layers and capacity (shared with the repair stage after global route)
source flow/route_layers.tcl

# route
pin_access
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
puts "global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
summarize_timing grt_routed $summary $reports
summarize_scan_enable grt_routed $summary $reports
flush $summary

# repair on routed estimates
set start [clock seconds]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
global_connect
puts "repair [expr {[clock seconds] - $start}] s"

# antennas
# The technology LEF has no antenna rules, so the check is expected to find
# nothing. It runs anyway, so a rule added later is repaired here.
set antenna_violations [check_antennas -report_file $reports/grt_antennas.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $reports/grt_antennas.txt]
}
puts $summary "grt_antenna_violations $antenna_violations"

estimate_parasitics -global_routing
check_placement -verbose
summarize_clocks grt $summary $reports
summarize_timing grt $summary $reports
summarize_scan_enable grt $summary $reports
close $summary

write_db $build/5_1_grt.odb
