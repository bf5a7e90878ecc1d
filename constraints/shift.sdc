# clocks
# Both clocks shift at 100 MHz from one tester edge, so they are timed
# together and the lockup latches carry the chains between their trees.
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
set_clock_uncertainty -setup 50 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# scan flops
set scan_flops [get_cells -filter "ref_name =~ SDF*" [all_registers -cells]]
if {![llength $scan_flops]} {
  error "shift.sdc: the design has no scan flip-flops, so shift mode has no scan path to time"
}

# Shift mode holds the SE pins of the scan flops at 1, which selects every scan
# input, and leaves the scan_en port free. With the port held, the clock gates'
# test enables would be 1 too, and OpenSTA then passes no rising edge through
# the gate, so every register behind it would drop out of the shift checks
# without a warning. The gates' test enables are timed from the port instead.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] common.sdc]

# cross-clock data inputs
# With the scan enable at 1 every scan flop takes its SI input, so a path from
# one clock into the D input of a scan flop of the other clock carries no data
# in shift. Those paths keep the functional bound of one gpu_clk period
# without clock latency and lose only their hold check, which the two trees'
# different insertion delays would fail. The SI inputs and the lockup latches, which carry the
# chains from one tree to the other, stay timed.
foreach {launch capture} {gpu_clk fabric_clk fabric_clk gpu_clk} {
  set data_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" [all_registers -clock $capture -cells]] -filter "lib_pin_name == D"]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks $launch] -to $data_inputs
  set_false_path -hold -from [get_clocks $launch] -to $data_inputs
}

# loads
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# gpu_clk ports
set gpu_outside [at_mean_arrival gpu_clk]

set_input_delay {*}$gpu_outside -max 4000 [get_ports {cmd_valid cmd_data[*] ld_req_valid ld_req_surface[*] gpu_rst_n scan_en}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {cmd_valid cmd_data[*] ld_req_valid ld_req_surface[*] gpu_rst_n scan_en}]
set_output_delay {*}$gpu_outside -max 4000 [get_ports {cmd_ready ld_req_ready ld_rsp_valid ld_rsp_data[*] ld_rsp_status[*]}]
set_output_delay {*}$gpu_outside -min 0 [get_ports {cmd_ready ld_req_ready ld_rsp_valid ld_rsp_data[*] ld_rsp_status[*]}]

# fabric_clk ports
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$fabric_outside -max 4000 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast fabric_rst_n}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast fabric_rst_n}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]

# scan ports
# The reference pins found above serve the scan ports too, since each search
# times the whole design again (about 5 min after the tree) and port delays
# leave the clock arrivals as they are.
foreach {clock outside} [list gpu_clk $gpu_outside fabric_clk $fabric_outside] {
  foreach port [scan_ports_on $clock] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$outside -max 4000 $port
      set_input_delay {*}$outside -min 0 $port
    } else {
      set_output_delay {*}$outside -max 4000 $port
      set_output_delay {*}$outside -min 0 $port
    }
  }
}
