source flow/settings.tcl
foreach name {KIT_NET_ODB KIT_NET_RULES KIT_NET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {KIT_NET_ODB KIT_NET_RULES} {
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
read_db $::env(KIT_NET_ODB)
set block [ord::get_db_block]

# the net: KIT_NET, or else the two-pin signal net with the widest span
# between its pins, a long route over several layers
if {[info exists ::env(KIT_NET)] && $::env(KIT_NET) ne ""} {
  set net [$block findNet $::env(KIT_NET)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $::env(KIT_NET)"
  }
} else {
  set net NULL
  set widest -1
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "SIGNAL" || [$candidate getWire] eq "NULL" || [$candidate getTermCount] != 2} continue
    set box [$candidate getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span > $widest || ($span == $widest && [string compare [$candidate getName] [$net getName]] < 0)} {
      set net $candidate
      set widest $span
    }
  }
  if {$net eq "NULL"} {
    error "no routed two-pin signal net"
  }
}
set name [$net getName]

# routed length by layer
utl::teeStringBegin
report_wire_length -net $name -detailed_route -verbose
set lengths [utl::teeStringEnd]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_NET_RULES)
file delete tile_prefetch.totCap

set out [open $::env(KIT_NET_OUT) w]
puts $out "net $name"
puts $out "rules [file normalize $::env(KIT_NET_RULES)]"
set layers 0
foreach {match layer length} [regexp -all -inline -line {^\s*Layer\s+(\S+)\s*:\s*([0-9.]+)um} $lengths] {
  puts $out "length_um $layer $length"
  incr layers
}
if {!$layers} {
  error "no routed length by layer for $name"
}
puts $out [format "ground_cap_ff %.6f" [$net getTotalCapacitance]]
puts $out [format "coupling_cap_ff %.6f" [$net getTotalCouplingCap]]
puts $out [format "resistance_ohm %.6f" [$net getTotalResistance]]
close $out
puts "$name: [$net getTotalCapacitance] ground, [$net getTotalCouplingCap] coupling, [$net getTotalResistance] ohm"
