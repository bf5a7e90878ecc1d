source flow/settings.tcl

# design
# The database named by SCAN_DB (the placed one by default) and the chain
# order that the stitch stage wrote next to it, or the file named by
# SCAN_CHAINS.
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build/3_place.odb"}]
set order_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build/scan_chains.txt"}]
read_db $database
puts "database $database"

set block [ord::get_db_block]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "miss: $text"
}

proc pass {text} {
  puts "ok: $text"
}

# targets of the specification
set spec_chains 16
set spec_balance 1
set spec_lockup_masters {DLLx1_ASAP7_75t_L DLLx2_ASAP7_75t_L DLLx3_ASAP7_75t_L}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# The clock of a register is the port that its clock pin reaches backwards
# through the tree's buffers and the clock gates.
proc clock_of {net} {
  global clock_by_net
  set name [$net getName]
  if {[info exists clock_by_net($name)]} { return $clock_by_net($name) }
  set clock [input_port $net]
  if {$clock eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      if {[string match ICG* [[$inst getMaster] getName]]} { set inputs [list [$inst findITerm CLK]] }
      if {[llength $inputs] == 1} { set clock [clock_of [[lindex $inputs 0] getNet]] }
    }
  }
  set clock_by_net($name) $clock
  return $clock
}

# The port that a pin reaches backwards through buffers only, or "".
proc buffered_from {iterm} {
  global port_by_net
  set net [$iterm getNet]
  set passed {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists port_by_net($name)]} {
      set port $port_by_net($name)
      break
    }
    lappend passed $name
    set port [input_port $net]
    if {$port ne ""} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  foreach name $passed { set port_by_net($name) $port }
  return $port
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set flops [$inst getName] $inst }
}
pass "[dict size $flops] scan flip-flops"

# chains
# Each chain is traced from its scan_out port back to a scan input port, through
# repeaters, flop QN to SI and latch Q to D.
set chains {}
set owner {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    miss "scan_out\[$chain\] is missing or open"
    continue
  }
  set net [$out_port getNet]
  set elements {}
  set start ""
  set seen {}
  while {1} {
    set port [input_port $net]
    if {$port ne ""} {
      set start $port
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      miss "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      miss "chain $chain: loops at $name"
      break
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if {[dict exists $flops $name] && [[$driver getMTerm] getName] eq "QN"} {
      lappend elements [list $name flop]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^D[LH]Lx} $master] && [[$driver getMTerm] getName] eq "Q"} {
      lappend elements [list $name latch]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_repeater $inst] && [llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      miss "chain $chain: [$net getName] is driven by $name ($master), which is not on a chain"
      break
    }
    if {$net eq "NULL"} {
      miss "chain $chain: $name has an open scan input"
      break
    }
  }
  set elements [lreverse $elements]
  if {$start ne "" && $start ne "scan_in\[$chain\]"} {
    miss "chain $chain starts at $start, not at scan_in\[$chain\]"
  }
  set shared {}
  foreach element $elements {
    lassign $element name kind
    if {$kind ne "flop"} continue
    if {[dict exists $owner $name]} {
      dict lappend shared [dict get $owner $name] $name
    }
    dict set owner $name $chain
  }
  dict for {other names} $shared {
    miss "chain $chain: [llength $names] flops are on chain $other too, from [lindex $names 0]"
  }
  dict set chains $chain $elements
}

# count and balance
set lengths [lmap {chain elements} $chains { llength [lsearch -all -index 1 $elements flop] }]
if {[dict size $chains] != $spec_chains} {
  miss "[dict size $chains] chains traced, not $spec_chains"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > $spec_balance} {
    miss "chain lengths $shortest to $longest flops differ by more than $spec_balance"
  } else {
    pass "[dict size $chains] chains of $shortest to $longest flops"
  }
}
set unchained [expr {[dict size $flops] - [dict size $owner]}]
if {$unchained} {
  miss "$unchained scan flip-flops are on no chain"
} else {
  pass "every scan flip-flop is on a chain"
}

# clock changes
# A chain that passes from one clock to the other must do so through exactly
# one latch that is transparent while the launching clock is low.
set lockups 0
set before $misses
dict for {chain elements} $chains {
  set previous ""
  set latches {}
  foreach element $elements {
    lassign $element name kind
    if {$kind eq "latch"} {
      lappend latches $name
      continue
    }
    set clock [clock_of [[[dict get $flops $name] findITerm CLK] getNet]]
    if {$clock ni {gpu_clk fabric_clk}} {
      miss "chain $chain: $name is clocked from '$clock'"
    }
    if {$previous ne ""} {
      lassign $previous previous_name previous_clock
      if {$previous_clock ne $clock} {
        if {[llength $latches] != 1} {
          miss "chain $chain: $previous_name ($previous_clock) feeds $name ($clock) through [llength $latches] lockup latches"
        } else {
          set latch [$block findInst [lindex $latches 0]]
          set latch_clock [clock_of [[$latch findITerm CLK] getNet]]
          if {[[$latch getMaster] getName] ni $spec_lockup_masters} {
            miss "chain $chain: lockup [$latch getName] is a [[$latch getMaster] getName], not a low-transparent LVT latch"
          } elseif {$latch_clock ne $previous_clock} {
            miss "chain $chain: lockup [$latch getName] is clocked from '$latch_clock', not $previous_clock"
          } else {
            incr lockups
          }
        }
      } elseif {[llength $latches]} {
        miss "chain $chain: latch [lindex $latches 0] stands between two $clock flops"
      }
    }
    set previous [list $name $clock]
    set latches {}
  }
}
if {$misses == $before} { pass "$lockups lockup latches at clock changes" }

# synchronizers
# The first stage of a sync_bit must feed its own second stage only, so its
# successor in the chain is that stage and no chain ends on it.
set first_stages 0
set before $misses
dict for {chain elements} $chains {
  set flop_names [lmap element $elements { if {[lindex $element 1] ne "flop"} continue; lindex $element 0 }]
  foreach name $flop_names next [lrange $flop_names 1 end] {
    if {![regexp {^(.*)\.first_stage(\$.*)?$} $name -> prefix]} continue
    incr first_stages
    if {$next eq ""} {
      miss "chain $chain ends on synchronizer first stage $name"
    } elseif {![regexp {^(.*)\.q(\$.*)?$} $next -> next_prefix] || $next_prefix ne $prefix} {
      miss "chain $chain: synchronizer first stage $name shifts into $next, not its own second stage"
    }
  }
}
if {!$first_stages} {
  miss "no synchronizer first stage found on the chains"
} elseif {$misses == $before} {
  pass "$first_stages synchronizer first stages, each followed by its own second stage"
}

# scan enables
set open_enables 0
dict for {name inst} $flops {
  if {[buffered_from [$inst findITerm SE]] ne "scan_en"} { incr open_enables }
}
set clock_gates 0
set open_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr clock_gates
  if {[buffered_from [$inst findITerm SE]] ne "scan_en"} {
    incr open_gates
    if {$open_gates <= 10} { miss "clock gate [$inst getName] has its test enable off scan_en" }
  }
}
if {$open_enables} { miss "$open_enables scan flip-flops have their scan enable off scan_en" }
if {$open_gates} {
  miss "$open_gates of $clock_gates clock gates have their test enable off scan_en"
} else {
  pass "$clock_gates clock gates with their test enable on scan_en"
}

# recorded order
if {![file exists $order_file]} {
  miss "chain order $order_file is missing"
} else {
  set recorded {}
  set file [open $order_file]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position name kind
    if {$kind eq "flop"} { dict lappend recorded $chain $name }
  }
  close $file
  set differ 0
  dict for {chain elements} $chains {
    set traced [lmap element $elements { if {[lindex $element 1] ne "flop"} continue; lindex $element 0 }]
    if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $traced} {
      miss "chain $chain differs from its order in $order_file"
      incr differ
    }
  }
  if {!$differ} { pass "chains equal their order in $order_file" }
}

if {$misses} {
  puts "check_scan: $misses misses"
  exit 1
}
puts "check_scan: pass"
