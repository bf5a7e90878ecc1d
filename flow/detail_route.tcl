source flow/settings.tcl
read_db $build/5_2_grt.odb
if {[info exists ::env(DRT_THREADS)]} {
  set threads $::env(DRT_THREADS)
}
set_thread_count $threads
puts "detailed_route threads $threads"

set reports $build/reports
file mkdir $reports

# route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set start [clock seconds]
detailed_route -output_drc $reports/drt_violations.rpt -output_maze $build/drt_maze.log -drc_report_iter_step 10 -verbose 1
puts "detailed_route [expr {[clock seconds] - $start}] s"

# antennas
set antenna_violations [check_antennas -report_file $reports/drt_antennas.txt]
puts "drt_antenna_violations $antenna_violations"

write_db $build/5_route.odb
