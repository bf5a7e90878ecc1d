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
set_io_pin_constraint -region left:* -pin_names [get_ports scan_*]
