source flow/common.tcl
read_kit
read_verilog $build/1_synth.v
link_design tile_prefetch

set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
set slvt 0
foreach inst [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  incr total
  if {[string match {BUF*} $master] || [string match {HB*} $master]} { incr buffers }
  if {[string match {TIE*} $master]} { incr ties }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
  if {$master in $macro_masters} { incr macros }
  if {[string match {*_SL} $master]} { incr slvt }
}
puts "synth_cells $total"
puts "synth_cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts "synth_flops $flops"
puts "synth_macros $macros"
puts [format "synth_slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
