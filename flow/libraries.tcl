set_thread_count $threads
source $platform/liberty_suppressions.tcl

foreach view [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $view
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

