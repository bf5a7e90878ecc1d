Run kit_eco_1: the kit update taken by ECO on the route_8 layout
==============================================================

The ECO level (``make kit-eco``) ran on a copy of the final database of run ``route_8`` (``6_final.odb``, built from commit 65e5a2b), with ``build/kit_update`` from ``make kit-update`` (60 banned cells, wire capacitance 12% higher on M1 to M4 and 8% higher on M5 to M7).
The frozen database was marked old for make (``make -o build/tile_prefetch/6_final.odb DRT_THREADS=8 kit-eco``), because its build folder held the copied files without the frozen level's stamps.
The functional and shift passes and the route ran at commit a2682f2, the routed pass, final stage, GDS, report and ``check-eco`` at commit 838589b with the route database marked old as well; the two commits differ in the routed pass only and in two lines of the route report.
Every OpenROAD session ran with 4 threads, the router with 8.

Steps
-----

The frozen database has none of the banned cells (its flow never uses cells below x1 and places LVT flip-flops, latches and clock gates), so the swap step found nothing to do.
Extraction with the update's rules gave the figures of run ``kit_margin_1``: gpu_clk setup -64.7 ps at SS on 59 endpoints, and 23, 29 and 33 scan-enable pins over the 320 ps slew limit at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Result
   * - swap to allowed twins
     - 0 swapped
     - no banned cell in the frozen database
   * - slew: drivers sized up
     - 0 (4 nets near the limit, each driver already the widest buffer of its threshold voltage)
     -
   * - slew: loads split onto a copy of their buffer
     - 3 added (BUFx24_ASAP7_75t_R)
     - 0 pins over the limit at SS, TT and FF (estimated wires on the 3 new nets)
   * - setup, threshold voltage and size (margin 20 ps)
     - 160 resized, 115 of them in place
     - gpu_clk setup +20.5 ps at SS (estimates on the changed nets)
   * - setup with buffers, hold
     - none needed
     - hold +5.7, +8.8 and +3.0 ps at SS, TT and FF
   * - shift pass
     - none needed
     - shift-mode setup over 960 ps, hold +10.3 ps at FF
   * - legalization
     - 48 cells placed (the 3 new and 45 resized to another footprint), no other cell moved
     - 120 nets without wires
   * - incremental route
     - 123 nets to route
     - stopped after 224 s on DRT-1231 (u_tile_sequencer.g_slot[8].g_surface[0].line_location[0]/SE, a load of one of the split nets)
   * - whole reroute in a session of its own
     - 92,702 nets
     - 0 violations after 7 passes, 0 antenna violations, 33 min (peak 18.3 GB)
   * - routed pass, threshold-voltage swaps only (margin 10 ps)
     - 56 resized in place, no wire taken off
     - gpu_clk setup -16.1 ps at SS (9 endpoints) to +10.1 ps at estimates

The whole reroute gave back 36.6 ps of setup at SS against the repair's estimates, more than the 20 ps margin, which is what the routed pass was added for.
Its swaps keep every wire, so the final extraction sees the layout that the pass timed, and only the swapped cells' nets took estimates in it.

Final database
--------------

Timing is the flow's own, with ``flow/kit_eco_report.tcl`` on the final database and its SPEF from the update's rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, update's rules (``kit_margin_1``)
     - After the whole reroute, before the routed pass
     - Final
   * - gpu_clk setup, func, SS
     - -64.7 ps (59 endpoints)
     - -16.1 ps (9 endpoints, -50.7 ps in all)
     - +4.5 ps
   * - gpu_clk setup, func, TT / FF
     - +115.0 / +164.5 ps
     - +111.0 / +157.8 ps
     - +111.0 / +157.8 ps
   * - fabric_clk setup, func, SS
     - +171.6 ps
     - +174.8 ps
     - +174.8 ps
   * - gpu_clk hold, func, SS / TT / FF
     - +5.7 / +8.8 / +3.0 ps
     - +11.2 / +8.0 / +3.2 ps
     - +11.2 / +8.0 / +3.2 ps
   * - fabric_clk hold, func, FF
     - +13.6 ps
     - +12.0 ps
     - +12.0 ps
   * - hold, shift, FF (gpu_clk / fabric_clk)
     - +10.3 / +10.8 ps
     - +9.4 / +9.8 ps
     - +9.4 / +9.8 ps
   * - pins over the slew limit, SS / TT / FF
     - 23 / 29 / 33
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - port-register skew, gpu_clk, SS
     - not measured
     - 40.8 ps (limit 58.8 ps)
     - 40.8 ps

``check-eco`` on the final database against the frozen one:

::

    pass: eco-change-share: 0.23% of 92900 instances (3 added, 0 removed, 214 resized; 0 only moved), limit 10%
    pass: eco-banned-cells: 0 banned cells, limit 0
    pass: eco-macros: 12 macros at their frozen place and orientation
    pass: eco-pins: 468 pins as frozen
    pass: eco-outline: die and core as frozen

Other checks
------------

These ran by hand on the final database, outside make: the layout check (utilization 51.2%, SLVT share 10.7%, 0 banned cells, every item passed), the scan-chain check against the frozen level's chain order (16 chains of 1,013 flops, passed), and the scan shift simulation of the ECO netlist (``SCAN SHIFT PASS``, 5 min).
Two sign-off groups ran with their own ``--out``:

- ``--only frozen`` passed logic, ports, pins, pin order and outline against the frozen database (cells added 3, removed 0, resized 214, moved 26, nets rerouted 52,237), 207 s.
- ``--only corners`` passed every item. SS, TT and FF take the update's rules, wire capacitance read 147.5 pF at both the slow and the fast corner, and a note says that one rule set serves both, 29 min.

The swap step met no banned cell on this layout. Its twin query was tried alone on a copy of the placed database with banned cells. There HB1xp67_ASAP7_75t_R went to BUFx24_ASAP7_75t_R, because the most used equivalent came before the narrowest, so the order was changed (commit de87ad5). It then gave BUFx2_ASAP7_75t_R, and the SLVT scan flop, clock gate and latch went to their LVT twins.

Not run
-------

- The whole sign-off run of the ECO level (``signoff run signoff/tile_prefetch_eco.toml``), so slack, electrical, clocks, DRC, LVS, IR drop, equivalence and the bench on this database have no verdict. Only the flow's own timing above stands for them.
- ``make signoff`` itself, which would build both levels from a clean checkout.
- The incremental route did not finish, so the path of an ECO without a whole reroute is untried on this design.
