set design tile_prefetch
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/tile_prefetch"}]
set threads 8
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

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
# nets) and lockup latches are not in the netlist that sizes the core, so
# the core allows this share of the standard-cell area for them.
set placement_growth 0.04

# placement
set place_density 0.60

# routing
# Every third M7 track is kept free for the cross-core routing of the GPU
# above the block.
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_period 3

# scan
set scan_chains 16
