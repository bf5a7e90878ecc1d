source flow/settings.tcl
source flow/kit_eco_timing.tcl
source flow/port_skew.tcl
foreach name {KIT_ECO_MODE KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(KIT_ECO_MODE)
read_db $build/6_final.odb
source $::env(KIT_UPDATE)/setRC.tcl

# extracted timing of the final database in one mode
read_timing $build/6_final_slow.spef constraints/$mode.sdc
set reports $build/reports
set summary [open $reports/kit_eco_final_$mode.txt w]
report_timing_figures kit_final_$mode $summary $reports
report_electrical_figures kit_final_$mode $summary $reports
if {$mode eq "func"} {
  summarize_port_skew kit_final_$mode $summary [measure_arrivals [port_register_pins]]
}
close $summary
