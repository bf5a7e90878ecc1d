proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

source flow/settings.tcl
set abstract [setting VIEWS_LEF]
set def [setting VIEWS_DEF]
foreach file [list $abstract $def] {
  if {![file isfile $file] || [file size $file] == 0} { error "no file at $file" }
}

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

# final layout, then the abstract as a master of its own
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set master [$db findMaster $design]
if {$master eq "NULL"} { error "$abstract has no macro $design" }
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$die dx]
set height [$die dy]
proc um {value} { ord::dbu_to_microns $value }

# size
report size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  [format "abstract %.3f x %.3f um, final DEF die %.3f x %.3f um" \
    [um [$master getWidth]] [um [$master getHeight]] [um $width] [um $height]]

# pins
# Each pin is given as its set of shapes, layer and rectangle in the block's
# own coordinates, and the edge that its shapes touch.
proc side_of {shapes} {
  global width height
  set sides {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$y2 >= $height} { lappend sides north } elseif {$y1 <= 0} { lappend sides south } \
      elseif {$x2 >= $width} { lappend sides east } elseif {$x1 <= 0} { lappend sides west } else { lappend sides inside }
  }
  lsort -unique $sides
}

set layout_pins {}
set layout_types {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  dict set layout_pins [$bterm getName] [lsort $shapes]
  dict set layout_types [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}

set abstract_pins {}
set abstract_types {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set abstract_pins [$mterm getName] [lsort $shapes]
  dict set abstract_types [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}

set wrong {}
set signal_pins 0
dict for {name shapes} $layout_pins {
  if {[lindex [dict get $layout_types $name] 1] in {POWER GROUND}} continue
  incr signal_pins
  if {![dict exists $abstract_pins $name]} {
    lappend wrong "$name is missing"
    continue
  }
  if {[dict get $abstract_types $name] ne [dict get $layout_types $name]} {
    lappend wrong "$name is [dict get $abstract_types $name], the layout has [dict get $layout_types $name]"
  }
  set side [side_of $shapes]
  set abstract_side [side_of [dict get $abstract_pins $name]]
  if {[llength $side] != 1 || $side eq "inside"} { lappend wrong "$name lies on $side in the layout, not on one edge" }
  if {$abstract_side ne $side} {
    lappend wrong "$name is on the $abstract_side edge, the layout has $side"
  } elseif {[dict get $abstract_pins $name] ne $shapes} {
    lappend wrong "$name is [join [dict get $abstract_pins $name] {, }], the layout has [join $shapes {, }]"
  }
}
dict for {name shapes} $abstract_pins {
  if {![dict exists $layout_pins $name]} { lappend wrong "$name is not a port of the layout" }
}
report pins [expr {![llength $wrong]}] \
  "[expr {$signal_pins - [llength $wrong]}] of $signal_pins signal pins equal to the final DEF in direction, layer, edge and shape" $wrong

# supply pins
# The pins of each supply are its straps on M8 and M9, and every shape of the
# supply on those layers, vias included, lies within them.
set supply_layers {M8 M9}
set wrong {}
set counts {}
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $abstract_pins $net]} {
    lappend wrong "$net is missing"
    continue
  }
  if {[lindex [dict get $abstract_types $net] 1] ne $use} { lappend wrong "$net is not a $use pin" }
  set straps {}
  set others {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] in $supply_layers} {
            lappend others [list [[$shape getTechLayer] getName] [expr {$vx + [$shape xMin] - $x0}] [expr {$vy + [$shape yMin] - $y0}] \
              [expr {$vx + [$shape xMax] - $x0}] [expr {$vy + [$shape yMax] - $y0}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $supply_layers} {
        lappend straps [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      }
    }
  }
  set pins [dict get $abstract_pins $net]
  if {[lsort $straps] ne $pins} {
    lappend wrong "$net has [llength $pins] pin shapes, the layout [llength $straps] straps on [join $supply_layers { and }]"
  }
  set outside 0
  foreach shape $others {
    lassign $shape layer x1 y1 x2 y2
    set inside 0
    foreach pin $pins {
      lassign $pin pin_layer px1 py1 px2 py2
      if {$pin_layer eq $layer && $px1 <= $x1 && $py1 <= $y1 && $px2 >= $x2 && $py2 >= $y2} { set inside 1; break }
    }
    if {!$inside} {
      incr outside
      if {$outside <= 5} { lappend wrong "$net via shape $shape lies outside its pins" }
    }
  }
  set layers [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  if {$layers ne $supply_layers} { lappend wrong "$net pins on [join $layers { and }]" }
  lappend counts "$net [llength $pins] ([llength $others] via shapes within)"
}
report supply-pins [expr {![llength $wrong]}] \
  "straps on [join $supply_layers { and }] as pins: [join $counts {, }]" $wrong

# obstructions
set reserved [$tech findLayer $reserved_layer]
set signal_layers {}
for {set level 1} {$level <= [$reserved getRoutingLevel]} {incr level} {
  lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layers [lsort [dict keys $obstructions]]
set open_layers {}
foreach layer [lrange $signal_layers 0 end-1] {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      if {$box eq [list 0 0 $width $height]} { set covered 1 }
    }
  }
  if {!$covered} { lappend open_layers $layer }
}
report obstruction-layers [expr {$layers eq [lsort $signal_layers] && ![llength $open_layers]}] \
  "obstructions on [join $layers { }], planned on [join $signal_layers { }]; layers below $reserved_layer not covered over the whole block: [expr {[llength $open_layers] ? [join $open_layers { }] : {none}}]"

# reserved tracks
# A wire on a reserved track must keep the layer's spacing from every shape
# of the abstract on that layer, and every other track is covered over the
# block's full height.
set keep_clear [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set tracks {}
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$index % $reserved_period == 0} { lappend tracks [expr {$x - $x0}] }
  incr index
}
set tracks [lsort -integer $tracks]
set shapes [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]
dict for {name pin_shapes} $abstract_pins {
  foreach shape $pin_shapes {
    if {[lindex $shape 0] eq $reserved_layer} { lappend shapes [lrange $shape 1 end] }
  }
}
set wrong {}
set blocked {}
foreach shape $shapes {
  lassign $shape x1 y1 x2 y2
  foreach x $tracks {
    if {$x - $keep_clear < $x2 && $x1 < $x + $keep_clear} {
      dict set blocked $x 1
      lappend wrong [format "track at x %.3f um is obstructed by %.3f %.3f %.3f %.3f" [um $x] [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
}
proc open_gap {low high} {
  global tracks keep_clear
  if {$high <= $low} { return 0 }
  expr {![llength [lmap x $tracks { expr {$x - $keep_clear <= $low && $high <= $x + $keep_clear ? $x : [continue]} }]]}
}
set edge 0
foreach shape [lsort -integer -index 0 $shapes] {
  lassign $shape x1 y1 x2 y2
  if {$y1 > 0 || $y2 < $height} continue
  if {[open_gap $edge $x1]} {
    lappend wrong [format "M7 from x %.3f to %.3f um is open and holds no reserved track" [um $edge] [um $x1]]
  }
  set edge [expr {max($edge, $x2)}]
}
if {[open_gap $edge $width]} {
  lappend wrong [format "M7 from x %.3f um to the east edge is open and holds no reserved track" [um $edge]]
}
report reserved-tracks [expr {![llength $wrong]}] \
  [format "%d of %d reserved %s tracks open, every other track covered by %d full-height obstructions" \
    [expr {[llength $tracks] - [dict size $blocked]}] [llength $tracks] $reserved_layer \
    [llength [lmap shape $shapes { expr {[lindex $shape 1] <= 0 && [lindex $shape 3] >= $height ? 1 : [continue]} }]]] $wrong

# widest M7 shape
# The strips are checked by routers as wires of the layer's width
# (DESIGNRULEWIDTH), which holds only while no M7 shape of the layout is
# wider than that.
set rule_width [lsort -unique [lmap box [$master getObstructions] { expr {[$box getTechLayer] eq $reserved ? [$box getDesignRuleWidth] : [continue]} }]]
proc across {layer box} {
  expr {[$layer getDirection] eq "VERTICAL" ? [$box xMax] - [$box xMin] : [$box yMax] - [$box yMin]}
}
set widest 0
set widest_owner ""
proc widen {owner size} {
  global widest widest_owner
  if {$size > $widest} {
    set widest $size
    set widest_owner $owner
  }
}
proc via_width {owner via} {
  global reserved
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $reserved} { widen $owner [across $reserved $box] }
  }
}
foreach net [$block getNets] {
  set owner [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        via_width $owner [expr {$via eq "NULL" ? [$box getBlockVia] : $via}]
      } elseif {[$box getTechLayer] eq $reserved} {
        widen $owner [across $reserved $box]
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
        via_width $owner [expr {$via eq "NULL" ? [$shape getVia] : $via}]
      } elseif {[$shape getTechLayer] eq $reserved} {
        widen $owner [across $reserved $shape]
      }
    }
  }
}
report reserved-rule-width [expr {[llength $rule_width] == 1 && $rule_width > 0 && $widest <= $rule_width}] \
  [format "%s strips with design-rule width %s um, widest %s shape of the layout %.3f um (%s)" \
    $reserved_layer [join [lmap value $rule_width { um $value }] {, }] $reserved_layer [um $widest] $widest_owner]

if {$misses} {
  puts "check_abstract: $misses misses in $abstract"
  exit 1
}
puts "check_abstract: pass, $abstract against $def"
