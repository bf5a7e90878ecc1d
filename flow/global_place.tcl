source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_1_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# supplies of the scan flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ports and ties
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# placement
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts "global_placement [expr {[clock seconds] - $start}] s"

# repair
set start [clock seconds]
repair_design
puts "repair_design [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_utilization 70
puts "repair_timing [expr {[clock seconds] - $start}] s"
global_connect

report_worst_slack -max
report_tns
report_design_area

write_db $build/3_2_global.odb
