proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database [setting CLOCK_DB build/tile_prefetch/6_final.odb]
set parasitics [setting CLOCK_SPEF [file rootname $database]]
set output [setting CLOCK_REPORT build/tile_prefetch/reports/clock_report.txt]
set listed [setting CLOCK_LISTED 10]
set ranked_paths [setting CLOCK_PATHS 200]
source flow/settings.tcl
source flow/corners.tcl
set corners [sta::get_scenes]

# inputs
# Every input is looked for before the database is read, so that a missing
# SPEF stops the report instead of leaving a corner without wire delays.
if {![file isfile $database]} {
  error "clock_report: no database at $database"
}
if {$parasitics ne "placement"} {
  foreach corner $corners {
    if {![file isfile ${parasitics}_$corner.spef]} { error "clock_report: no SPEF at ${parasitics}_$corner.spef" }
  }
}
read_db $database
set block [ord::get_db_block]

proc read_parasitics {} {
  global parasitics corners
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    foreach corner $corners {
      read_spef -corner $corner ${parasitics}_$corner.spef
    }
  }
}
# wire estimates of the tree stages
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics

file mkdir [file dirname $output]
set report [open $output w]
proc line {text} {
  puts $text
  puts $::report $text
}
proc ps {seconds} {
  sta::time_sta_ui $seconds
}
proc plain {name} {
  string map {\\ {}} $name
}

# clock cells from the port to a net
# Each cell is {name master arrival-pin}; the result is kept by net, since
# thousands of sinks share each branch.
set traced {}
proc clock_cells {net} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} { return [dict get $traced $name] }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    if {![llength [$net getBTerms]]} { error "clock_report: clock net [plain $name] has no driver" }
    set cells [list [list [plain $name] port $name]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock_report: [plain [$inst getName]] ($master) drives clock net [plain $name] but has no clock input"
    }
    set cells [concat [clock_cells [$input getNet]] [list [list [plain [$inst getName]] $master [$inst getName]/[[$driver getMTerm] getName]]]]
  }
  dict set traced $name $cells
  return $cells
}

proc cell_kind {name master} {
  switch -glob -- $name {
    location_clkbuf_* { return "location buffer" }
    far_clkbuf_* { return "far-sink buffer" }
    macro_clkbuf_* { return "macro buffer" }
    delaybuf_* { return "delay buffer" }
  }
  if {$master eq "port"} { return port }
  if {[string match ICG* $master]} { return "clock gate" }
  if {[string match clkbuf_* $name] || [string match wire* $name]} { return "tree buffer" }
  return other
}

proc count_kind {cells kind} {
  set count 0
  foreach cell $cells {
    if {[cell_kind {*}[lrange $cell 0 1]] eq $kind} { incr count }
  }
  return $count
}

proc pin_cells {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock_report: [get_full_name $pin] is on no net" }
  clock_cells [$iterm getNet]
}

# sinks and their groups
# The register clock pins are those that the sign-off's port budgets average,
# with each arrival midway between early and late. Macro clock pins are
# listed as a group of their own and kept out of the register figures.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { lappend clocks [get_name $clock] }
}
set sinks {}
set launch_pins {}
foreach clock $clocks {
  if {![dict exists $latencies $clock]} { error "clock_report: no register clock pin of $clock has a propagated arrival" }
  dict for {pin times} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    foreach corner $corners {
      if {![dict exists $times $corner]} { error "clock_report: no $clock arrival at $name at the $corner corner" }
    }
    set cells [pin_cells $pin]
    set instance [get_full_name [$pin instance]]
    set unit [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "top"}]
    set leaf [lindex $cells end]
    dict set sinks $clock $name [dict create pin $pin times [dict map {corner time} $times { ps $time }] cells $cells \
      leaf [cell_kind {*}[lrange $leaf 0 1]] unit $unit gates [count_kind $cells "clock gate"] \
      far [count_kind $cells "far-sink buffer"] delay [count_kind $cells "delay buffer"] depth [expr {[llength $cells] - 1}]]
    dict set launch_pins $clock $instance $name
  }
}

proc pin_arrival {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "clock_report: no $clock arrival at [plain $name] at the $corner corner" }
  ps [dict get $times $clock $corner]
}

set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set cells [clock_cells $net]
    set clock [lindex $cells 0 0]
    if {$clock ni $clocks} { error "clock_report: macro clock pin [plain $name] is fed from [lindex $cells 0 0], no clock port" }
    set times {}
    foreach corner $corners {
      dict set times $corner [pin_arrival $name $clock $corner]
    }
    dict set macro_sinks $clock [plain $name] [dict create times $times cells $cells]
  }
}

# The report needs a tree: a register pin with no buffer between it and the
# port is counted, and a clock without a single buffered pin stops it.
foreach clock $clocks {
  set bare 0
  dict for {name sink} [dict get $sinks $clock] {
    set buffered 0
    foreach cell [dict get $sink cells] {
      if {[string match BUF* [lindex $cell 1]]} { set buffered 1 }
    }
    if {!$buffered} { incr bare }
  }
  if {$bare == [dict size [dict get $sinks $clock]]} {
    error "clock_report: no clock tree for $clock: none of its [dict size [dict get $sinks $clock]] register clock pins has a buffer between it and the port"
  }
  dict set unbuffered $clock $bare
}

# The SPEF must cover every net of the clock network.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found ([0-9]+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  error "clock_report: unexpected parasitic annotation report: [lindex $annotation 0]"
}
set clock_drivers {}
dict for {net cells} $traced {
  dict set clock_drivers [plain [lindex $cells end 2]] 1
}
set bare_nets {}
foreach text [lrange $annotation 1 end] {
  set text [string trim $text]
  if {[dict exists $clock_drivers $text]} { lappend bare_nets $text }
}
if {[llength $bare_nets]} {
  error "clock_report: [llength $bare_nets] clock nets without parasitics, first [lindex $bare_nets 0]"
}

# figures
proc summary {values} {
  set count [llength $values]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  list $count $min [expr {[tcl::mathop::+ {*}$values] / $count}] $max [expr {$max - $min}]
}

proc group_table {title groups} {
  line [format "  %-28s %6s %8s %8s %8s %8s" $title sinks min mean max spread]
  foreach group [lsort -dictionary [dict keys $groups]] {
    line [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[summary [dict get $groups $group]]]
  }
}

proc path_text {cells clock corner} {
  set parts {}
  foreach cell $cells {
    lassign $cell name master pin
    lappend parts [format "%s %.1f" $name [pin_arrival $pin $clock $corner]]
  }
  join $parts " > "
}

line "clock_report database [file normalize $database]"
line "clock_report parasitics [expr {$parasitics eq "placement" ? "placement estimates" : "[file normalize $parasitics]_<corner>.spef"}]"
foreach clock $clocks {
  set clock_sinks [dict get $sinks $clock]

  # The slew is the worst of every corner, so the slow one in practice.
  set worst {0.0 ""}
  dict for {name sink} $clock_sinks {
    set slew [get_property [dict get $sink pin] slew_max]
    if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
  }
  line ""
  line [format "clock_%s_clock_pin_slew_max_ps %.1f %s" $clock {*}$worst]

  foreach corner $corners {
    set values {}
    dict for {name sink} $clock_sinks {
      lappend values [dict get $sink times $corner]
    }
    lassign [summary $values] count min mean max spread
    set prefix clock_${clock}_$corner
    line ""
    line [format "%s_sinks %d" $prefix $count]
    line [format "%s_unbuffered_sinks %d" $prefix [dict get $unbuffered $clock]]
    line [format "%s_insertion_min_ps %.1f" $prefix $min]
    line [format "%s_insertion_mean_ps %.1f" $prefix $mean]
    line [format "%s_insertion_max_ps %.1f" $prefix $max]
    line [format "%s_spread_ps %.1f" $prefix $spread]
    line [format "%s_spread_period_pct %.1f" $prefix [expr {100.0 * $spread / [get_property [get_clocks $clock] period]}]]

    foreach {title key} {"leaf driver" leaf "clock gates on the path" gates "far-sink buffers on the path" far \
                         "delay buffers on the path" delay "cells from the port" depth unit unit} {
      set groups {}
      dict for {name sink} $clock_sinks {
        dict lappend groups [dict get $sink $key] [dict get $sink times $corner]
      }
      if {$key eq "leaf" && [dict exists $macro_sinks $clock]} {
        dict for {name sink} [dict get $macro_sinks $clock] {
          dict lappend groups "macro clock pin" [dict get $sink times $corner]
        }
      }
      line ""
      line "$clock $corner by $title"
      group_table $title $groups
    }

    set ordered [lsort -real -index 1 [lmap {name sink} $clock_sinks { list $name [dict get $sink times $corner] }]]
    foreach {title picked} [list latest [lreverse [lrange $ordered end-[expr {$listed - 1}] end]] earliest [lrange $ordered 0 [expr {$listed - 1}]]] {
      line ""
      line "$clock $corner $title $listed register clock pins"
      foreach entry $picked {
        lassign $entry name time
        line [format "  %8.1f %s" $time $name]
        line "           [path_text [dict get $clock_sinks $name cells] $clock $corner]"
      }
    }
    if {[dict exists $macro_sinks $clock]} {
      line ""
      line "$clock $corner macro clock pins"
      dict for {name sink} [dict get $macro_sinks $clock] {
        line [format "  %8.1f %s" [dict get $sink times $corner] $name]
        line "           [path_text [dict get $sink cells] $clock $corner]"
      }
    }
  }
}

# paths against skew
# Skew is the launch clock pin's arrival less the capture clock pin's, both
# midway between early and late as above: positive skew costs setup and
# negative skew costs hold. Paths under a crossing's max delay, and paths from
# or to a port, have no skew. The counts are over the worst endpoints ranked
# (CLOCK_PATHS a path group), not over the whole design.
proc sink_arrival {name clock corner} {
  global sinks
  if {[dict exists $sinks $clock $name]} { return [dict get $sinks $clock $name times $corner] }
  pin_arrival $name $clock $corner
}

proc describe {name clock} {
  global sinks
  if {[dict exists $sinks $clock $name]} {
    set sink [dict get $sinks $clock $name]
    return "[dict get $sink leaf], [dict get $sink gates] gates, [dict get $sink far] far"
  }
  set cells [pin_cells [sta::find_pin $name]]
  return "[cell_kind {*}[lrange [lindex $cells end] 0 1]], clock gate pin"
}

foreach clock $clocks {
  foreach {check delay corner} {setup max slow hold min fast setup max fast hold min slow} {
    if {$corner ni $corners} continue
    set rows {}
    foreach path_end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
                        -group_path_count $ranked_paths -endpoint_path_count 1 -sort_by_slack] {
      set slack [ps [$path_end slack]]
      set end [get_full_name [$path_end pin]]
      set start_pin [[[$path_end path] start_path] pin]
      set start [get_full_name $start_pin]
      set skew ""
      if {![$path_end is_path_delay] && ![get_property $start_pin is_port] && ![$path_end is_output_delay]} {
        set start_instance [get_full_name [$start_pin instance]]
        set capture [get_full_name [[$path_end target_clk_path] pin]]
        if {[dict exists $launch_pins $clock $start_instance]} {
          set launch [dict get $launch_pins $clock $start_instance]
          set skew [expr {[dict get $sinks $clock $launch times $corner] - [sink_arrival $capture $clock $corner]}]
        }
      }
      lappend rows [list $slack $skew $start $end [expr {$skew eq "" ? "" : "$launch|$capture"}]]
    }
    set cost_sign [expr {$check eq "setup" ? 1 : -1}]
    set failing 0
    set costly 0
    set rescued 0
    foreach row $rows {
      lassign $row slack skew
      if {$slack < 0} { incr failing }
      if {$skew ne "" && $cost_sign * $skew > 25.0} {
        incr costly
        if {$slack < 0 && $slack + $cost_sign * $skew >= 0} { incr rescued }
      }
    }
    set prefix clock_${clock}_${corner}_$check
    line ""
    line [format "%s_wns_ps %.1f" $prefix [lindex $rows 0 0]]
    line [format "%s_ranked_paths %d" $prefix [llength $rows]]
    line [format "%s_ranked_failing %d" $prefix $failing]
    line [format "%s_ranked_skew_cost_over_25ps %d" $prefix $costly]
    line [format "%s_ranked_failing_met_at_zero_skew %d" $prefix $rescued]
    line "$clock $corner worst $check paths: slack, skew, slack at zero skew, launch and capture clock pins"
    foreach row [lrange $rows 0 [expr {$listed - 1}]] {
      lassign $row slack skew start end pins
      if {$skew eq ""} {
        line [format "  %8.1f %8s %8s %s -> %s" $slack - - $start $end]
        continue
      }
      lassign [split $pins |] launch capture
      line [format "  %8.1f %8.1f %8.1f %s -> %s" $slack $skew [expr {$slack + $cost_sign * $skew}] $start $end]
      line "           launch $launch ([describe $launch $clock]), capture $capture ([describe $capture $clock])"
    }
  }
}
close $report
