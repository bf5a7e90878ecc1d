source flow/settings.tcl
source scripts/layout_limits.tcl

set fault $::env(LAYOUT_FAULT)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

proc first_of {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { return $inst }
  }
  error "no instance of $master_name"
}

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# The pin keeps its net and size and gets a new shape.
proc move_pin {name layer_name x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

switch $fault {
  small_core {
    # 20% less core height, so both the aspect and the utilization move
    set rect [odb::Rect]
    $rect init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 8 * [$core dy] / 10}]
    $block setCoreArea $rect
  }
  large_core {
    # 10% more core height, so the utilization falls below the final bound
    set rect [odb::Rect]
    $rect init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 11 * [$core dy] / 10}]
    $block setCoreArea $rect
  }
  pin_side {
    lassign [pin_box ld_req_valid] x1 y1 x2 y2 layer
    move_pin ld_req_valid $layer [$die xMin] $y1 [expr {[$die xMin] + $x2 - $x1}] $y2
  }
  pin_layer {
    lassign [pin_box cmd_valid] x1 y1 x2 y2
    move_pin cmd_valid M8 $x1 $y1 $x2 $y2
  }
  orientation {
    # mirrored in place, so only the orientation changes
    set bank [$block findInst u_header_bank0.macro]
    set before [[$bank getBBox] xMin]
    $bank setPlacementStatus PLACED
    $bank setOrient MY
    $bank setPlacementStatus FIRM
    move_macro $bank [expr {$before - [[$bank getBBox] xMin]}] 0
  }
  macro_region {
    set bank [$block findInst u_header_bank1.macro]
    move_macro $bank [expr {[$core xMin] + [ord::microns_to_dbu 30] - [[$bank getBBox] xMin]}] 0
  }
  keep_out {
    # the lookahead memory 3 um east, into the pin channel of the bank beside it
    move_macro [first_of fakeram7_64x256] [ord::microns_to_dbu 3] 0
  }
  supply_strap {
    set net [$block findNet VDD]
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} { lappend straps $sbox }
      }
    }
    foreach sbox $straps { odb::dbSBox_destroy $sbox }
    puts "removed [llength $straps] VDD straps on M8"
  }
  reserved_track {
    # a 5 um M7 wire, with its via from M6, on the reserved track nearest the core's centre
    set layer [$tech findLayer $spec_reserved_layer]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set index 0
    set track ""
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$index % $spec_reserved_period == 0 && ($track eq "" || abs($x - $middle) < abs($track - $middle))} {
        set track $x
      }
      incr index
    }
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set wire [odb::dbWire_create [$block findNet ld_req_valid]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint $track $y
    $encoder addTechVia [$tech findVia VIA67]
    $encoder addPoint $track [expr {$y + [ord::microns_to_dbu 5]}]
    $encoder end
    puts "wire of ld_req_valid at x [ord::dbu_to_microns $track] um"
  }
  slvt {
    # combinational cells to their SLVT twins until 40% of the cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      lappend cells $inst
      if {[string match {*_SL} [$master getName]]} { incr slvt }
    }
    foreach inst $cells {
      if {$slvt > 0.40 * [llength $cells]} break
      set name [[$inst getMaster] getName]
      if {![regexp {^(\w+_ASAP7_75t_)[LR]$} $name -> stem] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL" || [banned_cell [$twin getName]] ne ""} continue
      $inst swapMaster $twin
      incr slvt
    }
    puts "$slvt of [llength $cells] cells SLVT"
  }
  banned {
    [first_of SDFHx1_ASAP7_75t_L] swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
    # any inverter of x1 or more to the banned xp33 of its threshold voltage
    set inverter ""
    foreach inst [$block getInsts] {
      if {[regexp {^INVx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        set inverter $inst
        break
      }
    }
    if {$inverter eq ""} { error "break_layout.tcl, no inverter of x1 or more" }
    $inverter swapMaster [$db findMaster INVxp33_ASAP7_75t_$vt]
  }
  eco_resize {
    # every eighth cell to another threshold voltage, 12.5% of the cells
    set index 0
    set resized 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      incr index
      if {$index % 8 || ![regexp {^(\w+_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} continue
      set twin [$db findMaster ${stem}[expr {$vt eq "L" ? "R" : "L"}]]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr resized
    }
    puts "$resized of $index cells resized"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(LAYOUT_BAD)
