source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# constraints as read
check_setup -verbose > $reports/place_check_setup.txt

# worst paths by clock
foreach clock {gpu_clk fabric_clk} {
  report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -fields {fanout cap slew} -digits 1 > $reports/place_${clock}_paths.txt
  puts [format "place_%s_wns_ps %.1f" $clock [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# slack by clock
foreach clock {gpu_clk fabric_clk} {
  set worst 1e9
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == 1e9} {
    set path_end [lindex [find_timing_paths -path_delay max -to [get_clocks $clock]] 0]
    set worst [$path_end slack]
  }
  puts [format "place_%s_wns_ps %.1f" $clock [sta::time_sta_ui $worst]]
  puts [format "place_%s_tns_ps %.1f" $clock [sta::time_sta_ui $total]]
}

# logic depth of the worst paths
proc depth_of {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [$pin is_driver]} { dict set cells [get_full_name $inst] 1 }
  }
  return [expr {[dict size $cells] - 1}]
}
foreach clock {gpu_clk fabric_clk} {
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1] {
    puts [format "path %s slack %.1f depth %d from %s to %s" $clock [sta::time_sta_ui [$path_end slack]] [depth_of $path_end] \
      [get_full_name [[$path_end path] pin]] [get_full_name [$path_end vertex_pin]]]
  }
}
