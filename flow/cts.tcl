source flow/settings.tcl
source flow/corners.tcl
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# clock wires
# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M7
# and its long wires run on M5 (19 ohm/um), so the estimate takes M5.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would put the SRAM clock pins on a macro tree of their own,
# which arrives far from the registers. They are taken off here and hung on
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {gpu_clk fabric_clk}} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins [llength $macro_clock_pins]"

# tree
# The 320 location clock gates of the tile sequencer drive eight registers
# each, and the tree builder put a tree of three BUFx12 under every one of
# them. With their gates these buffers filled the sequencer's rows to 80-90%
# and most of the router's first-pass violations lay there (run route_4), so
# those nets are left out of the tree and get one buffer each below. No
# non-default rule is applied, since the double spacing of the root nets took
# M4 and M5 tracks in the same place.
set clock_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
set tree_nets {gpu_clk fabric_clk}
set location_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  if {[string match *location_clk [$net getName]]} {
    lappend location_nets $net
  } else {
    lappend tree_nets [$net getName]
  }
}
puts "clock nets to the tree builder [llength $tree_nets], location gate nets [llength $location_nets]"
if {![llength $location_nets]} {
  error "no location clock gate found"
}
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none -clk_nets [join $tree_nets " "]
puts "clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# A clock buffer that drives the given sinks ({pin x y}, in database units)
# from the centre of their cells' origins.
proc clock_buffer_at_centre {cell sinks buffer_name net_name} {
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink pin x y
    lappend loads [sta::find_pin $pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]] \
    -buffer_name $buffer_name -net_name $net_name
  return $count
}

# one buffer under each location gate, at the centre of its registers
set index 0
foreach net $location_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
  }
  clock_buffer_at_centre $clock_buffer $sinks location_clkbuf_$index location_clknet_$index
  incr index
}
foreach net [$block getNets] {
  if {[string match location_clknet_* [$net getName]]} { $net setSigType CLOCK }
}
puts "location gate buffers $index"

# far sinks of the tree's nets
# On route_6, 34 register clock pins were over sign-off's 60 ps clock slew at
# the typical corner, 60 to 112 ps. All hung on BUFx12 leaves of the tree
# builder, most of them 50 to 144 um from their buffer: it had given single
# distant sinks of the fill unit's hold trees and of a few gpu_clk leaves to a
# buffer in another region. Here every sink farther than far_sink_um from
# the clock buffer that drives it moves to a new BUFx12 at the centre of its
# group (sinks within far_group_um of the group's first).
set far_sink_um 40.0
set far_group_um 30.0
set far_index 0
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} continue
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] > $far_sink_um} {
      lappend far [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed_pin seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink pin x y
      if {[ord::dbu_to_microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= $far_group_um} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    incr far_sinks [clock_buffer_at_centre $clock_buffer $group far_clkbuf_$far_index far_clknet_$far_index]
    incr far_index
  }
}
foreach net [$block getNets] {
  if {[string match far_clknet_* [$net getName]]} { $net setSigType CLOCK }
}
puts "far sink buffers $far_index for $far_sinks sinks"

# delay chain ahead of the register tree
# The tree builder balances the register tree against the tree of the clock
# gates with a chain of delay buffers ahead of the register tree's root. On
# the first tree this made the ungated registers about 160 ps later than the
# gated ones at the slow corner, and every clock gate's enable path lost that
# much, so the chain is taken out and the root fed from the chain's input.
# The root is found as the driver of the <clock>_regs net. This OpenROAD
# names it clkbuf_regs_<n>_ without the clock, so a lookup by name has found
# nothing since route_6 at least, and route_8 kept a delay buffer ahead of
# the fabric_clk registers (407 fabric_clk hold buffers in the tree's repair,
# 285 with it taken out).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
foreach clock {gpu_clk fabric_clk} {
  set regs [$block findNet ${clock}_regs]
  if {$regs eq "NULL"} continue
  set root [[driver_of $regs] getInst]
  set input [$root findITerm A]
  set chain {}
  while 1 {
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || [llength [[$input getNet] getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} break
    lappend chain $inst
    set input [$inst findITerm A]
  }
  if {![llength $chain]} continue
  set source [$input getNet]
  set root_input [$root findITerm A]
  set dropped [$root_input getNet]
  $root_input disconnect
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $dropped} { odb::dbNet_destroy $output }
  }
  odb::dbNet_destroy $dropped
  $root_input connect $source
  puts "$clock: [llength $chain] delay buffers taken out ahead of [$root getName]"
}

# A delay buffer that is left anywhere stops the stage.
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    error "delay buffer [$inst getName] is still in the clock tree"
  }
}

# Port budgets follow the mean register arrival once the tree exists, so the
# constraints are read again with the tree marked as built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# macro clock pins on the register tree
# Each macro clock pin gets its own LVT buffer beside the macro, fed from the
# ungated tree net whose arrival puts the pin closest to lead_target ahead of
# the register mean at the fast corner, where macro hold binds. The delay of
# the buffer and its wires is first estimated, then measured, and the feed is
# chosen again for every pin that misses by more than lead_tolerance.
set lead_target 50.0
set lead_tolerance 8.0
set macro_buffer BUFx4_ASAP7_75t_L
proc fast_arrival {pin clock} {
  set corners [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $corners $clock fast]} { return "" }
  return [sta::time_sta_ui [dict get $corners $clock fast]]
}

sta::worst_slack_cmd max
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[0-9_]+_(gpu_clk|fabric_clk)(_regs)?$} [$inst getName] -> clock]} {
    set arrival [fast_arrival [$inst getName]/Y $clock]
    lassign [$inst getLocation] x y
    if {$arrival ne ""} { dict lappend feeds $clock [list [[$inst findITerm Y] getNet] $x $y $arrival [$inst getName]] }
  }
}

# The fabric_clk tree is two levels deep, so its root buffer is not early
# enough. The clock port's own net is a feed as well.
foreach clock {gpu_clk fabric_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  dict lappend feeds $clock [list [$port getNet] [$box xMin] [$box yMin] [fast_arrival $clock $clock] $clock]
}
set targets {}
foreach clock {gpu_clk fabric_clk} {
  dict set targets $clock [expr {[mean_clock_arrival $clock fast] - $lead_target}]
}

proc choose_feed {entry} {
  global feeds targets
  dict with entry {
    lassign [$buffer getLocation] x y
    set choice {}
    foreach feed [dict get $feeds $clock] {
      lassign $feed net feed_x feed_y arrival label
      if {$label in $tried} continue
      set distance [ord::dbu_to_microns [expr {abs($x - $feed_x) + abs($y - $feed_y)}]]
      set miss [expr {abs($arrival + $offset + 0.15 * $distance - [dict get $targets $clock])}]
      if {$choice eq "" || $miss < [lindex $choice 0]} { set choice [list $miss $net $arrival $distance $label] }
    }
  }
  return $choice
}

set macro_clocks {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clkbuf_$index]
  set buffer_x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu [expr {$macro_halo + 1.0}]] - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $buffer_x [expr {([$pin_box yMin] + [$pin_box yMax] - [[$buffer getMaster] getHeight]) / 2}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block macro_clknet_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  lappend macro_clocks [dict create pin [$inst getName]/[[$iterm getMTerm] getName] clock $clock buffer $buffer \
    offset 15.0 tried {} feed {} best {}]
  incr index
}

for {set round 0} {$round < 4} {incr round} {
  set changed 0
  set updated {}
  foreach entry $macro_clocks {
    if {[dict get $entry feed] eq "" || abs([dict get $entry miss]) > $lead_tolerance} {
      lassign [choose_feed $entry] miss net arrival distance label
      if {$net ne ""} {
        set input [[dict get $entry buffer] findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        dict set entry feed [list $net $arrival $distance $label]
        dict lappend entry tried $label
        incr changed
      }
    }
    lappend updated $entry
  }
  set macro_clocks $updated
  if {!$changed} break

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set updated {}
  foreach entry $macro_clocks {
    lassign [dict get $entry feed] net arrival distance label
    set measured [fast_arrival [dict get $entry pin] [dict get $entry clock]]
    set miss [expr {$measured - [dict get $targets [dict get $entry clock]]}]
    dict set entry miss $miss
    dict set entry offset [expr {$measured - $arrival - 0.15 * $distance}]
    if {[dict get $entry best] eq "" || abs($miss) < abs([lindex [dict get $entry best] 0])} {
      dict set entry best [list $miss $net $label]
    }
    puts [format "round %d %s from %s: lead %.1f ps" $round [dict get $entry pin] $label [expr {$lead_target - $miss}]]
    lappend updated $entry
  }
  set macro_clocks $updated
}

# Pins still outside the tolerance keep the best feed measured.
foreach entry $macro_clocks {
  lassign [dict get $entry best] miss net label
  set input [[dict get $entry buffer] findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  puts [format "%s fed from %s" [dict get $entry pin] $label]
}
puts "macro clock buffers placed"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/4_1_tree.odb
