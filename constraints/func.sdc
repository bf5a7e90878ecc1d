# clocks
create_clock -name gpu_clk -period 1176 [get_ports gpu_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

create_clock -name fabric_clk -period 1666 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan shift is off in functional mode, so the scan flops and the clock gates
# see their functional inputs only.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# loads
set_load 6 [get_ports cmd_ready]
set_load 3 [get_ports {ld_req_ready ld_rsp_valid ld_rsp_data[*] ld_rsp_status[*]}]
set_load 4 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# gpu_clk ports
set gpu_outside [at_mean_arrival gpu_clk]

set_input_delay {*}$gpu_outside -max 590 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$gpu_outside -max 590 [get_ports cmd_ready]
set_output_delay {*}$gpu_outside -min 0 [get_ports cmd_ready]

set_input_delay {*}$gpu_outside -max 410 [get_ports {ld_req_valid ld_req_surface[*]}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {ld_req_valid ld_req_surface[*]}]
set_output_delay {*}$gpu_outside -max 410 [get_ports {ld_req_ready ld_rsp_valid ld_rsp_data[*] ld_rsp_status[*]}]
set_output_delay {*}$gpu_outside -min 0 [get_ports {ld_req_ready ld_rsp_valid ld_rsp_data[*] ld_rsp_status[*]}]

set_input_delay {*}$gpu_outside -max 590 [get_ports {gpu_rst_n scan_en}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {gpu_rst_n scan_en}]

# fabric_clk ports
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$fabric_outside -max 750 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_output_delay {*}$fabric_outside -max 750 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]

set_input_delay {*}$fabric_outside -max 590 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# scan ports
foreach clock {gpu_clk fabric_clk} {
  set outside [at_mean_arrival $clock]
  foreach port [scan_ports_on $clock] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$outside -max 590 $port
      set_input_delay {*}$outside -min 0 $port
    } else {
      set_output_delay {*}$outside -max 590 $port
      set_output_delay {*}$outside -min 0 $port
    }
  }
}

# crossings
# The clocks are asynchronous. The timer lists the endpoints of every path from
# one clock to the other before any exception is set: synchronizer first
# stages, FIFO words read under a synchronized Gray pointer, and the side
# information of the return buffer.
foreach {launch capture} {gpu_clk fabric_clk fabric_clk gpu_clk} {
  set crossing_ends {}
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1000000 -endpoint_path_count 1] {
    lappend crossing_ends [$path_end pin]
  }
  if {![llength $crossing_ends]} continue

  # Each crossing is bounded to one gpu_clk period without clock latency, so a
  # Gray pointer changes by at most one bit for every capture edge.
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks $launch] -to $crossing_ends
  # No edge relation exists between the clocks, so the hold check is removed.
  set_false_path -hold -from [get_clocks $launch] -to $crossing_ends
}
