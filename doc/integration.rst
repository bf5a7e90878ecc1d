Integration notes
=================

``tile_prefetch`` is delivered as a flat hard block, one per GPU core.
The top level receives two sets of views: one of the frozen design, and one of the kit-update ECO, which keeps the frozen design's macros, pins and outline.
Each set is written from its level's final database, and the top level accepts it once it has passed the acceptance described below.

Hand-off views
--------------

``make views`` writes both sets, ``make views-frozen`` and ``make views-eco`` one each.

.. list-table::
   :header-rows: 1

   * - Level
     - Final database
     - Extraction rules
     - Views
   * - frozen
     - ``build/tile_prefetch/6_final.odb``
     - the kit's
     - ``build/tile_prefetch/views/``
   * - ECO
     - ``build/tile_prefetch_eco/6_final.odb``
     - the kit update's (``build/kit_update/rcx_patterns.rules``)
     - ``build/tile_prefetch_eco/views/``

Every set holds the same files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``tile_prefetch.gds``
     - a copy of the level's final GDS
   * - abstract
     - ``tile_prefetch.lef``
     - ``write_abstract_lef`` on the final database, with the obstructions and supply pins described below
   * - timing model
     - ``tile_prefetch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in functional mode, one OpenROAD session for each corner
   * - clock reference
     - ``tile_prefetch_slow.clocks``, ``_typical.clocks``, ``_fast.clocks``
     - the mean register clock arrival of each clock, in ps from its port, measured in the same session as the model
   * - netlist
     - ``tile_prefetch.v``
     - the final netlist without taps and fill
   * - parasitics
     - ``tile_prefetch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the level's final extraction
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/common.sdc``
     - the block's constraints of both modes

The kit has one set of extraction rules, and the update scales that one set, so the three parasitic views of a level hold the same extraction.
The constraints count the port budgets from the mean register arrival with ``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``, so they are read in OpenSTA with that file installed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Voltage and temperature
     - Parasitics
   * - slow
     - SS
     - 0.63 V, 100 C
     - the level's ``6_final_slow.spef``
   * - typical
     - TT
     - 0.70 V, 25 C
     - the level's ``6_final_slow.spef``
   * - fast
     - FF
     - 0.77 V, 0 C
     - the level's ``6_final_fast.spef``

The abstract, the timing models and the clock references of both levels are committed under ``views/tile_prefetch/`` and ``views/tile_prefetch_eco/`` by ``make views-commit``, which copies only views that passed their acceptance.
The sign-off configuration of each level holds them equal to the views built from its final database (``[[rebuilt]]``), so they must be committed again whenever the layout changes.
GDS, netlist and parasitics are never committed.

Abstract
--------

The abstract has the die's size and every port as the layout has it, on its edge and layer.
Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
``VDD`` and ``VSS`` are given by every strap of the block's mesh, on M8 and M9, so the top level can join the mesh with vias on either layer.
Those straps are the only shapes of the block on M8 and M9, which therefore carry no obstruction.

M1 to M6 are each covered by one obstruction over the whole block (``write_abstract_lef -bloat_occupied_layers``).
The signal pins lie under the cover of their layer and are reached from outside the block's edge.
On M7 every third track, counted from the first track at the block's west edge, is reserved for the GPU's cross-core routing, and the block has nothing on it.
The M7 obstruction is a strip over the full height of the block between each pair of reserved tracks, ending 48 nm from the reserved track's centre, which is the edge of a wire on the next track.
A wire on a reserved track therefore keeps the M7 spacing of 32 nm from both strips.
The strips carry a design-rule width of 32 nm, the width of every M7 shape in the layout, because a router would otherwise hold them to the 72 nm spacing of wide metal, which no track leaves.

The top level's M7 tracks must fall on the block's.
With the kit's track offsets (M7 at 0.016 um from the origin, pitch 0.064 um) the block's origin must lie on a multiple of 0.192 um in x, and the top's reserved tracks are then every third track from its own origin.
Note that OpenROAD's global router widens a macro's obstructions by the layer spacing and then sees no room between the strips, so the top level gives its cross-core nets route guides of their own, as the test top below does.

Timing models
-------------

Each model is written in functional mode (``scan_en`` at 0) with the final SPEF of its corner and ``constraints/func.sdc``.
Only that corner's libraries are loaded in the session, because a session with several corners gives every model the slow corner's clock-to-output.
The constraints' ``set_driving_cell`` is skipped while they are read, because ``write_timing_model`` would add the driver's delay (about 25 ps) to every arc while the top level times its own drivers into the pins.

The arcs start at the clock ports and include the block's clock tree.
The model gives each clock's earliest and latest register arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``, which OpenSTA takes off the arcs again when the clock is ideal, so the model is timed with propagated clocks.
The port budgets count from the mean register arrival, which the clock reference gives.
A register of the top level that faces the block must be clocked at that arrival after the block's clock port, and the top's clock tree is balanced to it.

.. list-table::
   :header-rows: 1

   * - Port
     - Arcs in the model
   * - inputs of the command stream, loader port and AXI, ``gpu_rst_n``, ``fabric_rst_n``, ``scan_in``
     - setup and hold to their clock
   * - outputs
     - clock-to-output from their clock; ``axi_arvalid`` and ``axi_rready`` also from ``fabric_rst_n``, through the AND gate after their register
   * - ``gpu_clk``, ``fabric_clk``
     - clock tree paths
   * - ``scan_en``
     - none, held at 0
   * - ``cmd_data[55]``, ``cmd_data[51:40]``
     - none, unread
   * - ``axi_araddr[2:0]``, ``axi_arlen[7:2]``, ``axi_arburst[1]``, ``axi_arcache[3:2]``, ``axi_arprot[2:0]``
     - none, constant
   * - ``VDD``, ``VSS``
     - none; the model lists them as inputs

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Requirement at the top
   * - ``gpu_clk``
     - north
     - 850 MHz; the block's port budgets count from the mean arrival at its registers
   * - ``fabric_clk``
     - south
     - 600 MHz, asynchronous to ``gpu_clk``
   * - ``gpu_rst_n``
     - north
     - active low, synchronous to ``gpu_clk``; may be one cycle long
   * - ``fabric_rst_n``
     - south
     - active low, synchronous to ``fabric_clk``; may be one cycle long

Each reset may be asserted alone; the block carries it into the other domain.
Both clocks must run while either reset is asserted.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
     - Driver and load
   * - command stream (``cmd_``)
     - north
     - 590 ps
     - 590 ps
     - BUFx4, 6 fF
   * - loader port (``ld_``)
     - east
     - 410 ps
     - 410 ps
     - BUFx4, 3 fF
   * - AXI read master (``axi_``)
     - south
     - 750 ps
     - 750 ps
     - BUFx4, 4 fF
   * - resets and scan in functional mode
     -
     - 590 ps
     - 590 ps
     - BUFx4, 4 fF
   * - scan (``scan_``)
     - west
     - 4.0 ns at 10 ns in shift
     - 4.0 ns at 10 ns in shift
     - BUFx4, 4 fF

Every output is driven from a register, so the top can count the block's output delay from the clock arrival alone.
``axi_arvalid`` and ``axi_rready`` are the exception: each passes an AND gate with ``fabric_rst_n`` after its register, so they fall in the first cycle of a fabric reset.

Acceptance
----------

``make views-check`` checks the views of both levels, and ``make views-check-frozen`` and ``make views-check-eco`` one each.
Each level's own checks in ``make signoff`` build its views and accept them before its sign-off run.
A set is accepted when every rule below holds.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - abstract against the final DEF (``scripts/check_abstract.tcl``)
     - The abstract has the die's size. Every signal pin has the port's direction and its shapes, layer by layer, on the same edge. The supply pins are exactly the M8 and M9 straps of their net, and every via shape of the net on M8 and M9 lies within them. Obstructions stand on M1 to M7 only, and cover M1 to M6 over the whole block. No M7 obstruction or pin comes within 48 nm of a reserved track's centre, and every other part of M7 is covered over the full height. No M7 shape of the layout is wider than the strips' design-rule width.
   * - test top (``scripts/check_test_top.tcl``)
     - The abstract is placed in a die with margins, its tracks on the top's, and M6 and M7 are blocked beside it. Every reserved track over the block gets a net from the north edge to the south edge, and one net in a hundred has its pins one track beside its reserved track. After detailed routing on M6 and M7 the router reports no violation, and over the block every net lies on M7 on a reserved track only, along its own reserved track over the block's full height.
   * - timing models (``scripts/check_liberty.tcl``, OpenSTA, one session for each corner)
     - The model has one port for each pin of the abstract, in the same direction. Each input has setup and hold arcs and each output a clock-to-output arc to exactly one clock, the one that the Interface specification gives it (a scan port to either). Ports without arcs are those listed above. Placed in a top of its own, with propagated clocks, each input driven by the budget's driver and each output loaded as its budget says, every setup and clock-to-output path meets its budget counted from the clock reference's mean arrival.

Run ``views_1`` accepted the views of run ``route_10`` (frozen) and of run ``kit_eco_1`` (ECO, on route_8's layout).
The slack of a model is its margin against the budgets above, counted from its clock reference.

.. list-table::
   :header-rows: 1

   * - Figure (run ``views_1``)
     - Frozen
     - ECO
   * - signal pins equal to the final DEF
     - 466 of 466
     - 466 of 466
   * - reserved M7 tracks open
     - 921 of 921
     - 921 of 921
   * - test top, 921 nets
     - 0 violations, 9 nets jogged
     - the same abstract file, so the same run
   * - gpu_clk mean register arrival, slow / typical / fast
     - 354.1 / 273.5 / 227.9 ps
     - 383.7 / 295.7 / 245.6 ps
   * - fabric_clk mean register arrival, slow / typical / fast
     - 153.3 / 115.4 / 93.9 ps
     - 163.9 / 122.8 / 99.5 ps
   * - worst setup slack of an input, slow / typical / fast
     - +94.7 / +174.9 / +203.8 ps
     - +92.3 / +165.3 / +203.3 ps
   * - worst clock-to-output slack, slow / typical / fast
     - +135.0 / +179.2 / +203.8 ps
     - +184.4 / +213.2 / +229.1 ps

The views committed under ``views/`` are those of the signed-off databases of the repaired design: the frozen level's from run ``route_13``'s final database (see ``runs/route_13.rst``) and the ECO level's from run ``kit_eco_4``'s (see ``runs/kit_eco_4.rst``), each accepted by the level's own checks before ``make views-commit`` copied it, and held to the rebuilt views by the sign-off's ``[[rebuilt]]`` entries.

.. list-table::
   :header-rows: 1

   * - Figure (``route_13`` and ``kit_eco_4``)
     - Frozen
     - ECO
   * - signal pins equal to the final DEF
     - 466 of 466
     - 466 of 466
   * - reserved M7 tracks open
     - 921 of 921
     - 921 of 921
   * - test top, 921 nets
     - 0 violations, 9 nets jogged
     - 0 violations, 9 nets jogged
   * - gpu_clk mean register arrival, slow / typical / fast
     - 356.2 / 276.0 / 230.4 ps
     - 367.4 / 284.5 / 237.3 ps
   * - fabric_clk mean register arrival, slow / typical / fast
     - 156.9 / 118.4 / 96.5 ps
     - 159.3 / 120.3 / 97.9 ps
   * - worst setup slack of an input, slow / typical / fast
     - +103.1 / +173.5 / +200.5 ps
     - +87.5 / +171.0 / +198.7 ps
   * - worst clock-to-output slack, slow / typical / fast
     - +126.2 / +173.5 / +200.5 ps
     - +122.0 / +171.0 / +198.7 ps

The worst input is ``gpu_rst_n`` at the slow corner and ``fabric_rst_n`` at the typical and fast corners, and the worst output ``axi_arvalid`` at every corner, in both sets.
The ECO level's mean gpu_clk arrival is 7 to 11 ps later than the frozen level's. The kit update's higher wire capacitance and the ECO's ten clock-buffer swaps both add to it; their shares were not measured.

Hold at the ports is reported by the last check and not judged, because the model has a single clock-to-output table, from the late paths, for both the early and the late analysis.
Pin access from the top level is not routed in the test top.
``make views-check-bad`` gives the checks two broken copies of the frozen abstract, which they must reject: one with ``ld_req_valid`` moved by 0.576 um along its edge, and one with the gap over the reserved track nearest the middle of the block closed.

Routing and power
-----------------

The block uses M1 to M7 for signals and keeps off every third M7 track, which the top level uses for the cross-core routes.
M8 and M9 carry power, with the block's VDD and VSS pins on both.
The static drop budget of the block is 3% of 0.63 V; the top's own drop adds to it.

Scan
----

Sixteen chains of 1,013 flip-flops run from ``scan_in[i]`` to ``scan_out[i]`` (run ``route_1``).
Each pair of scan pins lies in its own slot of the west edge, and chain ``i`` takes the band of flip-flops at the height of its slot.
The fabric_clk flip-flops come first in the chain order, and the one chain that passes to gpu_clk flip-flops does so through a lockup latch (``scan_lockup_*``).
Within its band a chain is first ordered by placement, and after the clock tree it is ordered again, with the same flip-flops, ends and lockup latch, so that more neighbours in the chain share a clock net and its hold slack.
The final chain order and the inversion of each element are written to ``build/tile_prefetch/scan_chains.txt``, since the kit's scan flip-flop has only an inverting output.
In shift mode both clocks run at 100 MHz and are timed together, and ``scan_out`` carries each chain's last flip-flop in every mode.
``constraints/shift.sdc`` holds the scan flip-flops' SE pins rather than the ``scan_en`` port (see the specification, Clocks and modes), so ``scan_en`` is an input timed into the clock gates' test enables in shift mode, and the file reads only a netlist with scan flip-flops.
