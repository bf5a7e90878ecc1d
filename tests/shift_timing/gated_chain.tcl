source flow/settings.tcl
source flow/corners.tcl
source flow/clock_edges.tcl

set mode $::env(SHIFT_CASE_MODE)
set sdc $::env(SHIFT_CASE_SDC)
set report $::env(SHIFT_CASE_REPORT)

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog tests/shift_timing/gated_chain.v
link_design tile_prefetch
read_sdc $sdc

# hold of the chain
# The chain runs from scan_in[0] through two flops behind one clock gate and a
# lockup latch on the gated clock to a fabric_clk flop. In shift mode every
# link must have a hold check.
set untimed 0
foreach pin {first/SI second/SI lockup/D fabric/SI} {
  set ends [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
  if {[llength $ends]} {
    puts [format "%s: %s hold slack %.1f ps at FF" $mode $pin [sta::time_sta_ui [[lindex $ends 0] slack]]]
  } else {
    puts "$mode: $pin hold untimed"
    incr untimed
  }
}

set missing [report_clock_edges $mode $report]
if {$missing} {
  puts "$mode: $missing register clock pins without an active clock edge"
  exit 1
}
if {$mode eq "shift" && $untimed} {
  puts "$mode: $untimed scan links without a hold check"
  exit 1
}
puts "$mode: every register clock pin has its active edges"
