proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

source flow/settings.tcl
set abstract [setting VIEWS_LEF]
set work [setting VIEWS_WORK]
if {![file isfile $abstract] || [file size $abstract] == 0} { error "no abstract at $abstract" }
file mkdir $work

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

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} { error "$abstract has no macro $design" }
set reserved [$tech findLayer $reserved_layer]
set pitch [$reserved getPitch]
set width [$master getWidth]
set height [$master getHeight]

# test top
# The block is placed in a die that leaves a margin on every side. The top's
# tracks are the kit's from the die's corner, and the block's west edge is
# on a multiple of three M7 pitches, so the top's reserved tracks, every
# third from the west edge, fall on the block's. The routing cells (tiles)
# of the guides below are one reserved period wide, so each column of tiles
# holds exactly one reserved track, and the die is a whole number of tiles.
set period [expr {$reserved_period * $pitch}]
set tile_width $period
set tile_height [expr {30 * $period}]
set side [expr {15 * $period}]
set margin [expr {2 * $tile_height}]
set die_width [expr {int(ceil(double($width + 2 * $side) / $tile_width)) * $tile_width}]
set die_height [expr {int(ceil(double($height + 2 * $margin) / $tile_height)) * $tile_height}]
set def [open $work/test_top.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN test_top ;\nUNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;"
puts $def "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $def "COMPONENTS 1 ;\n- u_block $design + FIXED ( $side $margin ) N ;\nEND COMPONENTS\nEND DESIGN"
close $def
read_def $work/test_top.def
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# cross-core nets
# The top's reserved tracks are every third M7 track from its west edge. The
# test top routes a net from the north edge to the south edge on every
# reserved track over the block, so the block must leave each of them open.
# Every hundredth net has its pins one track east (north) and one track west
# (south) of its reserved track, so it must jog in the margins and cannot
# take the other tracks over the block.
set half_width [expr {[$reserved getWidth] / 2}]
set pin_depth [expr {4 * $pitch}]
set tracks {}
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
  if {$index % $reserved_period == 0 && $x - $half_width >= $side && $x + $half_width <= $side + $width} { lappend tracks $x }
  incr index
}
set nets {}
set jogged 0
foreach x $tracks {
  set index [llength $nets]
  set net [odb::dbNet_create $block cross_$index]
  $net setSigType SIGNAL
  set offsets {north 0 south 0}
  if {$index % 100 == 50} {
    set offsets {north 1 south -1}
    incr jogged
  }
  foreach {edge low high} [list north [expr {$die_height - $pin_depth}] $die_height south 0 $pin_depth] {
    set bterm [odb::dbBTerm_create $net cross_${index}_$edge]
    $bterm setIoType [expr {$edge eq "north" ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    set center [expr {$x + [dict get $offsets $edge] * $pitch}]
    odb::dbBox_create $bpin $reserved [expr {$center - $half_width}] $low [expr {$center + $half_width}] $high
    $bpin setPlacementStatus FIRM
  }
  lappend nets [$net getName]
}

# routing blockages
# Beside the block, M6 and M7 are blocked up to the wide-metal spacing from
# its first and last reserved track, so no net can pass round the block. The
# nets are routed on M6 and M7 only, so none can cross the block above M7.
set layers {M6 M7}
set wide_spacing [$reserved getSpacing $tile_width $tile_height]
set west [expr {[lindex $tracks 0] - $half_width - $wide_spacing}]
set east [expr {[lindex $tracks end] + $half_width + $wide_spacing}]
foreach layer $layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $west $die_height
  odb::dbObstruction_create $block [$tech findLayer $layer] $east 0 $die_width $die_height
}

# guides
# OpenROAD's global router widens a macro's obstructions by the layer's
# spacing, so it sees no room on the reserved tracks between the abstract's
# M7 strips. Each net therefore gets its guides here instead: the column of
# tiles along its pins, and for a jogged net the tiles of the margins between
# its pin columns and its reserved track on M6 and M7. The detailed router then
# works against the abstract as it is.
proc column {x} { expr {$x / $::tile_width} }
set rows [expr {$die_height / $tile_height}]
set margin_rows [expr {$margin / $tile_height}]
set guides [open $work/test_top.guide w]
foreach name $nets x $tracks {
  set net [$block findNet $name]
  set pins {}
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set pins [lindex [split [$bterm getName] _] end] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set cells {}
  for {set row 0} {$row < $rows} {incr row} { dict set cells [list [column $x] $row M7] 1 }
  foreach {edge first last} [list south 0 $margin_rows north [expr {$rows - $margin_rows}] $rows] {
    if {[dict get $pins $edge] == $x} continue
    for {set row $first} {$row < $last} {incr row} {
      foreach layer $layers {
        foreach col [lsort -unique [list [column [dict get $pins $edge]] [column $x]]] { dict set cells [list $col $row $layer] 1 }
      }
    }
  }
puts $guides "$name\n("
  foreach cell [dict keys $cells] {
    lassign $cell col row layer
    puts $guides "[expr {$col * $tile_width}] [expr {$row * $tile_height}] [expr {($col + 1) * $tile_width}] [expr {($row + 1) * $tile_height}] $layer"
  }
  puts $guides ")"
}
close $guides

# route
set_thread_count $threads
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
read_guides $work/test_top.guide
detailed_route -output_drc $work/drt_violations.rpt -droute_end_iter 5 -verbose 1
write_db $work/test_top.odb

if {![file exists $work/drt_violations.rpt]} { error "the router wrote no violation report" }
set stream [open $work/drt_violations.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
report route-violations [expr {$violations == 0}] "$violations router violations after detailed route, limit 0"

# wires over the block
# Over the block a net may lie only on M7 on a reserved track, and its
# shapes on its own reserved track must run the block's full height.
set y1 $margin
set y2 [expr {$margin + $height}]
set wrong {}
set crossing 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend wrong "$name has no wire"
    continue
  }
  set spans {}
  set strays {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        if {$vy > $y1 && $vy < $y2} { lappend strays "via at ([ord::dbu_to_microns $vx], [ord::dbu_to_microns $vy])" }
        continue
      }
      if {[$shape yMax] <= $y1 || [$shape yMin] >= $y2} continue
      set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {[$shape getTechLayer] ne $reserved || $center ni $tracks} {
        lappend strays [format "%s at x %.3f um" [[$shape getTechLayer] getName] [ord::dbu_to_microns $center]]
        continue
      }
      dict lappend spans $center [list [$shape yMin] [$shape yMax]]
    }
  }
  if {[llength $strays]} {
    lappend wrong "$name has [join $strays {, }] over the block"
  }
  set track [lindex $tracks [lsearch -exact $nets $name]]
  set reach $y1
  if {[dict exists $spans $track]} {
    foreach interval [lsort -integer -index 0 [dict get $spans $track]] {
      lassign $interval low high
      if {$low <= $reach} { set reach [expr {max($reach, $high)}] }
    }
  }
  if {$reach >= $y2} {
    incr crossing
  } else {
    lappend wrong [format "%s does not cross the block on its reserved track at x %.3f um" $name [ord::dbu_to_microns $track]]
  }
}
report crossing-wires [expr {![llength $wrong]}] \
  "$crossing of [llength $nets] nets ($jogged with jogs in the margins) cross the block on their own reserved M7 track, and nothing else of them lies over the block" $wrong

if {$misses} {
  puts "check_test_top: $misses misses with $abstract"
  exit 1
}
puts "check_test_top: pass, $abstract"
