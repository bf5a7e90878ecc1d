# outline and utilization (specification, Size and outline)
# Utilization counts standard cells and taps plus macros over the core, with
# no fill or decap. The floorplan sizes the core for 52% with an allowance for
# placement buffers, and the clock tree and hold repair add cells later, so
# two points either way are allowed. Rounding the width to eight sites and
# the height to whole rows moves height over width by about 0.3% at most.
set spec_utilization 0.52
set spec_utilization_tolerance 0.02
set spec_aspect 1.5
set spec_aspect_tolerance 0.01

# pin sides (interface specification, and specification, Floorplan)
# Each clock and reset goes on the edge of the logic that it runs.
set spec_pin_sides {
  north {cmd_* gpu_clk gpu_rst_n}
  east {ld_*}
  south {axi_* fabric_clk fabric_rst_n}
  west {scan_*}
}

# macros (specification, Floorplan)
set spec_macros {
  fakeram_256x128 {count 4 region east orientations R0}
  fakeram_256x64 {count 1 region east orientations R0}
  fakeram7_64x28 {count 4 region centre orientations {R0 MY}}
  fakeram7_64x256 {count 1 region south orientations {R0 MY}}
  fakeregfile_64x64 {count 2 region south orientations {R0 MY}}
}
set spec_halo 2.0
set spec_pin_channel 6.0

# layers (specification, Floorplan)
# The top signal layer itself is read from the locked limits.
set spec_reserved_layer M7
set spec_reserved_period 3
set spec_supply_layers {M8 M9}
set spec_supply_pin_layer M9

# threshold voltages (specification, Test, scan and clock structure)
set spec_slvt_share 0.35

# kit update (requirements, item 6)
# Banned after the update: every SLVT flip-flop, latch and clock gate, and
# every buffer and inverter below x1 drive in any threshold voltage. The
# frozen design is held to the same list, since its flip-flops, latches and
# clock gates are LVT and cells below x1 are never used by its flow.
# In the kit's names xp marks a drive below x1, and HB cells are buffers.
set banned_slvt_cells {DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}
set banned_weak_cells {INVxp* HB*xp*}
set eco_changed_share 0.10

proc banned_cell {name} {
  global banned_slvt_cells banned_weak_cells
  foreach pattern $banned_slvt_cells {
    if {[string match $pattern $name]} { return "SLVT sequential or clock gate" }
  }
  foreach pattern $banned_weak_cells {
    if {[string match $pattern $name]} { return "buffer or inverter below x1" }
  }
  return ""
}

# Taps, fill and decap carry no logic and are left out of every cell count.
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}
