source flow/settings.tcl
source flow/corners.tcl
source flow/margins.tcl
source flow/clock_edges.tcl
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

set reports $build/reports
file mkdir $reports
set summary [open $reports/shift_hold.txt w]

# A register without its active clock edge in shift mode would have no check
# for this repair to see.
set missing [report_clock_edges shift $reports/shift_clock_edges_missing.txt]
puts $summary "shift_clock_edges_missing $missing"
if {$missing} {
  close $summary
  error "$missing register clock pins without an active clock edge in shift mode"
}

# setup and hold by corner, and the scan inputs without a hold check
proc summarize_shift {stage summary} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst [[lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      puts $summary [format "%s_%s_%s_wns_ps %.1f" $stage $corner $check [sta::time_sta_ui $worst]]
    }
  }
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" [all_registers -cells]] -filter "lib_pin_name == SI"]
  set untimed 0
  foreach pin $scan_inputs {
    if {[get_property $pin slack_min] > 1e20} { incr untimed }
  }
  puts $summary "${stage}_scan_inputs [llength $scan_inputs]"
  puts $summary "${stage}_scan_inputs_untimed $untimed"
  flush $summary
}
summarize_shift shift_in $summary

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

puts $summary "shift_hold_buffers [expr {[llength [$block getInsts]] - $before}]"
summarize_shift shift $summary
close $summary

write_db $build/4_2_shift.odb
