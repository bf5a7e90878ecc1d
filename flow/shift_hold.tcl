source flow/settings.tcl
source flow/corners.tcl
source flow/margins.tcl
read_db $build/4_cts.odb
source flow/padding.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Shift mode times both clocks together through the lockup latches, and the
# functional constraints leave those chain links without a hold check, so
# hold is repaired once more with the shift constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
estimate_parasitics -placement
report_worst_slack -min

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "repair_timing -hold [expr {[clock seconds] - $start}] s"
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

set reports $build/reports
file mkdir $reports
set summary [open $reports/shift_hold.txt w]
puts $summary "shift_hold_buffers [expr {[llength [$block getInsts]] - $before}]"
foreach corner {slow fast} {
  set worst [[lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
  puts $summary [format "shift_%s_hold_wns_ps %.1f" $corner [sta::time_sta_ui $worst]]
}
close $summary

write_db $build/4_2_shift.odb
