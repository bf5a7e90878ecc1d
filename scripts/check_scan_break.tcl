source flow/settings.tcl

# A copy of the stitched database with four faults, one for each kind of
# miss that check_scan reports. The miss that each fault must raise is written
# to SCAN_BAD_EXPECTED, one pattern a line.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set expected [open $::env(SCAN_BAD_EXPECTED) w]

set chains {}
set lockups {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain position name kind clock
  if {$kind eq "flop"} { dict lappend chains $chain $name }
  if {$kind eq "lockup"} { lappend lockups [list $chain $name] }
}
close $file

proc flop {chain position} {
  global block chains
  $block findInst [lindex [dict get $chains $chain] $position]
}

proc move_scan_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# chain 5 skips two flops
set sink [flop 5 500]
move_scan_input $sink SI [[[flop 5 497] findITerm QN] getNet]
puts $expected {^miss: chain lengths [0-9]+ to [0-9]+ flops differ}
puts $expected {^miss: 2 scan flip-flops are on no chain}

# the first lockup latch is bypassed
if {[llength $lockups]} {
  lassign [lindex $lockups 0] chain name
  set latch [$block findInst $name]
  set data [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} { move_scan_input [$iterm getInst] [[$iterm getMTerm] getName] $data }
  }
  puts $expected "^miss: chain $chain: .* through 0 lockup latches"
} else {
  puts "note: the chains have no lockup latch to bypass"
}

# a synchronizer's stages change places in their chain
set swapped 0
dict for {chain names} $chains {
  if {$chain == 5 || $swapped} continue
  set position [lsearch -regexp $names {\.first_stage(\$.*)?$}]
  if {$position < 1 || $position + 2 >= [llength $names]} continue
  set before [flop $chain [expr {$position - 1}]]
  set first [flop $chain $position]
  set second [flop $chain [expr {$position + 1}]]
  set after [flop $chain [expr {$position + 2}]]
  set second_out [[$second findITerm QN] getNet]
  move_scan_input $second SI [[$before findITerm QN] getNet]
  move_scan_input $first SI $second_out
  move_scan_input $after SI [[$first findITerm QN] getNet]
  puts $expected "^miss: chain $chain: synchronizer first stage .* shifts into"
  set swapped 1
}
if {!$swapped} {
  error "no synchronizer first stage to move"
}

# one clock gate loses its test enable
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
  set net [odb::dbNet_create $block scan_bad_enable]
  [$tie findITerm L] connect $net
  move_scan_input $inst SE $net
  puts $expected "^miss: clock gate .* has its test enable off scan_en"
  break
}

close $expected
write_db $::env(SCAN_BAD_DB)
