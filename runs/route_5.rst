Run route_5: rebuild on the committed grid, and where the router's first pass fails
===================================================================================

The flow was rebuilt from the floorplan at commit 2c399d3 (``FLOW_THREADS=4``), since commit 7371f06 changed the grid stage, and the router then ran with 11 threads and no bound on its passes (``DRT_END_ITER`` empty).
It was stopped early in the second pass, once a study of the first pass's layout had found the cause of its violations in the clock tree (below), and the flow was rebuilt from the clock tree with the fix (run ``route_6``).

Rebuild
-------

Placement, clock tree and global route repeat run ``route_4`` exactly: the placed report, the clock-tree figures and the global route's 950,505 um of wire with no overflow are the same to the last digit, since the longer M7 strap ends at the north edge touch no cell and no global-route edge that carries demand.
After the global route's repair stage gpu_clk setup is +10.6 / +184.5 ps (SS / FF) and hold +16.9 / +5.0 ps, fabric_clk +171.3 / +222.6 ps and hold +20.1 / +5.0 ps, as in ``route_4``.

Grid at the north edge
----------------------

In ``route_4`` the deck found 16 V7.M7.EN.1 markers where each M7 strap ended at the edge of the outermost M8 strap.
The committed grid draws those 150 strap ends out by 0.05 um.
To judge it before a routed layout exists, this run's floorplan database was stripped of its unplaced standard cells (taps, macros and the grid stay) and streamed like the final database, and sign-off's drc check ran on it (``signoff run ... --only drc``, 620 s).
On the same 98 of 486 windows as in ``route_4`` the deck found no marker in any judged rule, so the pending row now says so; the full layout has not yet been through the deck with the new grid.

Detailed route
--------------

The first pass took 43 min 12 s (peak 37.2 GB) and left 42,814 violations, the same count as in ``route_4``; its progress lines carried the same counts at every step.
The second pass was stopped at 10% after 7 minutes.
The router's schedule (OpenROAD's ``FlexDR`` strategy table) rips up and reroutes every net in its first three passes and works only around violations from the fourth on, which is why the second pass costs as much as the first.

A second ``detailed_route`` on ``route_4``'s first-pass layout, meant to resume the route in a new session, stopped after 13 minutes with DRT-1231 (no access point) on four pins (``SI`` of three scan flops and ``D`` of one flop) of nets it had not touched, so a route cannot yet be continued from a snapshot.

Where the first pass fails
--------------------------

The router's own checker (``drt::check_drc``), run window by window over ``route_4``'s first-pass layout, found 32,285 violations, against the router's 32,494 before its recheck, with the same types.
Counted in 5 x 5 um bins, the worst 100 bins (8.9% of the row area) hold 41.5% of them, and 48 of the worst 50 lie in ``u_tile_sequencer`` (x 35 to 110 um, y 70 to 180 um).
Against the core's mean bin, those 50 bins hold:

.. list-table::
   :header-rows: 1

   * - Measure, per 5 x 5 um bin
     - Worst 50 bins
     - Core
   * - utilization after global route
     - 0.80
     - 0.46
   * - pins per um2
     - 14.4
     - 10.7
   * - clock gates (ICGx1)
     - 7.2
     - 0.5
   * - clock-tree cells (BUFx12 and dummy loads)
     - 20.6
     - 3.6
   * - multi-input cells (OA22, AND4/5, OR4/5)
     - 28
     - 14
   * - M3 to M4 vias after the first pass
     - 408
     - 124

Clock-tree cells and clock gates are 32% of the cell area there (7% over the core), and clock nets carry about 40% of the M4 and M5 wire.
The sequencer has 64 slots of 7 clock gates each; each of its 320 location gates drives 8 registers spread by bit over a median 39 um, and the tree builder put a tree of three BUFx12 under each (960 of the 3,106 BUFx12), with a double-spacing rule on every tree's root net.
The tree and its repairs raise the hot bins from 0.43 to 0.64 utilization at placement to 0.80 to 0.91.
Global route shows no overflow there: the trouble is pin access and via stacks inside the gcells.

Clock-tree variants were judged on this run's placed database through global route, at placement-estimate timing before any repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - BUFx12
     - Hot-bin utilization
     - Bins over 0.75
     - Global-route wire
   * - stock tree (as in the flow)
     - 3,106
     - 0.776
     - 50
     - 932,807 um
   * - no root-net rule, 3 sites of padding on ICGx1 and BUFx12
     - 3,106
     - 0.748
     - 54
     - 924,333 um
   * - as above, one BUFx12 under each location gate
     - 2,468
     - 0.668
     - 19
     - 912,665 um

Location gates with no buffer at all gave clock-pin slews up to 260 ps, and a placement blockage at 80% density over the band cost 3.7% of wire length, so the flow takes the third variant (commit 9c1aebe): the location gate nets are left out of the tree builder and get one BUFx12 each at the centre of their registers, the tree has no non-default rule, and every legalization after the tree keeps three free sites beside ICGx1 and BUFx12.
Its unrepaired skew estimate was 22 ps larger than the stock tree's.
