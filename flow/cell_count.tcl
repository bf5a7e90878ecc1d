source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
source flow/libraries.tcl
read_verilog $build/1_synth.v
link_design $design

set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
set slvt 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match {BUF*} $name] || [string match {HB*} $name]} { incr buffers }
  if {[string match {TIE*} $name]} { incr ties }
  if {[string match {DFF*} $name] || [string match {SDF*} $name]} { incr flops }
  if {[string match {*_SL} $name]} { incr slvt }
}
puts "synth_cells $total"
puts "synth_cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts "synth_flops $flops"
puts "synth_macros $macros"
puts [format "synth_cell_area_um2 %.1f" $cell_area]
puts [format "synth_slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
