source flow/settings.tcl

# design
# The placed database by default, or the DEF named by FLOORPLAN_DEF, read over
# the kit's LEFs.
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
if {$def_file eq ""} {
  read_db $build/3_place.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def_file
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "miss: $text"
}

proc pass {text} {
  puts "ok: $text"
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# targets of the specification
set spec_utilization 0.52
set spec_utilization_tolerance 0.02
set spec_aspect 1.5
set spec_halo 2.0
set spec_pin_channel 6.0
set spec_chains 16
set spec_top_signal_layer M7
set spec_supply_pin_layer M9
set spec_reserved_period 3
set spec_macros {
  fakeram_256x128 {count 4 region east orientations R0}
  fakeram_256x64 {count 1 region east orientations R0}
  fakeram7_64x28 {count 4 region centre orientations {R0 MY}}
  fakeram7_64x256 {count 1 region south orientations {R0 MY}}
  fakeregfile_64x64 {count 2 region south orientations {R0 MY}}
}
set spec_pin_sides {
  north {cmd_* gpu_clk gpu_rst_n}
  east {ld_*}
  south {axi_* fabric_clk fabric_rst_n}
  west {scan_*}
}

# flow settings
foreach {name value} [list target_utilization $spec_utilization core_aspect $spec_aspect \
                        max_routing_layer $spec_top_signal_layer reserved_layer $spec_top_signal_layer \
                        reserved_period $spec_reserved_period scan_chains $spec_chains] {
  if {[set $name] != $value} {
    miss "setting $name is [set $name], the specification asks for $value"
  }
}
if {$macro_halo < $spec_halo} { miss "setting macro_halo $macro_halo um is below $spec_halo um" }
if {$pin_channel < $spec_pin_channel} { miss "setting pin_channel $pin_channel um is below $spec_pin_channel um" }

# outline
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $spec_aspect) > 0.01 * $spec_aspect} {
  miss [format "core %.2f x %.2f um has height/width %.3f, not %.2f" $core_width $core_height $aspect $spec_aspect]
} else {
  pass [format "core %.2f x %.2f um, height/width %.3f" $core_width $core_height $aspect]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr taps
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNATIE}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set line [format "utilization %.1f%% (%d cells and %d taps, %.0f um2; %d macros, %.0f um2)" \
  [expr {100 * $utilization}] $cells $taps $cell_area [llength $macros] $macro_area]
if {abs($utilization - $spec_utilization) > $spec_utilization_tolerance} {
  miss "$line, target [expr {100 * $spec_utilization}]% within [expr {100 * $spec_utilization_tolerance}] points"
} else {
  pass $line
}

# macros
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set south_limit [expr {[$core yMin] + [$core dy] / 3}]
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
} else {
  set grid 1
}
set macro_misses $misses
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {master rule} $spec_macros {
  set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  if {[llength $found] != [dict get $rule count]} {
    miss "[llength $found] instances of $master, the plan has [dict get $rule count]"
  }
  foreach inst $found {
    set name [$inst getName]
    lassign [dict get $boxes $name] x1 y1 x2 y2
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$orientation ni [dict get $rule orientations]} {
      miss "$name orientation $orientation, allowed [dict get $rule orientations]"
    }
    if {$x1 % $grid || $y1 % $grid} {
      miss "$name at ([um $x1], [um $y1]) is off the manufacturing grid"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      miss "$name lies outside the core"
    }
    switch [dict get $rule region] {
      east { set inside [expr {$x1 >= $core_mid_x}] }
      south { set inside [expr {$y1 < $south_limit && $x2 <= [$core xMax]}] }
      centre { set inside [expr {$x1 > [$core xMin] + [ord::microns_to_dbu 20] && $y1 >= $south_limit && $y2 < [$core yMax] - [ord::microns_to_dbu 20]}] }
    }
    if {!$inside} {
      miss "$name at ([um $x1], [um $y1]) is outside the [dict get $rule region] region"
    }

    # halo
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      miss "$name has no halo"
      set reach 0
    } else {
      set reach [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
      if {[um $reach] < $spec_halo} {
        miss "$name halo [um $reach] um is below $spec_halo um"
      }
    }

    # The pins are on the west edge in R0 and on the east edge in MY, and no
    # other macro may stand within the pin channel in front of them.
    set channel [ord::microns_to_dbu $spec_pin_channel]
    if {$orientation eq "R0"} {
      set front [list [expr {$x1 - $channel}] $y1 $x1 $y2]
    } else {
      set front [list $x2 $y1 [expr {$x2 + $channel}] $y2]
    }
    dict for {other box} $boxes {
      if {$other ne $name && [overlaps $front $box]} {
        miss "$other stands in the pin channel of $name"
      }
    }
  }
}
dict for {name box} $boxes {
  dict for {other other_box} $boxes {
    if {$name < $other && [overlaps $box $other_box]} { miss "$name overlaps $other" }
  }
}
if {$misses == $macro_misses} {
  pass "[llength $macros] macros placed, oriented and spaced as planned"
}

# keep-outs
# No standard cell may lie inside a macro or its halo.
set keep_outs {}
foreach inst $macros {
  set box [dict get $boxes [$inst getName]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
  }
  lappend keep_outs [$inst getName] $box
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $cell $keep_out]} {
      incr intruders
      if {$intruders <= 5} { miss "[$inst getName] lies in the keep-out of $name" }
    }
  }
}
if {!$intruders} { pass "no standard cell in a macro keep-out" }
set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]]
if {$unplaced} { miss "$unplaced instances are not placed" }

# pins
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
set wrong_side 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$type in {POWER GROUND}} {
        if {$layer ne $spec_supply_pin_layer} { miss "supply pin $name on $layer, not $spec_supply_pin_layer" }
        continue
      }
      incr signal_pins
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]} {
        miss "pin $name on $layer, above $spec_top_signal_layer"
      }
      set side [side_of $shape]
      set wanted ""
      foreach {edge patterns} $spec_pin_sides {
        foreach pattern $patterns {
          if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
      }
      if {$wanted eq ""} {
        miss "pin $name has no side in the plan"
      } elseif {$side ne $wanted} {
        incr wrong_side
        miss "pin side: $name is on the $side edge, the plan puts it $wanted"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} { miss "no $supply pin" }
}
if {!$wrong_side} { pass "$signal_pins signal pin shapes on their planned edges" }

# signal layers
# Signal wires must stay at or below the top signal layer, and supply wires
# above it only on M8 and M9.
set top_level [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [$wire getLayers] {
    if {[$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
if {$high_wires} { miss "$high_wires signal wires above $spec_top_signal_layer" } else { pass "no signal wire above $spec_top_signal_layer" }

# reserved tracks
set reserved [$tech findLayer $spec_top_signal_layer]
# A shape must keep the layer's spacing from a wire on a reserved track.
set half_width [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set track_x {}
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$index % $spec_reserved_period == 0} { lappend track_x $x }
  incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $spec_top_signal_layer
      && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set open_tracks [llength [lmap x $track_x { expr {[dict exists $blocked $x] ? [continue] : $x} }]]
if {$open_tracks} {
  miss "$open_tracks of [llength $track_x] reserved $spec_top_signal_layer tracks have no routing blockage"
} else {
  pass "[llength $track_x] reserved $spec_top_signal_layer tracks blocked"
}

# Every shape on the reserved layer, supply straps and vias included, must
# keep off the reserved tracks.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $reserved} {
            lappend shapes [$net getName] [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $reserved} {
        lappend shapes [$net getName] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $reserved in [$wire getLayers]} {
    miss "signal net [$net getName] has wires on $spec_top_signal_layer, which this check does not trace yet"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved} { lappend shapes [$bterm getName] [list [$box xMin] [$box xMax]] }
    }
  }
}
set sorted_tracks [lsort -integer $track_x]
set on_track 0
foreach {owner span} $shapes {
  lassign $span x1 x2
  # first reserved track at or right of the shape's west edge less a half width
  set low 0
  set high [llength $sorted_tracks]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $sorted_tracks $middle] + $half_width <= $x1} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  if {$low < [llength $sorted_tracks] && [lindex $sorted_tracks $low] - $half_width < $x2} {
    incr on_track
    if {$on_track <= 5} {
      miss "$owner has a $spec_top_signal_layer shape at x [um $x1] to [um $x2] um on a reserved track"
    }
  }
}
if {!$on_track} { pass "[expr {[llength $shapes] / 2}] $spec_top_signal_layer shapes, none on a reserved track" }

# scan
set plain 0
set scan_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {DFF*} $name] || [string match {DHL*} $name] || [string match {DLL*} $name]} { incr plain }
  if {[string match {SDF*} $name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} { miss "[$inst getName] has an open scan enable" }
  }
}
if {$plain} { miss "$plain flip-flops are not scan flip-flops" } else { pass "$scan_flops scan flip-flops" }
puts "note: the $spec_chains scan chains are not stitched at this stage, so chain count and balance are not checked"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
