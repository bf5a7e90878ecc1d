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

# clocks
create_clock -name gpu_clk -period 1176 [get_ports gpu_clk]
create_clock -name fabric_clk -period 1666 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {gpu_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 6 [get_ports cmd_*]
set_load 3 [get_ports ld_*]
set_load 4 [get_ports axi_*]
set_load 4 [get_ports scan_*]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# command stream
set_input_delay {*}$gpu_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$gpu_outside -max 590 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$gpu_outside -min 0 [get_ports cmd_ready]
set_output_delay {*}$gpu_outside -max 590 [get_ports cmd_ready]

# loader port
set_input_delay {*}$gpu_outside -min 0 [get_ports {ld_req_valid ld_req_surface[*]}]
set_input_delay {*}$gpu_outside -max 410 [get_ports {ld_req_valid ld_req_surface[*]}]
set_output_delay {*}$gpu_outside -min 0 [get_ports {ld_req_ready ld_rsp_*}]
set_output_delay {*}$gpu_outside -max 410 [get_ports {ld_req_ready ld_rsp_*}]

# axi read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$fabric_outside -min 0 $axi_inputs
set_input_delay {*}$fabric_outside -max 750 $axi_inputs
set_output_delay {*}$fabric_outside -min 0 $axi_outputs
set_output_delay {*}$fabric_outside -max 750 $axi_outputs

# resets, each synchronous to its own clock
set_input_delay {*}$gpu_outside -min 0 [get_ports gpu_rst_n]
set_input_delay {*}$gpu_outside -max 590 [get_ports gpu_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -max 590 [get_ports fabric_rst_n]

# scan
# chains start in the fabric_clk domain and end in the gpu_clk domain
set_input_delay {*}$gpu_outside -min 0 [get_ports scan_en]
set_input_delay {*}$gpu_outside -max 590 [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[*]]
set_input_delay {*}$fabric_outside -max 590 [get_ports scan_in[*]]
set_output_delay {*}$gpu_outside -min 0 [get_ports scan_out[*]]
set_output_delay {*}$gpu_outside -max 590 [get_ports scan_out[*]]

# crossings
# the first stage of every sync_bit takes an asynchronous bit, so the path into it is bounded by one gpu_clk period and has no hold check
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *first_stage*] -filter "direction == input && is_clock == false"]
set_max_delay 1176 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# the ar_crossing entries are read on fabric_clk only after their Gray pointer has passed two stages, so the data path gets the pointer's bound
set ar_entries [get_cells -hierarchical *entries*]
set_max_delay 1176 -ignore_clock_latency -from $ar_entries -to [get_clocks fabric_clk]
set_false_path -hold -from $ar_entries -to [get_clocks fabric_clk]

# the return_crossing side information is read on gpu_clk only after its Gray pointer has passed two stages, so it gets the pointer's bound
set return_side [get_cells -hierarchical *side*]
set_max_delay 1176 -ignore_clock_latency -from $return_side -to [get_clocks gpu_clk]
set_false_path -hold -from $return_side -to [get_clocks gpu_clk]
