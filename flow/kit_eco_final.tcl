source flow/settings.tcl
source flow/libraries.tcl
foreach name {KIT_ECO_FINAL_IN KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set rules $::env(KIT_UPDATE)/rcx_patterns.rules
if {![file isfile $rules]} {
  error "no extraction rules at $rules"
}
read_db $::env(KIT_ECO_FINAL_IN)
source $::env(KIT_UPDATE)/setRC.tcl

# fill
# The frozen final stage's fill: plain fillers of each threshold voltage, no
# decap beside routed wires.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# extraction with the update's rules
# One rule set serves every corner, so the SPEF of each corner is the same.
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $rules
puts "extract_parasitics [expr {[clock seconds] - $start}] s"
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
}
file delete $design.totCap
