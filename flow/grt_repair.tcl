# Setup repair after the global route's hold repair.
# The global-route stage repairs setup first and hold after it; its hold
# buffers, the legalization around them and the incremental route can take
# back what the setup repair gained (run route_3: gpu_clk at SS +5.6 ps after
# the setup repair, -69.7 ps at the end of the stage, 23 endpoints, all from
# gpu_rst_n). This stage reads the globally routed database, repairs setup
# again on routed estimates, checks hold, and writes 5_2_grt.odb for the
# detailed router.
source flow/settings.tcl
source flow/corners.tcl
source flow/margins.tcl
source flow/timing_summary.tcl
source flow/scan_enable.tcl
read_db $build/5_1_grt.odb
source flow/padding.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set reports $build/reports
file mkdir $reports
set summary [open $reports/grt_repair_timing.txt w]
source flow/route_layers.tcl

estimate_parasitics -global_routing
summarize_timing grt_repair_in $summary $reports
flush $summary

# scan enable tree on routed estimates, with the case lifted as in the clock
# tree stage
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_scan_enable.rpt
estimate_parasitics -global_routing

# Up to three rounds: setup repair with 10 ps of margin (a round's own
# legalization and rerouting took back up to 75 ps before), a hold repair
# that keeps setup, then legalization and the incremental route.
for {set round 1} {$round <= 3} {incr round} {
  set start [clock seconds]
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
  repair_timing -hold -hold_margin $hold_margin -max_utilization 70
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_grt_repair_$round.rpt
  estimate_parasitics -global_routing
  # worst slack over both corners, in the SDC's unit (ps)
  set wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  puts "grt_repair round $round [expr {[clock seconds] - $start}] s setup_wns [format %.1f $wns] ps hold_wns [format %.1f $hold_wns] ps"
  if {$wns >= 0 && $hold_wns >= 0} {
    break
  }
}
global_connect
check_placement -verbose

set antenna_violations [check_antennas -report_file $reports/grt_repair_antennas.txt]
puts $summary "grt_repair_rounds $round"
puts $summary "grt_repair_antenna_violations $antenna_violations"
summarize_clocks grt_repair $summary $reports
summarize_timing grt_repair $summary $reports
summarize_scan_enable grt_repair $summary $reports
close $summary

write_db $build/5_2_grt.odb
