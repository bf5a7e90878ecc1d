source flow/settings.tcl
source flow/corners.tcl
read_db $build/4_1_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set start [clock milliseconds]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

# The clock of a register is the port that its clock pin reaches backwards
# through the tree's buffers and the clock gates.
proc clock_of {net} {
  global clock_by_net
  set name [$net getName]
  if {[info exists clock_by_net($name)]} { return $clock_by_net($name) }
  set clock [input_port $net]
  if {$clock eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      if {[string match ICG* [[$inst getMaster] getName]]} { set inputs [list [$inst findITerm CLK]] }
      if {[llength $inputs] == 1} { set clock [clock_of [[lindex $inputs 0] getNet]] }
    }
  }
  set clock_by_net($name) $clock
  return $clock
}

proc first_stage_prefix {name} {
  if {[regexp {^(.*)\.first_stage(\$.*)?$} $name -> prefix]} { return $prefix }
  return ""
}

proc second_stage_prefix {name} {
  if {[regexp {^(.*)\.q(\$.*)?$} $name -> prefix]} { return $prefix }
  return ""
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set flops [$inst getName] $inst }
}
set flop_count [dict size $flops]
puts "scan_flops $flop_count"

# Each chain is traced from scan_out back to scan_in through repeaters, flop
# QN to SI and lockup latch Q to D. The trace gives {name kind clock} for
# every element from scan_in on, and fails on anything that the stitch stage
# would not have made.
proc trace_chains {} {
  global block flops flop_count scan_chains
  set chains {}
  set owner {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      error "scan_out\[$chain\] is missing or open"
    }
    set net [$out_port getNet]
    set elements {}
    set seen {}
    while {[input_port $net] eq ""} {
      set driver [driver_of $net]
      if {$driver eq ""} { error "chain $chain: net [$net getName] has no driver" }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} { error "chain $chain loops at $name" }
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      if {[dict exists $flops $name] && [[$driver getMTerm] getName] eq "QN"} {
        lappend elements [list $name flop [clock_of [[$inst findITerm CLK] getNet]]]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^D[LH]Lx} $master] && [[$driver getMTerm] getName] eq "Q"} {
        lappend elements [list $name lockup [clock_of [[$inst findITerm CLK] getNet]]]
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB)} $master] && [llength [signal_inputs $inst]] == 1} {
        set net [[lindex [signal_inputs $inst] 0] getNet]
      } else {
        error "chain $chain: [$net getName] is driven by $name ($master), which is not on a chain"
      }
      if {$net eq "NULL"} { error "chain $chain: $name has an open scan input" }
    }
    if {[input_port $net] ne "scan_in\[$chain\]"} {
      error "chain $chain starts at [input_port $net], not at scan_in\[$chain\]"
    }
    set elements [lreverse $elements]

    # clock changes through one latch of the launching clock, synchronizer
    # first stages followed by their own second stage
    set previous ""
    set latches {}
    foreach element $elements {
      lassign $element name kind clock
      if {$kind eq "lockup"} {
        lappend latches $element
        continue
      }
      if {$clock ni {gpu_clk fabric_clk}} { error "chain $chain: $name is clocked from '$clock'" }
      if {[dict exists $owner $name]} { error "$name is on chains [dict get $owner $name] and $chain" }
      dict set owner $name $chain
      if {$previous ne ""} {
        lassign $previous previous_name previous_kind previous_clock
        set changes [expr {$previous_clock ne $clock}]
        if {[llength $latches] != $changes} {
          error "chain $chain: $previous_name ($previous_clock) feeds $name ($clock) through [llength $latches] latches"
        }
        if {$changes && [lindex $latches 0 2] ne $previous_clock} {
          error "chain $chain: lockup [lindex $latches 0 0] is clocked from '[lindex $latches 0 2]', not $previous_clock"
        }
        set prefix [first_stage_prefix $previous_name]
        if {$prefix ne "" && [second_stage_prefix $name] ne $prefix} {
          error "chain $chain: synchronizer first stage $previous_name shifts into $name"
        }
      } elseif {[llength $latches]} {
        error "chain $chain begins with a latch"
      }
      set previous $element
      set latches {}
    }
    if {[llength $latches] || $previous eq ""} { error "chain $chain does not end on a flop" }
    if {[first_stage_prefix [lindex $previous 0]] ne ""} {
      error "chain $chain ends on synchronizer first stage [lindex $previous 0]"
    }
    dict set chains $chain $elements
  }
  if {[dict size $owner] != $flop_count} {
    error "[expr {$flop_count - [dict size $owner]}] scan flops are on no chain"
  }
  return $chains
}

set chains [trace_chains]
puts "chains traced on the tree database"

# The estimate and the functional constraints as the repair stage reads them,
# since its hold margin decides which scan inputs get delay buffers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max

# clock net and fast-corner arrival of each flop
proc fast_arrival {pin clock} {
  set corners [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $corners $clock fast]} { return "" }
  return [sta::time_sta_ui [dict get $corners $clock fast]]
}
set leaf {}
set arrival {}
dict for {name inst} $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  dict set leaf $name [$clock_net getName]
  set time [fast_arrival $name/CLK [clock_of $clock_net]]
  if {$time eq ""} { error "$name has no clock arrival at the fast corner" }
  dict set arrival $name $time
}

# chain figures
# Links are counted from flop to flop. The wire is the half perimeter of each
# scan input net, functional loads included, and the link length from cell
# centre to cell centre.
proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] valid x y
    if {$valid} {
      lappend xs $x
      lappend ys $y
    }
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc chain_figures {chains} {
  global flops leaf
  set figures {}
  dict for {chain elements} $chains {
    set same 0
    set links 0
    set wire 0
    set length 0
    set previous ""
    foreach element $elements {
      lassign $element name kind
      if {$kind ne "flop"} {
        set previous ""
        continue
      }
      set inst [dict get $flops $name]
      set wire [expr {$wire + [hpwl [[$inst findITerm SI] getNet]]}]
      if {$previous ne ""} {
        incr links
        if {[dict get $leaf $previous] eq [dict get $leaf $name]} { incr same }
        lassign [center [dict get $flops $previous]] x0 y0
        lassign [center $inst] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $name
    }
    dict set figures $chain [dict create links $links same_leaf $same si_hpwl_um [ord::dbu_to_microns $wire] \
      link_um [ord::dbu_to_microns $length]]
  }
  return $figures
}

# Hold slack at the fast corner of the scan inputs fed straight from a flop,
# counted under 5 and under 15 ps by chain, and the scan inputs that have no
# timed hold path at all.
proc hold_figures {chains mode} {
  set chain_of {}
  dict for {chain elements} $chains {
    set previous ""
    foreach element $elements {
      lassign $element name kind
      if {$kind eq "flop" && $previous eq "flop"} { dict set chain_of $name $chain }
      set previous $kind
    }
  }
  set figures {}
  dict for {chain elements} $chains {
    dict set figures $chain [dict create ${mode}_under_5 0 ${mode}_under_15 0 ${mode}_untimed 0]
  }
  dict for {name chain} $chain_of {
    if {[get_property [get_pins $name/SI] slack_min] > 1e20} {
      dict update figures $chain counts { dict incr counts ${mode}_untimed }
    }
  }
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 15] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $chain_of $name]} continue
    set chain [dict get $chain_of $name]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < 5} { dict update figures $chain counts { dict incr counts ${mode}_under_5 } }
    if {$slack < 15} { dict update figures $chain counts { dict incr counts ${mode}_under_15 } }
  }
  return $figures
}

proc merge_figures {left right} {
  dict map {chain counts} $left { dict merge $counts [dict get $right $chain] }
}

set before [merge_figures [chain_figures $chains] [hold_figures $chains func]]

# units
# A synchronizer's two stages move as one unit. Each unit has an entry flop
# (its scan input) and an exit flop (its QN), and the units of a chain part
# between lockup latches are numbered in their present order.
set entry_x {}
set entry_y {}
set exit_x {}
set exit_y {}
set entry_leaf {}
set exit_leaf {}
set entry_arrival {}
set exit_arrival {}
set unit_names {}
set parts {}
dict for {chain elements} $chains {
  set part {}
  set index 0
  while {$index < [llength $elements]} {
    lassign [lindex $elements $index] name kind
    if {$kind eq "lockup"} {
      dict lappend parts $chain $part
      set part {}
      incr index
      continue
    }
    set members [list $name]
    if {[first_stage_prefix $name] ne ""} { lappend members [lindex $elements $index+1 0] }
    set entry [lindex $members 0]
    set exit [lindex $members end]
    lassign [center [dict get $flops $entry]] x y
    lappend entry_x $x
    lappend entry_y $y
    lassign [center [dict get $flops $exit]] x y
    lappend exit_x $x
    lappend exit_y $y
    lappend entry_leaf [dict get $leaf $entry]
    lappend exit_leaf [dict get $leaf $exit]
    lappend entry_arrival [dict get $arrival $entry]
    lappend exit_arrival [dict get $arrival $exit]
    lappend part [llength $unit_names]
    lappend unit_names $members
    incr index [llength $members]
  }
  dict lappend parts $chain $part
}
puts "scan_restitch_units [llength $unit_names]"

# cost of a link
# Wire plus a penalty where the link changes clock net, and a larger one where
# it also captures later than it launches. A link that changes net loses the
# common clock path, and its hold slack at the fast corner falls by the
# derates on the rest: on route_8's tree such links had a median of 8 ps at
# zero skew, links within one net 22 ps. Within one net a late capture is
# only a tie-break, so that it costs no wire.
set net_penalty [ord::microns_to_dbu 2.0]
set late_penalty [ord::microns_to_dbu 3.0]
proc link_cost {from to} {
  upvar #0 entry_x entry_x entry_y entry_y exit_x exit_x exit_y exit_y entry_leaf entry_leaf exit_leaf exit_leaf \
    entry_arrival entry_arrival exit_arrival exit_arrival net_penalty net_penalty late_penalty late_penalty
  set skew [expr {[lindex $entry_arrival $to] - [lindex $exit_arrival $from]}]
  set cost [expr {abs([lindex $exit_x $from] - [lindex $entry_x $to]) + abs([lindex $exit_y $from] - [lindex $entry_y $to])}]
  if {[lindex $exit_leaf $from] ne [lindex $entry_leaf $to]} {
    return [expr {$cost + $net_penalty + ($skew > 0 ? $late_penalty : 0)}]
  }
  expr {$skew > 0 ? $cost + 0.01 * $skew : $cost}
}

# neighbours
# Each unit's nearest units within about 5 um, those on its own clock net
# first.
set neighbour_count 10
set bin [ord::microns_to_dbu 5.0]
set neighbours [lrepeat [llength $unit_names] {}]
dict for {chain chain_parts} $parts {
  foreach part $chain_parts {
    set bins {}
    foreach unit $part {
      dict lappend bins [expr {[lindex $entry_x $unit] / $bin}],[expr {[lindex $entry_y $unit] / $bin}] $unit
    }
    foreach unit $part {
      set column [expr {[lindex $entry_x $unit] / $bin}]
      set row [expr {[lindex $entry_y $unit] / $bin}]
      set keyed {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {![dict exists $bins $key]} continue
          foreach other [dict get $bins $key] {
            if {$other == $unit} continue
            set distance [expr {abs([lindex $entry_x $other] - [lindex $entry_x $unit]) + abs([lindex $entry_y $other] - [lindex $entry_y $unit])}]
            lappend keyed [list [expr {[lindex $entry_leaf $other] ne [lindex $entry_leaf $unit]}] $distance $other]
          }
        }
      }
      set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      lset neighbours $unit [lmap item [lrange $keyed 0 $neighbour_count-1] { lindex $item 2 }]
    }
  }
}

# order
# Starting from the stitch stage's path, segments of one to three units move
# next to one of their neighbours wherever that lowers the cost. The first and
# last unit of a part stay, so the ends by the scan ports and the lockup
# latches keep their flops.
proc improve {order} {
  global neighbours
  set count [llength $order]
  if {$count < 4} { return $order }
  set place {}
  foreach unit $order { dict set place $unit [dict size $place] }
  for {set pass 0} {$pass < 50} {incr pass} {
    set moves 0
    foreach length {1 2 3} {
      for {set k 1} {$k + $length <= $count - 1} {incr k} {
        set end [expr {$k + $length - 1}]
        set first [lindex $order $k]
        set last [lindex $order $end]
        set before [lindex $order $k-1]
        set after [lindex $order $end+1]
        set gain [expr {[link_cost $before $first] + [link_cost $last $after] - [link_cost $before $after]}]
        set best -1e-6
        set best_slot -1
        foreach side [lsort -unique [list $first $last]] {
          foreach near [lindex $neighbours $side] {
            set at [dict get $place $near]
            foreach slot [list [expr {$at - 1}] $at] {
              if {$slot < 0 || $slot >= $count - 1 || ($slot >= $k - 1 && $slot <= $end)} continue
              set x [lindex $order $slot]
              set y [lindex $order $slot+1]
              set delta [expr {[link_cost $x $first] + [link_cost $last $y] - [link_cost $x $y] - $gain}]
              if {$delta < $best} {
                set best $delta
                set best_slot $slot
              }
            }
          }
        }
        if {$best_slot < 0} continue
        set segment [lrange $order $k $end]
        if {$best_slot < $k} {
          set order [concat [lrange $order 0 $best_slot] $segment [lrange $order $best_slot+1 $k-1] [lrange $order $end+1 end]]
          set low [expr {$best_slot + 1}]
          set high $end
        } else {
          set order [concat [lrange $order 0 $k-1] [lrange $order $end+1 $best_slot] $segment [lrange $order $best_slot+1 end]]
          set low $k
          set high $best_slot
        }
        for {set index $low} {$index <= $high} {incr index} { dict set place [lindex $order $index] $index }
        incr moves
      }
    }
    if {!$moves} break
  }
  return $order
}

set start_order [clock seconds]
set restitched {}
dict for {chain chain_parts} $parts {
  set elements {}
  set latches [lmap element [dict get $chains $chain] { if {[lindex $element 1] ne "lockup"} continue; set element }]
  foreach part $chain_parts latch $latches {
    foreach unit [improve $part] {
      foreach name [lindex $unit_names $unit] {
        lappend elements [list $name flop [clock_of [[[dict get $flops $name] findITerm CLK] getNet]]]
      }
    }
    if {$latch ne ""} { lappend elements $latch }
  }
  dict set restitched $chain $elements
}
puts "scan_restitch_order [expr {[clock seconds] - $start_order}] s"

# rewiring
# Every element takes its input from the output of the one before it, the
# first from the scan input buffer's net, and the scan_out port buffer from
# the last flop. The chains traced again must be the order given.
proc reconnect {iterm net} {
  if {[$iterm getNet] eq $net} { return 0 }
  $iterm disconnect
  $iterm connect $net
  return 1
}

proc rewire {version} {
  global block flops
  set changed 0
  dict for {chain elements} $version {
    set feed [[[dict get $flops [lindex $elements 0 0]] findITerm SI] getNet]
    foreach element $elements {
      lassign $element name kind
      if {$kind eq "lockup"} {
        set latch [$block findInst $name]
        incr changed [reconnect [$latch findITerm D] $feed]
        set feed [[$latch findITerm Q] getNet]
      } else {
        set inst [dict get $flops $name]
        incr changed [reconnect [$inst findITerm SI] $feed]
        set feed [[$inst findITerm QN] getNet]
      }
    }
    set port_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    incr changed [reconnect [$port_buffer findITerm A] $feed]
  }
  set traced [trace_chains]
  dict for {chain elements} $version {
    if {[dict get $traced $chain] ne $elements} { error "chain $chain traced after rewiring differs from the order given" }
  }
  return $changed
}

# Every chain must keep the flops of each part between its lockup latches, the
# latches themselves and its first and last flop.
dict for {chain elements} $restitched {
  set signature {}
  foreach version [list [dict get $chains $chain] $elements] {
    set parts_of {}
    set part {}
    foreach element $version {
      lassign $element name kind
      if {$kind eq "lockup"} {
        lappend parts_of [lsort $part] $name
        set part {}
      } else {
        lappend part $name
      }
    }
    lappend parts_of [lsort $part] [lindex $version 0 0] [lindex $version end 0]
    lappend signature $parts_of
  }
  if {[lindex $signature 0] ne [lindex $signature 1]} {
    error "chain $chain has other flops, latches or ends than the stitch stage gave it"
  }
}

puts "scan_restitch_rewired_pins [rewire $restitched]"
estimate_parasitics -placement
set after [merge_figures [chain_figures $restitched] [hold_figures $restitched func]]

# shift mode
# The shift constraints are read once, on top of the functional ones, since
# reading either file on this design takes minutes (shift.sdc 11 min, func.sdc
# after it 19 min). What stays from the functional file is its crossing
# exceptions, and none of them ends on a scan input fed from a flop, because
# a chain changes clock only through a lockup latch. Its case analysis on the
# scan_en port is lifted first, because shift mode holds the scan flops' SE
# pins and leaves the port and the clock gates' test enables free. The old
# order is wired back for its own figures.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
estimate_parasitics -placement
set after [merge_figures $after [hold_figures $restitched shift]]
rewire $chains
estimate_parasitics -placement
set before [merge_figures $before [hold_figures $chains shift]]
rewire $restitched

# report
set reports $build/reports
file mkdir $reports
set columns {links same_leaf si_hpwl_um link_um func_under_5 func_under_15 func_untimed shift_under_5 shift_under_15 shift_untimed}
set summary [open $reports/scan_restitch.txt w]
puts $summary [join [concat chain [lmap column $columns { list ${column}_before ${column}_after }]] " "]
set totals {}
dict for {chain counts} $before {
  set row [list $chain]
  foreach column $columns {
    set old [dict get $counts $column]
    set new [dict get $after $chain $column]
    lappend row [format %.0f $old] [format %.0f $new]
    dict set totals $column before [expr {([dict exists $totals $column before] ? [dict get $totals $column before] : 0) + $old}]
    dict set totals $column after [expr {([dict exists $totals $column after] ? [dict get $totals $column after] : 0) + $new}]
  }
  puts $summary [join $row " "]
}
foreach column $columns {
  foreach side {before after} {
    puts $summary [format "scan_restitch_%s_%s %.0f" $column $side [dict get $totals $column $side]]
  }
}
close $summary

# chain records
# The stitch stage's order stays in scan_chains_placed.txt for the databases
# before this stage.
foreach {file version} [list scan_chains_placed.txt $chains scan_chains.txt $restitched] {
  set out [open $build/$file w]
  dict for {chain elements} $version {
    set position 0
    foreach element $elements {
      lassign $element name kind clock
      puts $out [join [list $chain $position $name $kind $clock] "\t"]
      incr position
    }
  }
  close $out
}

write_db $build/4_1_restitch.odb
puts "scan_restitch [expr {([clock milliseconds] - $start) / 1000.0}] s"
