# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the
# margin of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan ports by chain end
# A scan port is timed against the clock of the register at its end of the
# chain. Before stitching the ports meet no register and stay with gpu_clk.
proc scan_ports_on {clock} {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set fabric_registers {}
  foreach cell [all_registers -clock fabric_clk -cells] {
    dict set fabric_registers [get_full_name $cell] 1
  }
  set ports {}
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
      set ends [get_fanin -to $port -flat -startpoints_only]
    }
    set owner gpu_clk
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $fabric_registers $cell]} { set owner fabric_clk }
    }
    if {$owner eq $clock} { lappend ports $port }
  }
  return $ports
}
