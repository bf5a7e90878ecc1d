source flow/settings.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/port_skew.tcl
source flow/eco_timing.tcl
source flow/scan_enable.tcl
read_db $build/5_3_eco.odb
source $platform/setRC.tcl

set reports $build/reports
set summary [open $reports/eco_timing.txt a]

# timing of the routed ECO database, in a session of its own after the reroute
load_extracted $build/5_3_eco.odb $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
summarize_timing eco $summary $reports
summarize_slew eco $summary $reports
summarize_scan_enable eco $summary $reports
summarize_port_skew eco $summary [measure_arrivals [port_register_pins]]
close $summary

# worst gpu_clk setup paths at the slow corner, by start and end group
# A group is the pin's hierarchy with the slot, surface and bit indices
# dropped, so the 64 slots of one register or gate fall together. A path's
# pins run from its end back through the launching clock's tree, so its start
# is the first pin past that tree.
proc path_group {pin} {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} name
  if {[string first / $name] < 0} { return $name }
  return [join [lrange [split $name /] 0 end-1] /]
}
proc path_start {path} {
  foreach pin [lreverse [$path pins]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      if {[get_full_name $pin] in {gpu_clk fabric_clk}} continue
      return $pin
    }
    set inst [$db_pin getInst]
    if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} { return $pin }
  }
  error "no start found on a path to [get_full_name [lindex [$path pins] 0]]"
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -to [get_clocks gpu_clk] -corner slow \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start_pin [path_start $path]
  lappend ends [list [sta::time_sta_ui [$path_end slack]] [get_full_name $start_pin] [get_full_name [$path_end pin]] \
    [path_group $start_pin] [path_group [$path_end pin]]]
}
set paths [open $reports/eco_gpu_clk_slow_worst20.txt w]
set groups {}
foreach end [lrange [lsort -real -index 0 $ends] 0 19] {
  lassign $end slack start_name end_name start_group end_group
  puts $paths [format "%7.1f  %s  ->  %s" $slack $start_name $end_name]
  dict incr groups "$start_group -> $end_group"
}
puts $paths ""
dict for {group count} $groups {
  puts $paths [format "%3d  %s" $count $group]
}
close $paths
