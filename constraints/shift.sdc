set_units -time ps -capacitance fF

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# clocks, both at the shift rate and timed together
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
set_case_analysis 1 [get_ports scan_en]

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# gpu_clk interfaces
set gpu_inputs [get_ports {cmd_valid cmd_data[*] ld_req_valid ld_req_surface[*] gpu_rst_n scan_en}]
set gpu_outputs [get_ports {cmd_ready ld_req_ready ld_rsp_* scan_out[*]}]
set_input_delay {*}$gpu_outside -min 0 $gpu_inputs
set_input_delay {*}$gpu_outside -max 4000 $gpu_inputs
set_output_delay {*}$gpu_outside -min 0 $gpu_outputs
set_output_delay {*}$gpu_outside -max 4000 $gpu_outputs

# fabric_clk interfaces
set fabric_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast fabric_rst_n scan_in[*]}]
set fabric_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
