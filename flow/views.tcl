source flow/settings.tcl
set views $::env(VIEWS_BUILD)
set lef $views/$design.lef

switch $::env(VIEWS_STEP) {
  lef {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set reserved [$tech findLayer $reserved_layer]
    set units [$block getDbUnitsPerMicron]
    proc microns {value} { format %.11g [expr {double($value) / $::units}] }

    # The routing blockages on the reserved M7 tracks keep the block's router
    # off them, but in the abstract they would close the tracks to the top
    # level. They are removed in this session only, before the abstract is
    # written.
    set blockages 0
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
        odb::dbObstruction_destroy $obstruction
        incr blockages
      }
    }
    puts "views_reserved_blockages_removed $blockages"

    # Every layer that the block occupies is covered over the whole block, so
    # the top level can cross it on the reserved M7 tracks only.
    write_abstract_lef -bloat_occupied_layers $lef.full

    # reserved M7 tracks
    # The cover of M7 is replaced by strips over every M7 track except the
    # reserved ones, each strip ending on the edge of a wire on the track
    # next to a reserved track. Nothing of the block lies on a reserved
    # track. The strips carry the layer's wire width as their design-rule
    # width, since a router would otherwise hold a wire on a reserved track to
    # the wide-metal spacing of 72 nm from them, which no track leaves.
    set die [$block getDieArea]
    set tracks [[$block findTrackGrid $reserved] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set half_width [expr {[$reserved getWidth] / 2}]
    set edges [list [expr {[$die xMin] - $pitch}]]
    for {set track 0} {$track < [llength $tracks]} {incr track $reserved_period} {
      lappend edges [lindex $tracks $track]
    }
    lappend edges [expr {[$die xMax] + $pitch}]
    set strips {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set low [expr {max([$die xMin], $left + $pitch - $half_width)}]
      set high [expr {min([$die xMax], $right - $pitch + $half_width)}]
      if {$high <= $low} continue
      lappend strips "     RECT  [microns $low] [microns [$die yMin]] [microns $high] [microns [$die yMax]] ;"
    }
    puts "views_reserved_tracks [expr {[llength $edges] - 2}]"
    puts "views_m7_strips [llength $strips]"

    # supply pins
    # Every shape of the block on M8 and M9 is a strap of the supply mesh, so
    # the straps of both layers are the supply pins and those layers carry no
    # obstruction. The top level can join the mesh on either layer.
    set supply_layers {M8 M9}
    set supply_ports {}
    foreach net {VDD VSS} {
      set port {}
      foreach layer $supply_layers {
        lappend port "      LAYER $layer ;"
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend port "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
          }
        }
      }
      dict set supply_ports $net $port
    }

    # obstructions
    # The signal layers below M7 keep their cover. The threshold-voltage
    # implants and the supply layers are left out.
    set signal_layers {}
    for {set level 1} {$level < [$reserved getRoutingLevel]} {incr level} {
      lappend signal_layers [[$tech findRoutingLayer $level] getName]
    }

    set source [open $lef.full]
    set target [open $lef w]
    set pin ""
    set section ""
    set keep 1
    while {[gets $source line] >= 0} {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section pin
      } elseif {[regexp {^  OBS$} $line]} {
        set section obs
      } elseif {$section eq "pin" && [dict exists $supply_ports $pin] && $line eq "    PORT"} {
        puts $target $line
        puts $target [join [dict get $supply_ports $pin] \n]
        set keep 0
        continue
      } elseif {$section eq "pin" && !$keep && $line eq "    END"} {
        set keep 1
      } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $signal_layers}]
      } elseif {$section eq "obs" && $line eq "  END"} {
        puts $target "    LAYER $reserved_layer DESIGNRULEWIDTH [microns [$reserved getWidth]] ;"
        puts $target [join $strips \n]
        set section ""
        set keep 1
      }
      if {$keep} { puts $target $line }
    }
    close $source
    close $target
    file delete $lef.full
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    set process [dict get {slow SS typical TT fast FF} $corner]

    # One corner alone is loaded. With several corners in one session every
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
    source $::env(VIEWS_RC)

    # The port budgets count from the mean register arrival, so the
    # constraints are read with parasitics in place, and the parasitics again
    # after them.
    set spef $::env(VIEWS_SPEF)
    if {![file isfile $spef] || [file size $spef] == 0} { error "no SPEF at $spef" }
    read_spef -corner $corner $spef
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
    read_spef -corner $corner $spef

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

    # clock reference
    # The port budgets count from the mean clock arrival at the registers,
    # which the model does not carry, so it is written beside the model for
    # the top level's clock tree.
    set reference [open $views/${design}_$corner.clocks w]
    foreach clock {gpu_clk fabric_clk} {
      set line [format "%s %.1f" $clock [mean_clock_arrival $clock]]
      puts $reference $line
      puts "views_${corner}_mean_arrival $line"
    }
    close $reference
  }

  default { error "VIEWS_STEP is $::env(VIEWS_STEP), not lef or liberty" }
}
