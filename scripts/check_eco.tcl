source scripts/layout_limits.tcl

foreach name {ECO_FROZEN_DB ECO_DB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name names no database"
  }
}

# The frozen database is the session's, the ECO database a second one.
read_db $::env(ECO_FROZEN_DB)
set frozen_block [ord::get_db_block]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco_block [[$eco_db getChip] getBlock]

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} { dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]] }
  }
  return $cells
}
set frozen [logic_cells $frozen_block]
set eco [logic_cells $eco_block]

# changes
# An instance counts as changed when it is added, removed or given another
# master. A cell that only moves, as legalization does beside a resized one,
# is counted apart and not held to the limit.
set added {}
set removed {}
set resized {}
set moved 0
dict for {name before} $frozen {
  if {![dict exists $eco $name]} {
    lappend removed $name
    continue
  }
  set after [dict get $eco $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend resized "$name [lindex $before 0] to [lindex $after 0]"
  } elseif {[lrange $before 1 2] ne [lrange $after 1 2]} {
    incr moved
  }
}
dict for {name after} $eco {
  if {![dict exists $frozen $name]} { lappend added "$name [lindex $after 0]" }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]
set share [expr {double($changed) / [dict size $frozen]}]

set misses 0
set line [format "%.2f%% of %d instances (%d added, %d removed, %d resized; %d only moved), limit %.0f%%" \
  [expr {100 * $share}] [dict size $frozen] [llength $added] [llength $removed] [llength $resized] $moved \
  [expr {100 * $eco_changed_share}]]
if {$share <= $eco_changed_share} {
  puts "pass: eco-change-share: $line"
} else {
  incr misses
  puts "miss: eco-change-share: $line"
}
foreach example [concat [lrange $added 0 1] [lrange $removed 0 1] [lrange $resized 0 1]] {
  puts "  $example"
}

# banned cells after the update
set banned {}
dict for {name after} $eco {
  if {[banned_cell [lindex $after 0]] ne ""} { dict lappend banned [lindex $after 0] $name }
}
set count [llength [concat {*}[dict values $banned]]]
if {$count} {
  incr misses
  puts "miss: eco-banned-cells: $count banned cells, limit 0"
} else {
  puts "pass: eco-banned-cells: 0 banned cells, limit 0"
}
dict for {master names} $banned {
  puts "  [llength $names] $master ([banned_cell $master]), first [lindex $names 0]"
}

# macros, pins and outline as frozen
set macros 0
set moved_macros {}
foreach inst [$frozen_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set twin [$eco_block findInst [$inst getName]]
  if {$twin eq "NULL" || [$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
    lappend moved_macros [$inst getName]
  }
}
if {[llength $moved_macros]} {
  incr misses
  puts "miss: eco-macros: [llength $moved_macros] of $macros macros moved, turned or gone, first [lindex $moved_macros 0]"
} else {
  puts "pass: eco-macros: $macros macros at their frozen place and orientation"
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set frozen_pins [pin_shapes $frozen_block]
set eco_pins [pin_shapes $eco_block]
set changed_pins {}
foreach name [lsort -unique [concat [dict keys $frozen_pins] [dict keys $eco_pins]]] {
  if {![dict exists $frozen_pins $name] || ![dict exists $eco_pins $name] || [dict get $frozen_pins $name] ne [dict get $eco_pins $name]} {
    lappend changed_pins $name
  }
}
if {[llength $changed_pins]} {
  incr misses
  puts "miss: eco-pins: [llength $changed_pins] pins added, removed or reshaped, first [lindex $changed_pins 0]"
} else {
  puts "pass: eco-pins: [dict size $frozen_pins] pins as frozen"
}

proc outline {block} {
  set found {}
  foreach rect [list [$block getDieArea] [$block getCoreArea]] {
    lappend found [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  return $found
}
if {[outline $frozen_block] ne [outline $eco_block]} {
  incr misses
  puts "miss: eco-outline: die and core [outline $eco_block], frozen [outline $frozen_block]"
} else {
  puts "pass: eco-outline: die and core as frozen"
}

if {$misses} {
  puts "check_eco: $misses misses in $::env(ECO_DB) against $::env(ECO_FROZEN_DB)"
  exit 1
}
puts "check_eco: pass, $::env(ECO_DB) against $::env(ECO_FROZEN_DB)"
