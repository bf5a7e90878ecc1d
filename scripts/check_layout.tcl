proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database [setting LAYOUT_DB build/tile_prefetch/6_final.odb]
set limits_file [setting LAYOUT_LIMITS signoff/tile_prefetch.limits.toml]
set stage [setting LAYOUT_STAGE final]
source [setting FLOW_SETTINGS flow/settings.tcl]
source scripts/layout_limits.tcl

# locked limits
# Only plain string keys are read, so a line-based reader is enough. A
# missing file, table or key stops the check.
proc limit_value {file table key} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set current ""
  foreach line $lines {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*(#.*)?$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
      return $value
    }
  }
  error "$file has no $key in \[$table\]"
}
set top_layer [limit_value $limits_file routing top_layer]

if {![file isfile $database]} {
  error "no database at $database"
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc report {item passed text {details {}}} {
  global misses
  if {$passed} {
    puts "pass: $item: $text"
  } else {
    incr misses
    puts "miss: $item: $text"
  }
  foreach line [lrange $details 0 4] {
    puts "  $line"
  }
  if {[llength $details] > 5} {
    puts "  and [expr {[llength $details] - 5}] more"
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc level {layer_name} {
  global tech
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "no layer $layer_name in the technology" }
  $layer getRoutingLevel
}

# flow settings
set wrong {}
foreach {name value} [list target_utilization $spec_utilization core_aspect $spec_aspect \
                        reserved_layer $spec_reserved_layer reserved_period $spec_reserved_period] {
  if {[set $name] != $value} { lappend wrong "$name is [set $name], the specification has $value" }
}
if {$macro_halo < $spec_halo} { lappend wrong "macro_halo is $macro_halo um, below $spec_halo um" }
if {$pin_channel < $spec_pin_channel} { lappend wrong "pin_channel is $pin_channel um, below $spec_pin_channel um" }
report flow-settings [expr {![llength $wrong]}] \
  "[llength $wrong] floorplan and routing settings differ from the specification" $wrong

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
report outline [expr {abs($aspect - $spec_aspect) <= $spec_aspect_tolerance * $spec_aspect}] \
  [format "core %.2f x %.2f um, height/width %.3f, limit %.2f within %.0f%%" \
    $core_width $core_height $aspect $spec_aspect [expr {100 * $spec_aspect_tolerance}]]

# cells
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
set macros {}
set standard {}
set banned {}
set banned_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  lappend standard $inst
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  }
  if {[physical_only $master]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match {*_SL} $name]} { incr slvt }
  if {[banned_cell $name] ne ""} {
    incr banned_count
    dict lappend banned $name [$inst getName]
  }
}

# utilization
# Before the clock tree and the hold repair, which add about a sixth of the
# cell area on this design, the core may be emptier than at the end, so a
# placed database is held to the upper bound only.
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "placed"} {
  set utilization_met [expr {$utilization <= $spec_utilization + $spec_utilization_tolerance + 1e-9}]
  set utilization_limit [format "limit at most %.0f%% when placed" [expr {100 * ($spec_utilization + $spec_utilization_tolerance)}]]
} else {
  set utilization_met [expr {abs($utilization - $spec_utilization) <= $spec_utilization_tolerance + 1e-9}]
  set utilization_limit [format "limit %.0f%% within %.0f points" [expr {100 * $spec_utilization}] [expr {100 * $spec_utilization_tolerance}]]
}
report utilization $utilization_met \
  [format "%.1f%% (%d cells and %d taps %.0f um2, %d macros %.0f um2, core %.0f um2), %s" \
    [expr {100 * $utilization}] $cells $taps [expr {$cell_area + $tap_area}] [llength $macros] $macro_area \
    [expr {$core_width * $core_height}] $utilization_limit]

# pin sides
set die [$block getDieArea]
proc side_of {box} {
  global die
  lassign $box x1 y1 x2 y2
  if {$y2 >= [$die yMax]} { return north }
  if {$y1 <= [$die yMin]} { return south }
  if {$x2 >= [$die xMax]} { return east }
  if {$x1 <= [$die xMin]} { return west }
  return inside
}
set pin_shapes 0
set wrong {}
set high_pins {}
set supply_pins {}
set top_level [level $top_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set wanted ""
  foreach {edge patterns} $spec_pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
  }
  if {![llength [$bterm getBPins]] && !$supply} { lappend wrong "$name has no pin shape" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict lappend supply_pins [[$bterm getNet] getName] [$layer getName]
        continue
      }
      incr pin_shapes
      if {[$layer getRoutingLevel] > $top_level} { lappend high_pins "$name on [$layer getName]" }
      set side [side_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$wanted eq ""} {
        lappend wrong "$name has no side in the plan"
      } elseif {$side ne $wanted} {
        lappend wrong "$name is on the $side edge, planned $wanted"
      }
    }
  }
}
report pin-sides [expr {![llength $wrong]}] \
  "[expr {$pin_shapes - [llength $wrong]}] of $pin_shapes signal pin shapes on their planned edges" $wrong

# macros
# The regions are coarse: east of the core's middle, the south third, and a
# centre clear of the west and north edges by 20 um.
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set south_limit [expr {[$core yMin] + [$core dy] / 3}]
set margin [ord::microns_to_dbu 20]
set wrong {}
set wrong_orientation {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {master rule} $spec_macros {
  set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  if {[llength $found] != [dict get $rule count]} {
    lappend wrong "[llength $found] instances of $master, planned [dict get $rule count]"
  }
  foreach inst $found {
    set name [$inst getName]
    lassign [dict get $boxes $name] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name is [$inst getPlacementStatus], not fixed"
    }
    switch [dict get $rule region] {
      east { set inside [expr {$x1 >= $core_mid_x && $x2 <= [$core xMax] && $y1 >= [$core yMin] && $y2 <= [$core yMax]}] }
      south { set inside [expr {$y1 < $south_limit && $y1 >= [$core yMin] && $x1 >= [$core xMin] && $x2 <= [$core xMax]}] }
      centre { set inside [expr {$x1 > [$core xMin] + $margin && $y1 >= $south_limit && $y2 < [$core yMax] - $margin}] }
    }
    if {!$inside} {
      lappend wrong [format "%s at (%.2f, %.2f) um is outside the %s region" $name [um $x1] [um $y1] [dict get $rule region]]
    }
    if {[$inst getOrient] ni [dict get $rule orientations]} {
      lappend wrong_orientation "$name is [$inst getOrient], allowed [dict get $rule orientations]"
    }
  }
}
foreach inst $macros {
  if {![dict exists $spec_macros [[$inst getMaster] getName]]} { lappend wrong "[$inst getName] is not in the plan" }
}
report macros [expr {![llength $wrong]}] \
  "[llength $macros] macros, [llength $wrong] off their planned count, region or fixed status" $wrong
report macro-orientation [expr {![llength $wrong_orientation]}] \
  "[expr {[llength $macros] - [llength $wrong_orientation]}] of [llength $macros] macros in their planned orientation" \
  $wrong_orientation

# keep-outs
# A macro's keep-out is its halo, which no standard cell may enter, and the
# pin channel in front of its pins (west in R0, east in MY), which no other
# macro may enter. Stacked macros touch edge to edge, so a macro in another's
# halo is allowed.
set wrong {}
set smallest_halo ""
set channel [ord::microns_to_dbu $spec_pin_channel]
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend wrong "$name has no halo"
    lappend keep_outs $name [list $x1 $y1 $x2 $y2]
  } else {
    set reach [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    if {$smallest_halo eq "" || $reach < $smallest_halo} { set smallest_halo $reach }
    if {$reach < $spec_halo} { lappend wrong "$name halo $reach um" }
    lappend keep_outs $name [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] \
                                  [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
  }
  if {[$inst getOrient] eq "MY"} {
    set front [list $x2 $y1 [expr {$x2 + $channel}] $y2]
  } else {
    set front [list [expr {$x1 - $channel}] $y1 $x1 $y2]
  }
  dict for {other box} $boxes {
    if {$other ne $name && [overlaps $front $box]} { lappend wrong "$other stands in the pin channel of $name" }
  }
}
set intruders 0
foreach inst $standard {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $cell $keep_out]} {
      incr intruders
      lappend wrong "[$inst getName] lies in the halo of $name"
    }
  }
}
report keep-outs [expr {![llength $wrong]}] \
  [format "%d standard cells in a halo, smallest halo %s um, limit %.1f um halo and %.1f um pin channel" \
    $intruders $smallest_halo $spec_halo $spec_pin_channel] $wrong

# routing layers
# Signal wires above the top layer are judged by the sign-off routing check,
# so only the flow's layer setting and the pins are checked here.
set wrong $high_pins
if {[level $max_routing_layer] > $top_level} {
  lappend wrong "the flow routes up to $max_routing_layer"
}
report routing-layers [expr {![llength $wrong]}] \
  "flow routes up to $max_routing_layer, [llength $high_pins] signal pin shapes above $top_layer, limit $top_layer" $wrong

# supply layers
set wrong {}
set counts {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    lappend wrong "no net $supply"
    continue
  }
  set pin_layers [expr {[dict exists $supply_pins $supply] ? [lsort -unique [dict get $supply_pins $supply]] : {}}]
  if {$pin_layers ne [list $spec_supply_pin_layer]} {
    lappend wrong "$supply pins on [expr {[llength $pin_layers] ? $pin_layers : {no layer}}], planned $spec_supply_pin_layer"
  }
  foreach layer_name $spec_supply_layers {
    set straps 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name && [$sbox getWireShapeType] eq "STRIPE"} {
          incr straps
        }
      }
    }
    lappend counts "$supply $layer_name $straps"
    if {$straps < 2} { lappend wrong "$supply has $straps straps on $layer_name" }
  }
}
report supply-layers [expr {![llength $wrong]}] \
  "straps [join $counts {, }], supply pins on $spec_supply_pin_layer, planned a mesh on [join $spec_supply_layers { and }]" $wrong

# reserved tracks
# Every reserved track needs a routing blockage over the die's full height,
# and no shape of the block may come within the layer's spacing of a wire on
# that track.
set reserved [$tech findLayer $spec_reserved_layer]
set keep_clear [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set tracks {}
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$index % $spec_reserved_period == 0} { lappend tracks $x }
  incr index
}
set tracks [lsort -integer $tracks]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set wrong [lmap x $tracks { expr {[dict exists $blocked $x] ? [continue] : "track at x [um $x] um has no blockage"} }]
set open_tracks [llength $wrong]

proc via_spans {via x} {
  global reserved
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $reserved} { lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
  }
  return $spans
}

set shapes {}
foreach net [$block getNets] {
  set owner [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        foreach span [via_spans $via [lindex [$sbox getViaXY] 0]] { lappend shapes $owner $span }
      } elseif {[$sbox getTechLayer] eq $reserved} {
        lappend shapes $owner [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach span [via_spans $via [lindex [$shape getViaXY] 0]] { lappend shapes $owner $span }
      } elseif {[$shape getTechLayer] eq $reserved} {
        lappend shapes $owner [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved} { lappend shapes [$bterm getName] [list [$box xMin] [$box xMax]] }
    }
  }
}
set on_track 0
foreach {owner span} $shapes {
  lassign $span x1 x2
  # first reserved track whose keep-clear zone ends east of the shape's west edge
  set low 0
  set high [llength $tracks]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] + $keep_clear <= $x1} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  if {$low < [llength $tracks] && [lindex $tracks $low] - $keep_clear < $x2} {
    incr on_track
    lappend wrong [format "%s has a %s shape at x %.3f to %.3f um on the track at %.3f um" \
      $owner $spec_reserved_layer [um $x1] [um $x2] [um [lindex $tracks $low]]]
  }
}
report reserved-tracks [expr {![llength $wrong]}] \
  [format "%d of %d reserved %s tracks blocked, %d of %d %s shapes on a reserved track, limit 0" \
    [expr {[llength $tracks] - $open_tracks}] [llength $tracks] $spec_reserved_layer $on_track \
    [expr {[llength $shapes] / 2}] $spec_reserved_layer] $wrong

# threshold voltages
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
report slvt-share [expr {$cells > 0 && $share <= $spec_slvt_share}] \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $spec_slvt_share}]]

# banned cells
set details {}
dict for {name instances} $banned {
  lappend details "[llength $instances] $name ([banned_cell $name]), first [lindex $instances 0]"
}
report banned-cells [expr {!$banned_count}] "$banned_count banned cells, limit 0" $details

if {$misses} {
  puts "check_layout: $misses misses in $database"
  exit 1
}
puts "check_layout: pass, $database"
