source flow/settings.tcl
source flow/libraries.tcl
read_db $build/3_2_global.odb

set db [ord::get_db]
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

# The clock of a register is the port that its clock pin reaches backwards
# through buffers, inverters and clock gates.
proc clock_of {net} {
  global clock_by_net
  set name [$net getName]
  if {[info exists clock_by_net($name)]} { return $clock_by_net($name) }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set clock [$bterm getName] }
  }
  if {$clock eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} { set clock [clock_of [[lindex $inputs 0] getNet]] }
    }
  }
  set clock_by_net($name) $clock
  return $clock
}

# placement on the row grid
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]

proc place_near {inst x y} {
  global rows
  set best [lindex $rows 0]
  foreach row $rows {
    if {abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} { set best $row }
  }
  lassign $best row_y row_left row_right orient site
  set width [[$inst getMaster] getWidth]
  set x [expr {max($row_left, min($row_right - $width, $x - $width / 2))}]
  set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set name [$inst getName]
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    error "$name has its scan input connected already"
  }
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  if {$clock ni {gpu_clk fabric_clk}} {
    error "$name is clocked from '$clock'"
  }
  dict set flops $name [list inst $inst clock $clock]
}
set flop_count [dict size $flops]
puts "scan_flops $flop_count"

# synchronizer pairs
# The first stage of every sync_bit is followed in its chain by its own second
# stage. Its output then feeds nothing but the second stage, as the crossing
# structure requires, and no chain can end on it.
set second_stages {}
dict for {name info} $flops {
  if {[regexp {^(.*)\.q(\$.*)?$} $name -> prefix]} { dict set second_stages $prefix $name }
}
set first_stages {}
dict for {name info} $flops {
  if {![regexp {^(.*)\.first_stage(\$.*)?$} $name -> prefix]} continue
  if {![dict exists $second_stages $prefix]} {
    error "$name has no second stage"
  }
  dict set first_stages $name [dict get $second_stages $prefix]
}
puts "scan_synchronizers [dict size $first_stages]"

# units of one flop, or of a synchronizer's two stages
set units {}
set paired {}
dict for {first second} $first_stages { dict set paired $second 1 }
dict for {name info} $flops {
  if {[dict exists $paired $name]} continue
  set members [list $name]
  if {[dict exists $first_stages $name]} { lappend members [dict get $first_stages $name] }
  lassign [center [dict get $info inst]] x y
  lappend units [list $members [dict get $info clock] $x $y]
}

# domains
# The domain lying further south takes the southern chains, so the chains
# change clock at most once, in the one chain that holds both domains.
set domains {}
foreach clock {gpu_clk fabric_clk} {
  set ys [lmap unit $units { if {[lindex $unit 1] ne $clock} continue; lindex $unit 3 }]
  if {[llength $ys]} {
    lappend domains [list $clock [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
}
set domain_order [lmap domain [lsort -real -index 1 $domains] { lindex $domain 0 }]
set sequence {}
foreach clock $domain_order {
  set members [lmap unit $units { if {[lindex $unit 1] ne $clock} continue; set unit }]
  lappend sequence {*}[lsort -integer -index 3 [lsort -integer -index 2 $members]]
}

# chain lengths
set base [expr {$flop_count / $scan_chains}]
set longer [expr {$flop_count % $scan_chains}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$base + ($chain < $longer)}]
}

# bands
# Chains take consecutive bands of the sorted units. A two-flop unit that
# would overfill a band swaps places with the next single flop.
set bands {}
set index 0
foreach size $sizes {
  set band {}
  set filled 0
  while {$filled < $size} {
    set unit [lindex $sequence $index]
    set count [llength [lindex $unit 0]]
    if {$filled + $count > $size} {
      set single [lsearch -start $index -index 0 -regexp $sequence {^\S+$}]
      if {$single < 0} { error "no single flop left to fill a band" }
      set unit [lindex $sequence $single]
      set sequence [lreplace $sequence $single $single]
      set sequence [linsert $sequence $index $unit]
      set count 1
    }
    lappend band $unit
    incr filled $count
    incr index
  }
  lappend bands $band
}

# scan ports
# Bands go to the port pairs in the same south-to-north order.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    error "scan port pair $chain is missing"
  }
  lassign [$in getFirstPinLocation] valid in_x in_y
  lassign [$out getFirstPinLocation] valid out_x out_y
  lappend ports [list $chain [expr {($in_y + $out_y) / 2}] $in_y $out_y]
}
set ports [lsort -integer -index 1 $ports]

# order within a band
# One domain at a time, a band runs east along one half and back west along
# the other, so both ends lie at the west edge by the scan ports. Each half is
# cut into columns of about six flops, walked up and down in turn.
proc walk {units east} {
  if {![llength $units]} { return {} }
  set xs [lmap unit $units { lindex $unit 2 }]
  set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set column [expr {max(54, $span * 6 / [llength $units])}]
  set keyed {}
  foreach unit $units {
    set bin [expr {[lindex $unit 2] / $column}]
    set rank [expr {$east ? $bin : -$bin}]
    set height [expr {$bin % 2 ? -[lindex $unit 3] : [lindex $unit 3]}]
    lappend keyed [list $rank $height $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc turn_back {units north_first} {
  set ys [lsort -integer [lmap unit $units { lindex $unit 3 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach unit $units {
    if {[lindex $unit 3] < $middle} { lappend south $unit } else { lappend north $unit }
  }
  if {$north_first} {
    concat [walk $north 1] [walk $south 0]
  } else {
    concat [walk $south 1] [walk $north 0]
  }
}

set si_wire 0
set lockups 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains {}
foreach band $bands port $ports {
  lassign $port chain mean in_y out_y
  set north_first [expr {$in_y > $out_y}]
  set order {}
  foreach clock $domain_order {
    set members [lmap unit $band { if {[lindex $unit 1] ne $clock} continue; set unit }]
    if {[llength $members]} { lappend order [list $clock [turn_back $members $north_first]] }
  }
  set elements {}
  foreach part $order {
    foreach unit [lindex $part 1] {
      foreach name [lindex $unit 0] { lappend elements $name }
    }
  }
  dict set chains $chain $elements
}

# stitching
# SDFH has only QN, so every flop inverts the shifted data. Where a chain
# passes to the other clock, a latch transparent while the launching clock is
# low holds the data through that clock's high phase, which covers any skew
# between the two trees.
set records {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [dict get $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  lassign [$in_port getFirstPinLocation] valid pin_x pin_y
  place_near $buffer [expr {[[$block getCoreArea] xMin] + 200}] $pin_y
  [$buffer findITerm A] connect [$in_port getNet]
  set feed [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $feed

  set position 0
  set previous ""
  set lockup_index 0
  foreach name $elements {
    set info [dict get $flops $name]
    set inst [dict get $info inst]
    set clock [dict get $info clock]
    if {$previous ne "" && [dict get $flops $previous clock] ne $clock} {
      set source [dict get $flops $previous inst]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockup_index]
      lassign [center $source] source_x source_y
      lassign [center $inst] sink_x sink_y
      place_near $latch [expr {($source_x + $sink_x) / 2}] [expr {($source_y + $sink_y) / 2}]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set feed [odb::dbNet_create $block scan_lockup_${chain}_${lockup_index}_q]
      [$latch findITerm Q] connect $feed
      lappend records [list $chain $position [$latch getName] lockup [dict get $flops $previous clock]]
      incr position
      incr lockup_index
      incr lockups
    }
    [$inst findITerm SI] connect $feed
    lappend records [list $chain $position $name flop $clock]
    incr position

    set qn [$inst findITerm QN]
    set feed [$qn getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block scan_out_${name}]
      $qn connect $feed
    }
    if {$previous ne ""} {
      lassign [center [dict get $flops $previous inst]] x0 y0
      lassign [center $inst] x1 y1
      set si_wire [expr {$si_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $name
  }

  # The RTL ties scan_out low, so the port buffer's input moves from the tie
  # cell to the last flop, and a tie cell left without load is removed.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [driver_of $out_net]
  if {$port_buffer eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set port_buffer [$port_buffer getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not a port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $feed
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_chain $chain flops [llength $elements] lockups $lockup_index first [lindex $elements 0] last [lindex $elements end]"
}
puts "scan_lockups $lockups"
puts [format "scan_wire_um %.0f" [ord::dbu_to_microns $si_wire]]

# clock gate test enables
set enable_port [$block findBTerm scan_en]
set repaired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  set reached 0
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    $se disconnect
    $se connect [$enable_port getNet]
    incr repaired
  }
}
puts "scan_clock_gates_repaired $repaired"

# scan enable tree
# The functional constraints hold scan_en by case analysis, so buffer_ports
# and repair_design in placement leave the port unbuffered with every scan
# flop and clock gate on it. The case is lifted here so that the port gets its
# buffer and the net its tree, together with the new scan input wires.
read_sdc constraints/func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set enable_net [$enable_port getNet]
if {[llength [$enable_net getITerms]] > 1} {
  set location [lmap value [lrange [$enable_port getFirstPinLocation] 1 2] { ord::dbu_to_microns $value }]
  lset location 0 [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 0.2}]
  insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name scan_en_buffer -net_name scan_en_buffered
}
set start_repair [clock seconds]
repair_design
puts "scan_repair_design [expr {[clock seconds] - $start_repair}] s"

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set file [open $build/scan_chains.txt w]
foreach record $records { puts $file [join $record "\t"] }
close $file

write_db $build/3_3_stitch.odb
puts "scan_stitch [expr {([clock milliseconds] - $start) / 1000.0}] s"
