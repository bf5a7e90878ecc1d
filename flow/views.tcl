source flow/settings.tcl
set views $::env(VIEWS_BUILD)
set lef $views/$design.lef

switch $::env(VIEWS_STEP) {
  lef {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]

    # The routing blockages on the reserved M7 tracks keep the block's router
    # off them, but in the abstract they would close the tracks to the top
    # level. They are removed in this session only, before the abstract is
    # written.
    set blockages 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
        incr blockages
      }
    }
    puts "views_reserved_blockages_removed $blockages"

    write_abstract_lef $lef.full

    # reserved M7 tracks
    # The abstract bloats the shapes of each layer by a few pitches and merges
    # them, so M7 comes out as one obstruction over the whole block. That
    # obstruction is replaced by strips that cover every M7 track except the reserved ones,
    # each strip ending on the edge of a wire on the track next to a reserved
    # track. Nothing of the block lies on a reserved track.
    set die [$block getDieArea]
    set tracks [[$block findTrackGrid $reserved] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set half_width [expr {[$reserved getWidth] / 2}]
    set edges [list [expr {[$die xMin] - $pitch}]]
    for {set track 0} {$track < [llength $tracks]} {incr track $reserved_period} {
      lappend edges [lindex $tracks $track]
    }
    lappend edges [expr {[$die xMax] + $pitch}]
    set units [$block getDbUnitsPerMicron]
    set strips {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set low [expr {max([$die xMin], $left + $pitch - $half_width)}]
      set high [expr {min([$die xMax], $right - $pitch + $half_width)}]
      if {$high <= $low} continue
      lappend strips [format "       RECT  %.11g %.11g %.11g %.11g ;" \
        [expr {double($low) / $units}] [expr {double([$die yMin]) / $units}] \
        [expr {double($high) / $units}] [expr {double([$die yMax]) / $units}]]
    }
    puts "views_reserved_tracks [expr {[llength $edges] - 2}]"
    puts "views_m7_strips [llength $strips]"

    set source [open $lef.full]
    set target [open $lef w]
    set section ""
    set layer ""
    while {[gets $source line] >= 0} {
      if {[regexp {^  (OBS|PIN \S+)$} $line -> section]} {
        set layer ""
      } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS" && $layer eq $reserved_layer} {
          puts $target $line
          puts $target [join $strips \n]
          continue
        }
      } elseif {[regexp {^  END} $line]} {
        set section ""
      }
      if {$section eq "OBS" && $layer eq $reserved_layer} continue
      puts $target $line
    }
    close $source
    close $target
    file delete $lef.full

    # pins against the database
    set pins {}
    set layers {obs {}}
    set pin_layers {}
    set source [open $lef]
    while {[gets $source line] >= 0} {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section pin
      } elseif {[regexp {^  OBS$} $line]} {
        set section obs
      } elseif {[regexp {^\s+USE (\S+) ;} $line -> use] && $section eq "pin"} {
        dict set pins $pin $use
      } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        dict lappend layers $section $layer
        if {$section eq "pin"} { dict lappend pin_layers $pin $layer }
      }
    }
    close $source
    set failures {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $pins $name]} { lappend failures "pin $name is missing" }
    }
    if {[dict size $pins] != [llength [$block getBTerms]]} {
      lappend failures "[dict size $pins] pins for [llength [$block getBTerms]] ports"
    }
    foreach {net use} {VDD POWER VSS GROUND} {
      if {![dict exists $pins $net] || [dict get $pins $net] ne $use} {
        lappend failures "$net is not a $use pin"
      } elseif {[lsort -unique [dict get $pin_layers $net]] ne "M9"} {
        lappend failures "$net has pins on [lsort -unique [dict get $pin_layers $net]], not on M9 alone"
      }
    }
    dict for {pin pin_layer} $pin_layers {
      if {$reserved_layer in $pin_layer} { lappend failures "pin $pin lies on $reserved_layer under the strips" }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni [dict get $layers obs]} { lappend failures "no obstruction on $layer" }
    }
    puts "views_lef_pins [dict size $pins]"
    puts "views_lef_obstruction_layers [llength [lsort -unique [dict get $layers obs]]]"
    if {[llength $failures]} { error "abstract check: [join $failures {; }]" }
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    set process [dict get {slow SS fast FF} $corner]
    set parasitics $::env(VIEWS_PARASITICS)

    # One corner alone is loaded. With both corners in one session the fast
    # model takes the slow clock-to-output, which hides hold misses at the top.
    set_thread_count $threads
    source $platform/liberty_suppressions.tcl
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    read_db $::env(VIEWS_DB)
    source $platform/setRC.tcl

    # Extracted parasitics are read from the corner's SPEF. The estimate from
    # the global routes serves a database that has no SPEF yet, and then
    # writes its own SPEF as the corner's view.
    switch $parasitics {
      spef {
        set spef $::env(VIEWS_SPEF)
        if {![file exists $spef] || [file size $spef] == 0} { error "no SPEF at $spef" }
        proc load_parasitics {} { read_spef -corner $::corner $::spef }
      }
      global_route {
        proc load_parasitics {} { estimate_parasitics -global_routing -spef_file $::views/${::design}_${::corner}.spef }
      }
      default { error "VIEWS_PARASITICS is $parasitics, not spef or global_route" }
    }

    # The port budgets count from the mean register arrival, so the
    # constraints are read with parasitics in place, and the parasitics again
    # after them.
    load_parasitics
    set ::clock_tree_built 1

    # write_timing_model counts the clock port's driving cell into every arc
    # (about 25 ps), and the top level times its own driver into the pin. So
    # set_driving_cell does nothing while the SDC is read, and no input of the
    # model has a driver. VIEWS_KEEP_DRIVER=1 keeps it, to compare the models.
    if {[info exists ::env(VIEWS_KEEP_DRIVER)] && $::env(VIEWS_KEEP_DRIVER)} {
      read_sdc constraints/func.sdc
    } else {
      set skipped_drivers 0
      rename ::set_driving_cell ::sdc_set_driving_cell
      proc ::set_driving_cell {args} { incr ::skipped_drivers }
      read_sdc constraints/func.sdc
      rename ::set_driving_cell {}
      rename ::sdc_set_driving_cell ::set_driving_cell
      puts "views_skipped_driving_cells $skipped_drivers"
      if {!$skipped_drivers} { error "constraints/func.sdc set no driving cell, so the model may still hold one" }
    }
    load_parasitics

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }

  check {
    # every view present and not empty
    set expected [list $lef $views/$design.v]
    foreach corner {slow fast} {
      lappend expected $views/${design}_$corner.lib $views/${design}_$corner.spef
    }
    foreach mode {common func shift} {
      lappend expected $views/constraints/$mode.sdc
    }
    set failures {}
    foreach file $expected {
      if {![file exists $file]} {
        lappend failures "$file is missing"
      } elseif {[file size $file] == 0} {
        lappend failures "$file is empty"
      } else {
        puts "views_bytes [file size $file] $file"
      }
    }
    if {[llength $failures]} { error "views: [join $failures {; }]" }

    set pins {}
    set source [open $lef]
    while {[gets $source line] >= 0} {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} { lappend pins $pin }
    }
    close $source
    set pins [lsort $pins]

    # Liberty read back, ports against the abstract
    foreach corner {slow fast} {
      read_liberty $views/${design}_$corner.lib
      set cell [get_lib_cells ${design}_$corner/$design]
      set ports {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} { lappend ports [[$members next] name] }
          $members finish
        } else {
          lappend ports [$port name]
        }
      }
      $iterator finish
      set arcs [llength [$cell timing_arc_sets]]
      puts "views_${corner}_liberty_ports [llength $ports]"
      puts "views_${corner}_liberty_arc_sets $arcs"
      if {[lsort $ports] ne $pins} {
        error "${design}_$corner.lib: its [llength $ports] ports differ from the [llength $pins] pins of the abstract"
      }
      if {!$arcs} { error "${design}_$corner.lib has no timing arcs" }
    }
  }

  default { error "VIEWS_STEP is $::env(VIEWS_STEP), not lef, liberty or check" }
}
