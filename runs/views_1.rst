Run views_1: hand-off views of route_10 and kit_eco_1 and their acceptance
=========================================================================

The views of the frozen level were written from copies of the final database, netlist, DEF, GDS and SPEF of run ``route_10`` (``make views-frozen VIEWS_FROZEN_DB=<copy>/6_final.odb``), and those of the ECO level from copies of the final files of run ``kit_eco_1``, which took the kit update on route_8's layout (``make views-eco VIEWS_ECO_DB=<copy>/6_final.odb``, with that run's ``build/kit_update``).
Both sets were then accepted with ``make views-check-frozen`` and ``make views-check-eco``, and ``make views-check-bad`` was run on the frozen abstract.
The Liberty views and clock references come from ``make views-frozen`` and ``make views-eco`` with the code of commit 6892bc6.
Both abstracts were written again by the abstract step of ``flow/views.tcl`` alone at commit 59d2a2f, after the change described below, which touched that step only.
The figures below come from ``make views-check-frozen``, ``make views-check-eco`` and ``make views-check-bad`` at commit 2ca3915, whose scripts are those of 4f2c2be.
A first pass of them at 4f2c2be was ended by a SIGTERM from outside after 24 minutes, in the test top of the copy with a closed track.
Every OpenROAD session ran with 4 threads, one at a time.

Views
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (route_10)
     - ECO (kit_eco_1)
   * - abstract
     - 112 kB, 176.688 x 262.980 um, 466 signal pins, VDD and VSS 55 straps each (47 on M8, 8 on M9), M1 to M6 covered, 920 M7 strips
     - the same file
   * - Liberty, slow / typical / fast
     - 375, 375, 374 kB, 468 ports, 435 with arcs
     - 375, 375, 374 kB, 468 ports, 435 with arcs
   * - gpu_clk mean register arrival, slow / typical / fast
     - 354.1 / 273.5 / 227.9 ps
     - 383.7 / 295.7 / 245.6 ps
   * - fabric_clk mean register arrival, slow / typical / fast
     - 153.3 / 115.4 / 93.9 ps
     - 163.9 / 122.8 / 99.5 ps
   * - time
     - about 25 s for the abstract, 2 min for each Liberty view
     - the same

The two abstracts are the same file, since the ECO keeps the frozen design's pins, outline and supply mesh and every other layer is covered whole.

Acceptance
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen (route_10)
     - ECO (kit_eco_1)
   * - abstract against the final DEF
     - pass: 466 of 466 signal pins, 921 of 921 reserved tracks open, widest M7 shape 0.032 um, 4,277 via shapes of each supply within its pins (45 s)
     - pass, the same figures
   * - test top
     - pass: 921 of 921 nets on their own reserved tracks, 9 of them jogged; 67,612 router violations after the first pass, 10 and 6 after the next two, 0 at the end; about 16 min
     - pass, the same figures (the same abstract file)
   * - worst setup slack of an input, slow / typical / fast
     - +94.7 (gpu_rst_n) / +174.9 (gpu_rst_n) / +203.8 ps (fabric_rst_n)
     - +92.3 / +165.3 / +203.3 ps (gpu_rst_n)
   * - worst clock-to-output slack, slow / typical / fast
     - +135.0 / +179.2 / +203.8 ps (axi_arvalid, through the reset gate)
     - +184.4 / +213.2 / +229.1 ps (axi_arvalid)

The slack of the models is measured against the budgets of the locked limits, counted from the mean register arrival of the clock reference, with each input driven by BUFx4 and each output loaded as its budget says.
The worst input is ``gpu_rst_n`` with the 590 ps budget of the resets, and the worst output ``axi_arvalid`` through its AND gate with ``fabric_rst_n``.

Broken abstracts
----------------

``make views-check-bad`` made two copies of the frozen abstract and passed, since every check failed where it must:

::

    pin_moved_abstract: miss: pins: 465 of 466 signal pins equal to the final DEF in direction, layer, edge and shape
      ld_req_valid is M4 176604 131808 176688 131832, the layout has M4 176604 131232 176688 131256
    track_blocked_abstract: miss: reserved-tracks: 920 of 921 reserved M7 tracks open, every other track covered by 921 full-height obstructions
      track at x 88.336 um is obstructed by 88.288 0.000 88.384 262.980
    track_blocked_test_top: miss: route-violations: 1 router violations after detailed route, limit 0
    track_blocked_test_top: miss: crossing-wires: 920 of 921 nets (9 with jogs in the margins) cross the block on their own reserved M7 track, ...
      cross_460 does not cross the block on its reserved track at x 91.216 um

The router had 67,532, 11, 7, 1, 1 and 1 violations after its passes (20 min), and the one left is a short on M7 between ``cross_460`` and its neighbour ``cross_457`` over the block's full height: with its own track closed and every other reserved track taken, the middle net can only share one.
At commit 59d2a2f, with nets on five reserved tracks only, the same copy failed on the crossing alone, since the router took the middle net to a free reserved track through the margins without a violation.
The moved pin was not given to the test top, which routes no net to a pin.

Causes and fixes
----------------

The first test top put a net on every one of the 921 reserved tracks and let OpenROAD's global router find the routes.
It reported capacity 0 in every routing cell under the block and took 16 minutes, and the detailed router then stopped with ``[ERROR DRT-0255] Maze Route cannot find path of net cross_0``.
Two causes were found.
The global router blocks its highest and lowest routing layer wherever the next layer is obstructed under a macro, and M7 was the highest, with M6 fully obstructed.
It also widens every obstruction of a macro by the layer's spacing, so the 96 nm gaps between the M7 strips hold no track for it even between M6 and M8.
The test top therefore writes the guides itself, one column of routing cells along each net.

The detailed router then held the nets to the wide-metal spacing of 72 nm from the strips (113 spacing violations on a small copy of the strips), because a strip is wider than 33 nm.
Every M7 shape of the block is 32 nm wide, so the strips now carry ``DESIGNRULEWIDTH 0.032``, and the acceptance checks that no M7 shape of the layout is wider.
With guide columns three reserved tracks wide, the router put nets on their neighbours' tracks and jogged over the block on M6 (42,303 violations after the first pass with 67 nets), so each guide column is now one reserved period wide.

With the obstructions that ``write_abstract_lef`` merges from the layout's shapes (772 kB of LEF), each router pass took about 9 minutes for 119 nets, so the test top was cut to five nets for a while (10 minutes).
On the copy with a closed reserved track, that test top routed its middle net around the closed gap on M6, through holes in the merged M6 obstructions over the block, with no violation:

::

    miss: crossing-wires: 4 of 5 nets (2 with jogs in the margins) cross the block on their own reserved M7 track, ...
      cross_2 has M6 at x 90.928 um, M6 at x 90.928 um, ... via at (91.024, 80.592), ... over the block

The abstract now covers M1 to M6 over the whole block (``-bloat_occupied_layers``, 112 kB), which the abstract check requires.
With one obstruction on each of those layers, five nets routed in about a minute, and the test top again routes a net on every reserved track.

Each timing model at first missed two budgets at the slow corner (``gpu_rst_n`` by -124.4 ps, ``cmd_valid`` by -6.6 ps) with ideal clocks.
OpenSTA takes a model's clock tree path off its arcs when the clock is ideal (``macro clock tree delay`` in the path report), so the check now propagates the clocks, and the arcs are taken as written.

Not run
-------

- No top level routed to the block's pins, so pin access from outside the block is not checked.
- Hold at the ports is reported and not judged, since the model has one clock-to-output table for both the early and the late analysis.
- The test top routes nets on M6 and M7 only, with guides of its own, so OpenROAD's global router was not used on the block at the top.
- The views of this run are not committed, and no sign-off run with the ``[[rebuilt]]`` entries was made apart from ``signoff run --only rebuilt`` on the frozen views of that time (before the full cover of M1 to M6) copied to ``views/`` and removed again (7 of 7 items passed).
- The typical corner's SPEF is the slow corner's file, since the kit and its update have one set of extraction rules each.
