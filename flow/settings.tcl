set design tile_prefetch
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/tile_prefetch"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# The same cells as in synthesis stay unused. Scan flops and clock gates are
# placed by the flow's own scripts only, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# floorplan
set target_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set macro_halo 2.16
set pin_channel 6.48
set east_strip 10.8
set south_strip 21.6
set tap_distance 25

# Buffers added at placement (ports, the scan enable tree, repair of long
# nets) are not in the netlist that sizes the core, so the core allows this
# share of the standard-cell area for them.
set placement_growth 0.04

# placement
# A free site either side of every cell at legalization gives the router room
# to reach the M1 pins of neighbouring cells (run route_3 left 8,916 M2
# end-of-line and 2,267 M2 short violations after the first pass).
set place_density 0.60
set cell_padding 1

# routing
# Every third M7 track, counted from the first track at the die's west edge,
# is kept free for the cross-core routing of the GPU above the block.
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_period 3

# scan
set scan_chains 16
