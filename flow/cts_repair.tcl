source flow/settings.tcl
source flow/corners.tcl
source flow/margins.tcl
read_db $build/4_1_restitch.odb
source flow/padding.tcl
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
set instances_before [llength [$block getInsts]]
set start [clock seconds]
repair_design

# scan enable tree
# The functional constraints hold scan_en at 0, so repair_design leaves the
# tree of the scan enable alone, while sign-off judges the slew at its pins (run route_3:
# up to 433 ps at clock-gate test enables against 320 ps). The case is lifted
# for one repair with a slew margin, since extraction adds wire.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
puts "repair_timing -setup [expr {[clock seconds] - $start}] s"
set instances_setup [llength [$block getInsts]]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# scan input hold
# The register tree spreads over about 150 ps, so thousands of short QN-to-SI
# paths miss hold, and repair_timing mends them one buffer at a time (about
# 20 s a buffer here). Each round puts delay buffers on every SI pin under the
# margin at either corner, from one timing pass, with a count from its slack.
set si_buffer_delay 20
set si_buffers 0
for {set round 1} {$round <= 5} {incr round} {
  set start [clock seconds]
  set slacks {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$path_end pin]
      if {[get_property $pin lib_pin_name] ne "SI"} continue
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  puts "scan input hold round $round: [dict size $slacks] SI pins under $hold_margin ps"
  if {![dict size $slacks]} break
  dict for {name slack} $slacks {
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set count [expr {min(20, int(ceil(($hold_margin - $slack) / double($si_buffer_delay))))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name si_hold_$si_buffers -net_name si_hold_net_$si_buffers
      incr si_buffers
    }
  }
  puts "scan input hold round $round: $si_buffers buffers in all, [expr {[clock seconds] - $start}] s"
  estimate_parasitics -placement
}

set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "repair_timing -hold [expr {[clock seconds] - $start}] s"
set summary [open $reports/cts_repair.txt w]
puts $summary "cts_si_hold_buffers $si_buffers"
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
