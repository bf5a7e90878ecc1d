Run eco_2: the ECO stage's hold margin and a second round, on route_12's layout
================================================================================

Run ``route_12`` ended with one hold miss at FF (-0.9 ps) after an ECO whose hold repair used a 15 ps margin and added 5,643 cells, which also pushed utilization to 54.0%.
These tests took route_12's databases (built at commit 61be240) with the flow scripts of commits a2af509 to 6d2e186, one session each, outside make.

What the whole reroute gives back
---------------------------------

Hold slack at the fast corner was read per endpoint on the ECO's input (``5_route.odb`` with its extraction) and on the final database.
Endpoints under a margin at the ECO's input:

.. list-table::
   :header-rows: 1

   * - Margin
     - 0 ps
     - 6 ps
     - 8 ps
     - 10 ps
     - 15 ps
   * - Endpoints under it (scan inputs)
     - 172 (79)
     - 1,063 (814)
     - 1,882 (1,540)
     - 2,859 (2,441)
     - 5,721 (5,003)

Of the 15,022 endpoints that the repair did not touch (15 ps or more at its input), the whole reroute moved the median by 0.0 ps, 760 by more than -4 ps, 166 by more than -8 ps and 14 by more than -12 ps, the worst by -16.6 ps (``u_tile_sequencer.g_slot[46].g_surface[0].line_location[2]``, 15.7 ps before, -0.9 ps after).
Most of the large moves are on flops behind the sequencer's location clock gates and the tracker's payload gates, so they come from the rerouted clock nets.
The 5,581 endpoints that the repair mended ended at +7.9 ps or more (median +25.5 ps), because each buffer adds about 17 ps.
No margin of one repair therefore survives a whole reroute: even at 15 ps about two misses are expected from the tail of these moves.

Keeping the route
-----------------

- A fresh session on route_12's ECO database with the wires of the 11,226 nets of its hold buffers removed (global route of those nets, then ``detailed_route``) stopped in its third router pass (7,269 and 299 violations after the first two) with DRT-1231 on ``u_tile_sequencer.g_slot[46].x[7]/SE``, a pin of a net that still had its wires (1,249 s).
- In one session, 2,209 new hold buffers on every eighth scan input of the same database, legalized, then global and detailed route of the changed nets: no violation after 5 passes (1,324 s at 6 threads). The same with every cell within four sites of a new buffer moved by a site and back first, to renew its pin access: also none (1,284 s). The move was therefore not taken into the flow.
- The ECO stage of commit a2af509 with a 10 ps hold margin on route_12's routed database: 59 cells added and 231 resized by the setup repair, 2,670 hold cells (5,643 at 15 ps), 3,002 instances changed. Its route stopped with DRT-1231 on ``u_return_crossing.g_side[25].entry[4]/SI`` after 970 s, the same pin as in route_12's own ECO, so it would have been routed again as a whole. The whole reroute was not run.

Second round
------------

Commit 6d2e186 runs the stage twice. Round 2 reads round 1's routed result and, where it misses, repairs with 5 ps of hold and 10 ps of setup margin and routes the few changed nets.
On route_12's final ECO database (the one with the -0.9 ps miss) round 2 added 8 scan-enable split buffers and 4 hold buffers, resized 1 cell, and routed 25 nets with no violation in 1,073 s at 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - route_12 after its ECO
     - after round 2
   * - gpu_clk setup SS
     - -5.3 ps (1 endpoint)
     - -2.7 ps (2 endpoints)
   * - gpu_clk hold FF / SS
     - -0.9 ps (1 endpoint) / +13.6 ps
     - +5.9 / +13.6 ps
   * - fabric_clk setup SS, hold FF
     - +147.0, +13.2 ps
     - +147.0, +13.2 ps

The setup misses left are the path from the fill unit's holding register through its drop term into the return crossing's queue, which the repair cannot shorten; commit a2af509 takes the drop term out of that path in the RTL.

Not checked
-----------

- The round-1 ECO at 10 ps was not taken through its whole reroute and round 2, so the hold result of the two rounds together on one layout is not known from these tests.
- Round 2's own route can still stop on DRT-1231; it is then routed again as a whole, and the moves above come back.
- The ABC area script was tried once for the same purpose (synthesis only, the RTL of commit a2af509 with ``ABC_AREA=1``): 12,431.6 um2 and 92,603 cells, against 12,048.7 um2 and 83,769 cells with the speed script in run ``route_13``, so it was not used.
