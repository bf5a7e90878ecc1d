set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set_thread_count $::env(FLOW_THREADS)

proc read_kit {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

proc read_stage {name} {
  global build
  read_kit
  read_db $build/$name.odb
}

# set_wire_rc of the platform, then the clock on M5 whose resistance is about a third of the default estimate
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
