Run enable_1: scan-enable tree built before global route, on route_8's database
================================================================================

The scan-enable tree stage (``flow/scan_enable_tree.tcl``, commit c1e210e) was run on a copy of run ``route_8``'s ``4_2_shift.odb`` (the RTL before commit 5935f88), and the flow's global-route stage (``flow/global_route.tcl``) and its repair stage (``flow/grt_repair.tcl``) after it, in a build folder of their own with ``FLOW_THREADS=4``.
Detailed route, the ECO stage, extraction and sign-off were not run.

Cause
-----

Both modes hold ``scan_en`` by case analysis, so the flow's repairs skip its tree unless the case is lifted for them.
The tree came from ``repair_design`` with the case lifted, at placement, after the clock tree and again after global route.
On ``route_8``'s ``4_2_shift.odb`` it was 238 BUFx24 and a port buffer, 22 levels deep, with 36 to 104 loads a net (72 on the median net).
Placement estimates read those nets far too low.
The table compares, by the number of loads a net has, the worst load slew of each net of the scan-enable tree on ``route_8``'s final database with placement estimates, with estimates from the global routes stored in the database, and extracted (the SPEF of the final stage).

.. list-table::
   :header-rows: 1

   * - Loads a net
     - Nets
     - Extracted / placement estimate, median at FF
     - largest at FF / SS
     - Extracted / global-route estimate, median at FF
     - largest at FF / SS
   * - 1 to 8
     - 14
     - 1.21
     - 1.38 / 1.29
     - 0.97
     - 1.06 / 1.06
   * - 9 to 16
     - 19
     - 1.20
     - 1.53 / 1.28
     - 0.94
     - 1.29 / 1.14
   * - 17 to 32
     - 25
     - 1.25
     - 1.88 / 1.62
     - 0.91
     - 1.13 / 1.06
   * - 33 to 48
     - 16
     - 1.61
     - 2.34 / 1.91
     - 0.98
     - 1.31 / 1.23
   * - 49 to 64
     - 85
     - 1.89
     - 2.52 / 2.02
     - 1.01
     - 1.44 / 1.29
   * - 65 and more
     - 141
     - 1.98
     - 4.78 / 3.36
     - 1.03
     - 1.92 / 1.60

The worst pin of the sign-off run, ``u_tile_sequencer.g_slot[3].g_surface[2].line_location[4]/SE`` (339.5 ps at FF), read 71.0 ps at placement estimates on a net of 72 loads on one BUFx24.
Its wire capacitance was 12.2 fF estimated and 13.3 fF extracted, so the difference lies in resistance, most likely because the routed net strings 72 M1 pins along thin wires where the estimate joins them by a Steiner tree.
The ECO stage's split moves loads above 70% of the limit onto a buffer of their own and judges the new nets at placement estimates, which cannot foresee that.

Tree
----

The stage collects every load of the old tree (16,208 scan flip-flop SE pins and 580 clock-gate SE pins), removes its 239 buffers and builds the tree again from the port, with the case lifted in its session.
The loads are halved at the median of their longer side until each group has at most 24 loads within a half-perimeter of 20 um, and each group gets a buffer at its centroid, on the nearest row site.
The buffers are grouped the same way, with wider boxes and fewer members at each level, until one buffer is left, which a BUFx16f beside the port drives.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Buffers
     - Group limit
   * - 1 (test enables)
     - BUFx4f
     - 1,072
     - 24 loads within 20 um
   * - 2
     - BUFx8
     - 143
     - 12 within 50 um
   * - 3
     - BUFx12f
     - 32
     - 8 within 100 um
   * - 4 to 6
     - BUFx16f
     - 8, 2, 1
     - 6 within 200 um
   * - 7 (port)
     - BUFx16f
     - 1
     -

The 1,259 buffers take 162.3 um2, against 104.4 um2 for the 239 of the old tree (0.13% more of the core).
Legalization moved cells 4.8 um at most (1,450.9 um in all), and ``check_placement`` passed.
The stage took 178 s at 2.5 GB, and a second run gave the same database byte for byte.

Every driver is sized until its loads are below half of the slew limit (160 ps) at both corners at placement estimates, and the stage stops with an error if a pin is still above it after legalization.
Half of the limit comes from the table: nets of up to 32 loads read at most 1.88 times their placement estimate once extracted, so a pin at 50% reaches at most 94% of the limit.
The figures of ``route_8``'s final database come after its ECO's whole reroute, so they include what a reroute around new cells adds.
The leaves keep below 32 loads for the same reason, since larger nets read up to 4.8 times their estimate.
No driver needed a larger cell on this database.
With the share set to 20% in a test copy of the stage, 982 buffers were sized up, three nets stayed over, and the stage stopped with ``scan enable tree at 28% of the slew limit after legalization`` and wrote no database.

Results
-------

Input pins of the scan-enable tree (16,788 test enables and the inputs of the tree's buffers), slew limit 320 ps.
The old tree at global route was measured on ``route_8``'s own stage databases, with estimates from the global routes stored in them; the same measure on this run's ``5_1_grt.odb`` gave exactly the figures of the stage's own session.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Worst SS / FF
     - Pins over 60% SS / FF
     - Over 80% SS / FF
     - Over 100% SS / FF
   * - old tree, ``4_2_shift.odb``, placement estimates
     - 210.2 / 208.0 ps
     - 62 / 38
     - 0 / 0
     - 0 / 0
   * - new tree, after legalization, placement estimates
     - 94.7 / 81.5 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - new tree, after global route, before the stage's repairs
     - 108.9 / 67.2 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - new tree, end of the global-route stage (``5_1_grt.odb``)
     - 108.9 / 67.2 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - new tree, end of the repair stage (``5_2_grt.odb``)
     - 108.9 / 67.2 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``route_8``, end of the global-route stage
     - 400.5 / 417.9 ps
     - 3,486 / 3,005
     - 467 / 533
     - 81 / 87
   * - ``route_8``, after the repair stage's ``repair_design -slew_margin 20`` (``5_2_grt.odb``)
     - 248.6 / 250.9 ps
     - 2,537 / 2,108
     - 0 / 0
     - 0 / 0
   * - ``route_8``, routed, extracted (ECO stage input)
     - 334.4 / 351.1 ps
     - not measured
     - not measured
     - 19 / 40
   * - ``route_8``, final, extracted (after the ECO's split and reroute)
     - 322.4 / 339.5 ps
     - not measured
     - not measured
     - 11 / 30

After global route the worst pins are test enables of ``u_line_state`` on leaf nets at SS (108.9 ps) and the inputs of level-4 buffers on the longest nets at FF (67.2 ps).
At 34% of the limit, the tree stays below it unless extraction reads a pin 2.9 times its global-route estimate, and the largest ratio in the table is 1.92, on a net of more than 64 loads.

The global-route stage itself read as in ``route_8``, within the noise of a new legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_8``
     - ``enable_1``
   * - wire after global route
     - 921,847 um, no overflow
     - 930,815 um, no overflow (M2 35.8%, M3 44.9%)
   * - gpu_clk setup SS right after global route
     - -35.4 ps (191 endpoints)
     - -23.9 ps (134 endpoints)
   * - gpu_clk hold FF right after global route
     - -13.1 ps (155 endpoints)
     - -9.1 ps (108 endpoints)
   * - hold buffers of the stage's repair
     - 820
     - 847
   * - end of the stage: gpu_clk setup SS / FF, hold SS / FF
     - +5.8 / +181.8, +5.5 / +3.5 ps
     - +5.4 / +160.2, +5.9 / +4.1 ps
   * - end of the stage: fabric_clk setup SS / FF, hold SS / FF
     - +172.4 / +223.2, +21.5 / +5.0 ps
     - +172.4 / +223.2, +21.6 / +5.0 ps

The stage took 802 s at 4.0 GB (global route 60 s).

The repair stage after it ended after one round at gpu_clk setup +10.8 ps at SS (``route_8`` +10.3 ps) and hold +5.9 ps at SS and +5.0 ps at FF, in 369 s.
Its ``repair_design -slew_margin 20`` with the case lifted found 5 nets over 80% of the limit and put 9 buffers on them, none in the scan-enable tree, which kept its 1,259 buffers.
In ``route_8`` the same step found 20 nets and put 23 buffers on them.

Clock-tree stage
----------------

The clock-tree repair stage (``flow/cts_repair.tcl``) lifts the case for a ``repair_design -slew_margin 20`` as well, which the new stage would make unnecessary for the tree.
A trial without it, from ``route_8``'s ``4_1_tree.odb`` through the tree repair, the shift-mode hold repair, the scan-enable tree stage and global route, showed that in ``route_8`` that step had not touched the tree.
The old tree reached ``4_2_shift.odb`` with the same 239 buffers and the same slews (210.2 / 208.0 ps) either way.
Its 54 buffers on 27 nets were a repair of other nets to 80% of the limit, and without them the tree repair stage ended at -1.3 ps of setup at SS instead of +6.0 ps.
The step therefore stays in the flow.
The trial's new tree read 106.6 / 71.5 ps after global route, with no pin over 60%, and its global-route stage ended at gpu_clk setup +4.8 ps at SS with 976 hold buffers.

ECO split
---------

The ECO stage's split is still in the flow and was not run.
It acts on loads above 70% of the limit with extracted parasitics.
On this tree that would need a pin to read more than twice its global-route estimate, which no net of up to 64 loads did on ``route_8``.
The split is therefore expected to find no work, and ``eco_in_scan_enable_<corner>_slew_worst_ps`` in the ECO stage's report will show it on the next routed run.

Open
----

- Detailed route, extraction, the ECO stage and sign-off have not run on the new tree, so every figure above is an estimate.
- A globally routed database cannot be extracted. ``extract_parasitics`` (``flow/extract.tcl``) on this run's ``5_1_grt.odb`` found nothing to extract (RCX-0107, no wires) and wrote no SPEF.
- The flow times SS and FF only, so sign-off's TT corner was not measured.
- The make targets were checked with ``make -n`` for their order only (tree, shift-mode hold, scan-enable tree, global route); the stages were run by hand with the flow's environment.
- The new stage was not run on the present RTL (commit 5935f88).
