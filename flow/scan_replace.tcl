source flow/settings.tcl
source flow/libraries.tcl
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# scan twins
# OpenROAD's scan_replace crashes on this kit, and swapMaster needs equal
# pins, so each flop is rebuilt under its own name as the scan flop of the
# same drive and Vt. The scan inputs stay open until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops [list $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]]
  }
}

foreach flop $flops {
  lassign $flop inst master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_flops [llength $flops]"

set other [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$other} {
  error "$other flip-flops have no scan twin"
}

write_db $build/3_1_scan.odb
