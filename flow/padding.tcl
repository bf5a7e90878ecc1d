# legalization padding after the clock tree
# Clock gates and clock-tree buffers keep three free sites either side: they
# crowd the tile sequencer's rows, and each clock pin climbs to M4.
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters {ICGx1_ASAP7_75t_L BUFx12_ASAP7_75t_L} -left 3 -right 3
