# layers and capacity
# The first detailed route (route_1's database) left most of its violations
# on M2 and M3, which held 61% of the wire while M6 and M7 held 6%, so the
# router sees less of M2 and M3. On the 52% core, 0.45 and 0.35 routed with
# no overflow after 11 extra passes and moved a sixth of M2 and M3's demand
# upwards; 0.55 and 0.45 needed 38. The reserved M7 tracks are blockages
# already.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
