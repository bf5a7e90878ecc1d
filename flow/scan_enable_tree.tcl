source flow/settings.tcl
source flow/corners.tcl
source flow/scan_enable.tcl
read_db $build/4_2_shift.odb
source flow/padding.tcl
source $platform/setRC.tcl

# The functional constraints hold scan_en by case analysis, so the case is
# lifted for the whole session and the tree is timed as a signal.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/scan_enable_tree.txt w]
summarize_scan_enable shift $summary $reports

# loads of the old tree
set port_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set loads {}
dict for {name net} [scan_enable_nets $block] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      error "the scan enable tree holds an inverter ([$inst getName])"
    }
    if {[string match BUF* $master]} {
      dict set old_buffers [$inst getName] $inst
    } else {
      lappend loads $iterm
      dict incr load_kinds "[regsub {_ASAP7.*} $master {}]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $summary "scan_enable_loads [llength $loads]"
dict for {kind count} $load_kinds {
  puts $summary "scan_enable_loads_$kind $count"
}
puts $summary "scan_enable_old_buffers [dict size $old_buffers]"

# old tree off
foreach iterm $loads { $iterm disconnect }
set old_nets {}
dict for {name inst} $old_buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} { lappend old_nets $net }
  odb::dbInst_destroy $inst
}
foreach net $old_nets { odb::dbNet_destroy $net }

# placement on the row grid
# A cell goes to the nearest site of any row, so a centroid over a macro ends
# at the macro's nearest edge. Legalization comes after the whole tree.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc place_near {inst x y} {
  global rows
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row row_y row_left row_right orient site
    set row_x [expr {max($row_left, min($row_right - $width, $x - $width / 2))}]
    set row_x [expr {$row_left + (($row_x - $row_left) / $site) * $site}]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y $orient] }
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# groups of bounded fanout and extent
# A set of points ({x y item}) is halved at its median along its longer side
# until each part has at most fanout points within a bounding box of at most
# span in half-perimeter (database units).
proc bisect {points fanout span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $fanout && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $fanout $span] [bisect [lrange $sorted $half end] $fanout $span]
}

# levels
# Placement estimates read the extracted slew of the old tree's nets low. On
# run route_8's final database, nets of up to 32 loads read up to 1.9 times
# their estimate once extracted, and nets of 50 to 80 loads up to 4.8 times,
# because the routed net strings its many M1 pins along thin wires. The leaf
# nets therefore take at most 24 loads within 20 um, and each level above
# takes fewer buffers over a wider box, up to a single buffer, which the port
# buffer drives.
set levels {
  {24 20 BUFx4f_ASAP7_75t_R}
  {12 50 BUFx8_ASAP7_75t_R}
  {8 100 BUFx12f_ASAP7_75t_R}
  {6 200 BUFx16f_ASAP7_75t_R}
}
set port_master BUFx16f_ASAP7_75t_R

set points {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y $iterm]
}
set drivers {}
set level 0
while {[llength $points] > 1} {
  incr level
  lassign [lindex $levels [expr {min($level, [llength $levels]) - 1}]] fanout span master
  set groups [bisect $points $fanout [ord::microns_to_dbu $span]]
  if {[llength $groups] >= [llength $points]} {
    error "scan enable level $level: [llength $points] points give [llength $groups] groups"
  }
  set points {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_${index}_net]
    set x 0
    set y 0
    foreach point $group {
      lassign $point load_x load_y iterm
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_near $buffer $x $y
    [$buffer findITerm Y] connect $net
    dict set drivers $buffer $level
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    lappend points [list $x $y $input]
    incr index
  }
  puts "scan enable level $level: [llength $groups] buffers ($master, at most $fanout loads within $span um)"
}

# port buffer
# It sits in the core beside the port and drives the root of the tree.
lassign [[$block findBTerm scan_en] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set port_buffer [odb::dbInst_create $block [$db findMaster $port_master] scan_enable_port]
place_near $port_buffer [expr {max([$core xMin], min([$core xMax], $port_x))}] [expr {max([$core yMin], min([$core yMax], $port_y))}]
[$port_buffer findITerm A] connect $port_net
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$port_buffer findITerm Y] connect $root_net
[lindex $points 0 2] connect $root_net
set levels_built [expr {$level + 1}]
dict set drivers $port_buffer $levels_built

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# sizing
# Extraction read the slew of nets of up to 32 loads up to 1.9 times their
# placement estimate (run route_8), so a driver is sized up, one step a round,
# while any of its loads is above half of the limit at either corner.
set slew_share 0.5
set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= [llength $sizes]} {incr round} {
  estimate_parasitics -placement
  set worst {}
  foreach corner {slow fast} {
    dict for {name values} [scan_enable_slews $corner] {
      lassign $values limit slew
      set share [expr {$slew / $limit}]
      if {![dict exists $worst $name] || $share > [dict get $worst $name]} { dict set worst $name $share }
    }
  }
  set resized 0
  set stuck 0
  foreach buffer [dict keys $drivers] {
    set net [[$buffer findITerm Y] getNet]
    set share 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set name [get_full_name $pin]
      if {[dict exists $worst $name]} { set share [expr {max($share, [dict get $worst $name])}] }
    }
    if {$share <= $slew_share} continue
    set size [lsearch -exact $sizes [regsub {_ASAP7.*} [[$buffer getMaster] getName] {}]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      incr stuck
      continue
    }
    $buffer swapMaster [$db findMaster [lindex $sizes $size+1]_ASAP7_75t_R]
    incr resized
  }
  puts "scan enable sizing round $round: $resized buffers sized up, $stuck over [expr {round(100 * $slew_share)}]% at the largest size"
  if {!$resized} break
}

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set counts {}
dict for {buffer level} $drivers {
  dict incr counts "$level [regsub {_ASAP7.*} [[$buffer getMaster] getName] {}]"
}
puts $summary "scan_enable_buffers [dict size $drivers]"
puts $summary "scan_enable_levels $levels_built"
foreach key [lsort -dictionary [dict keys $counts]] {
  lassign $key level master
  puts $summary "scan_enable_level_${level}_$master [dict get $counts $key]"
}
set worst_share [summarize_scan_enable tree $summary $reports]
close $summary
if {$worst_share > $slew_share} {
  error [format "scan enable tree at %.0f%% of the slew limit after legalization" [expr {100 * $worst_share}]]
}

write_db $build/4_3_scan_enable.odb
