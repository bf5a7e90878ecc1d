proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set design tile_prefetch
set views [setting VIEWS_DIR]
set corner [setting VIEWS_CORNER]
set work [setting VIEWS_WORK]
set liberty $views/${design}_$corner.lib
set reference $views/${design}_$corner.clocks
set lef $views/$design.lef
source scripts/views_limits.tcl
set ports_table [toml_tables [setting VIEWS_LIMITS] timing.port]
set clocks_table [toml_tables [setting VIEWS_LIMITS] timing.clock]
set allowed [toml_tables [setting VIEWS_CONFIG] allow]
foreach file [list $liberty $reference $lef] {
  if {![file isfile $file] || [file size $file] == 0} { error "no view at $file" }
}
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

# port clocks (interface specification, Ports)
# A scan port runs on the clock of the register at its end of the chain.
set spec_port_clocks {
  cmd_* gpu_clk
  ld_* gpu_clk
  gpu_rst_n gpu_clk
  axi_* fabric_clk
  fabric_rst_n fabric_clk
  scan_in* {gpu_clk fabric_clk}
  scan_out* {gpu_clk fabric_clk}
}
set clock_ports {gpu_clk fabric_clk}
set supply_ports {VDD VSS}

# Inputs that the functional mode holds by case analysis, and the ports that
# the sign-off configuration lists as unread or constant, have no arc.
set no_arc {scan_en}
foreach entry $allowed {
  if {[dict get $entry what] in {unread_input constant_output}} { lappend no_arc {*}[dict get $entry names] }
}

# pins of the abstract
set pins {}
set stream [open $lef]
while {[gets $stream line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin ""
  } elseif {[regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
    dict set pins $pin [string tolower $direction]
  }
}
close $stream

# mean clock arrival beside the model
set mean {}
set stream [open $reference]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+) ([-0-9.]+)$} $line -> clock value]} { dict set mean $clock $value }
}
close $stream
report clock-reference [expr {[lsort [dict keys $mean]] eq [lsort $clock_ports]}] \
  "mean register arrival [join [lmap {clock value} $mean { format "%s %.1f ps" $clock $value }] {, }] from [file tail $reference]"

# library
read_liberty $liberty
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell eq ""} { error "$liberty has no cell $design in library ${design}_$corner" }

# ports against the abstract
set ports {}
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    dict set buses [$port bus_name] [get_property $port direction]
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set ports [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set ports [$port name] [get_property $port direction]
    dict set buses [$port name] [get_property $port direction]
  }
}
$iterator finish
set wrong {}
dict for {pin direction} $pins {
  if {![dict exists $ports $pin]} {
    lappend wrong "$pin is missing"
  } elseif {$pin ni $supply_ports && [dict get $ports $pin] ne $direction} {
    lappend wrong "$pin is [dict get $ports $pin], the abstract has $direction"
  }
}
dict for {port direction} $ports {
  if {![dict exists $pins $port]} { lappend wrong "$port is not a pin of the abstract" }
}
report ports [expr {![llength $wrong]}] \
  "[dict size $ports] ports for the [dict size $pins] pins of the abstract" $wrong

# arcs
# A clock tree path arc has no start pin.
set arcs {}
set counts {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
  dict incr counts [$arc_set role]
}

# related clocks
set wrong {}
set related {}
dict for {port direction} $ports {
  if {$port in $supply_ports} continue
  set port_arcs [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
  if {$port in $clock_ports} {
    set roles [lsort -unique [lmap arc $port_arcs { lindex $arc 0 }]]
    if {$roles ne {{max clock tree path} {min clock tree path}}} { lappend wrong "$port has [join $roles {, }], not its clock tree paths" }
    continue
  }
  set wanted [lindex [lmap {pattern clock} $spec_port_clocks { expr {[string match $pattern $port] ? $clock : [continue]} }] 0]
  set check_roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  set clocks [lsort -unique [lmap arc $port_arcs { expr {[lindex $arc 0] in $check_roles ? [lindex $arc 1] : [continue]} }]]
  if {![llength $port_arcs]} {
    if {$port ni $no_arc} { lappend wrong "$port has no arc" }
  } elseif {$port in $no_arc} {
    lappend wrong "$port has arcs but is listed as held, unread or constant"
  } elseif {[llength $clocks] != 1} {
    lappend wrong "$port is related to [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}]"
  } elseif {$clocks ni $wanted} {
    lappend wrong "$port is related to $clocks, the interface specification has [join $wanted { or }]"
  } else {
    dict set related $port $clocks
  }
  if {$direction eq "input" && [llength $clocks] && [lsort [lsort -unique [lmap arc $port_arcs { lindex $arc 0 }]]] ne {hold setup}} {
    lappend wrong "$port lacks a setup or hold arc"
  }
}
report related-clocks [expr {![llength $wrong]}] \
  "[dict size $related] ports with arcs to their clock, [llength [lmap port $no_arc { expr {[dict exists $ports $port] ? $port : [continue]} }]] held, unread or constant without arcs; arc sets [join [lmap {role count} $counts { format "%s %d" $role $count }] {, }]" \
  $wrong

# budgets
# The model is placed in a top of its own whose ports carry the block's
# names, and every budget is moved from the mean register arrival to the
# clock port: an input may arrive the mean arrival plus its budget after the
# clock edge at the port, and an output is captured the mean arrival after
# the next edge.
set wrapper [open $work/views_top_$corner.v w]
puts $wrapper "module views_top ("
puts $wrapper [join [lmap {name direction} $buses { lindex [split $name \[] 0 }] ",\n"]
puts $wrapper ");"
dict for {name direction} $buses {
  set width [expr {[regexp {\[(\d+):(\d+)\]} $name -> high low] ? "\[$high:$low\] " : ""}]
  puts $wrapper "  $direction $width[lindex [split $name \[] 0];"
}
puts $wrapper "  $design u_block ("
puts $wrapper [join [lmap {name direction} $buses { set base [lindex [split $name \[] 0]; format "    .%s(%s)" $base $base }] ",\n"]
puts $wrapper "  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/views_top_$corner.v
link_design views_top

foreach clock $clock_ports {
  set entry [toml_match $clocks_table $clock func]
  create_clock -name $clock -period [expr {1000 * [dict get $entry period_ns]}] [get_ports $clock]
  set_clock_uncertainty -hold [expr {1000 * [lindex [dict get $entry uncertainty_ns] 0]}] [get_clocks $clock]
  set_clock_uncertainty -setup [expr {1000 * [lindex [dict get $entry uncertainty_ns] 1]}] [get_clocks $clock]
}

# The model's arcs start at the clock port and hold the block's own clock
# tree. With ideal clocks OpenSTA would take the tree's delay off them again,
# so the clocks are propagated, through the top's tree of no delay.
set_propagated_clock [all_clocks]

# Each input is driven by the budget's driver from the kit's Liberty of the
# corner. The clock ports have none, as when the clock reference was measured.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach view [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] {
  read_liberty $view
}

dict for {port clock} $related {
  set entry [toml_match $ports_table $port func]
  set offset [dict get $mean $clock]
  if {[dict get $ports $port] eq "input"} {
    lassign [dict get $entry input_ns] early late
    set_driving_cell -lib_cell [dict get $entry driver] -pin Y [get_ports $port]
    set_input_delay -clock $clock -max [expr {$offset + 1000 * $late}] [get_ports $port]
    set_input_delay -clock $clock -min [expr {$offset + 1000 * $early}] [get_ports $port]
  } else {
    lassign [dict get $entry output_ns] early late
    set_output_delay -clock $clock -max [expr {1000 * $late - $offset}] [get_ports $port]
    set_output_delay -clock $clock -min [expr {1000 * $early - $offset}] [get_ports $port]
    set_load [dict get $entry load_ff] [get_ports $port]
  }
}

# worst setup and clock-to-output slack of each budget
set groups {}
set budgets {}
dict for {port clock} $related {
  set entry [toml_match $ports_table $port func]
  set direction [dict get $ports $port]
  set group "[dict get $entry name] ${direction}s"
  dict set budgets $group [expr {1000 * [lindex [dict get $entry [expr {$direction eq "input" ? "input_ns" : "output_ns"}]] 1]}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
    dict lappend groups $group [list $delay $slack $port]
  }
}
dict for {group results} $groups {
  set untimed [lmap result $results { expr {[lindex $result 1] eq "" && [lindex $result 0] eq "max" ? [lindex $result 2] : [continue]} }]
  foreach delay {max min} {
    set timed [lmap result $results { expr {[lindex $result 0] eq $delay && [lindex $result 1] ne "" ? [lrange $result 1 2] : [continue]} }]
    lassign [lindex [lsort -real -index 0 $timed] 0] slack port
    set kind [expr {$delay eq "min" ? "hold" : [string match *inputs $group] ? "setup" : "clock-to-output"}]
    set text [format "%s, budget %.0f ps: %d ports, worst %s slack %+.1f ps (%s)" $group [dict get $budgets $group] \
      [llength $timed] $kind $slack $port]
    if {$delay eq "max"} {
      report budgets [expr {$slack >= 0 && ![llength $untimed]}] $text [lmap port $untimed { format "%s has no timed path" $port }]
    } else {
      puts "info: not judged: $text"
    }
  }
}

if {$misses} {
  puts "check_liberty: $misses misses in [file tail $liberty]"
  exit 1
}
puts "check_liberty: pass, [file tail $liberty]"
