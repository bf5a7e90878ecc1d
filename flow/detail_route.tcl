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
# The first pass alone took 91 minutes on route_1's database and that route
# did not end in a working session, so the router writes a snapshot of the
# layout after every pass (drt_snapshots/drt_iterN.odb, wires and
# violations). A route stopped later still leaves a complete, if dirty,
# layout for fill, GDS and sign-off.
file delete -force $build/drt_snapshots
file mkdir $build/drt_snapshots
detailed_route_debug -snapshot_dir $build/drt_snapshots
set_debug_level DRT snapshot 1
# DRT_END_ITER bounds the passes (the router's default is 64); it is part of
# the stage's stamp.
set end_iter {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
set start [clock seconds]
detailed_route -output_drc $reports/drt_violations.rpt -output_maze $build/drt_maze.log -drc_report_iter_step 10 -verbose 1 {*}$end_iter
puts "detailed_route [expr {[clock seconds] - $start}] s"

# antennas
set antenna_violations [check_antennas -report_file $reports/drt_antennas.txt]
puts "drt_antenna_violations $antenna_violations"

write_db $build/5_route.odb
