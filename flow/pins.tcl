# pin sides
# The AXI pins stay west of the header banks, under the south strip that
# holds the fabric_clk logic.
set bank_west [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  ord::dbu_to_microns [lindex [$inst getLocation] 0]
}]]

set_io_pin_constraint -region top:* -pin_names [get_ports {cmd_* gpu_clk gpu_rst_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports ld_*]
set_io_pin_constraint -region bottom:0-[expr {$bank_west - $macro_halo}] -pin_names [get_ports {axi_* fabric_clk fabric_rst_n}]
set_io_pin_constraint -region left:* -pin_names [get_ports scan_en]

# scan pins
# scan_in and scan_out of one chain share one of equal slots along the west
# edge. They are still open here, so without the slots the placer bunches
# them in a corner, and the stitched chains would start with long feeds.
set die [[ord::get_db_block] getDieArea]
set slot [expr {[ord::dbu_to_microns [$die dy]] / $scan_chains}]
set pairs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[([0-9]+)\]$} [get_name $port] -> chain
  dict lappend pairs $chain $port
}
dict for {chain ports} $pairs {
  set low [expr {$chain * $slot}]
  set_io_pin_constraint -region left:$low-[expr {$low + $slot}] -pin_names $ports
}
