source flow/settings.tcl
source flow/corners.tcl
read_db $build/4_1_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The port budgets count from the mean register arrival, so the constraints
# are read with wire estimates in place, and the estimates made again after.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min

# repair at both corners
# Hold is repaired with a margin, because the flow's estimate and sign-off's
# extraction differ and macro inputs need 50 ps of hold at every corner.
set instances_before [llength [$block getInsts]]
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
puts "repair_timing -setup [expr {[clock seconds] - $start}] s"
set instances_setup [llength [$block getInsts]]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set start [clock seconds]
repair_timing -hold -hold_margin 15 -max_utilization 70
puts "repair_timing -hold [expr {[clock seconds] - $start}] s"
set summary [open $reports/cts_repair.txt w]
puts $summary "cts_setup_repair_cells [expr {$instances_setup - $instances_before}]"

# hold buffers by the clock of the paths through them
set hold_buffers {gpu_clk 0 fabric_clk 0 both 0 none 0}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  set domains [lsort -unique [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] clock_domains] { get_name $clock }]]
  set count [llength $domains]
  dict incr hold_buffers [expr {$count == 1 ? [lindex $domains 0] : ($count ? "both" : "none")}]
}
dict for {clock count} $hold_buffers {
  puts $summary "cts_hold_buffers_$clock $count"
}
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

close $summary
report_worst_slack -max
report_worst_slack -min
write_db $build/4_cts.odb

# The estimate is kept for the stage report, which runs in its own session.
estimate_parasitics -placement -spef_file $build/4_cts.spef
foreach corner {slow fast} {
  if {![file exists $build/4_cts_$corner.spef]} { file copy -force $build/4_cts.spef $build/4_cts_$corner.spef }
}
