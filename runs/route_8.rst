Run route_8: whole sign-off from a clean checkout in one invocation, ECO repair rerouted
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 65e5a2b with an empty build folder (``FLOW_THREADS=4``, router 11 threads), started once and left alone until it ended: 200 min 22 s from synthesis to the sign-off verdict.
Every stage ran from its own inputs, and the clone was not changed while it ran.

Changes against route_7
-----------------------

Only the ECO stage changed (65e5a2b): setup margin 35 ps, hold margin 15 ps, and scan-enable loads split above 70% of the slew limit instead of 85%.
Every stage before it gave the same database as ``route_7``: the routed database ``5_route.odb`` of the two runs is byte for byte the same, and the router passed through the same violation counts (27,602, 3,631, 2,701, 77, 20, 14, 14, 0).
The global route and its congestion map are therefore those of ``route_7`` (``route_7_grt_congestion.png``).

Stages
------

Synthesis 239 s, floorplan and grid 104 s, global placement 565 s, stitching 52 s, detailed placement 78 s, tree 308 s, tree repair 515 s, shift-mode hold 453 s, global route 742 s, its repair 331 s, detailed route 1,357 s, ECO 3,330 s, final 275 s; then GDS, the project's checks and the sign-off run (``-j 8``, 54 min).

ECO stage
---------

The routed database read the same misses as in ``route_7``: gpu_clk setup -31.0 ps at SS (30 endpoints), hold -16.4 ps at SS and -13.8 ps at FF, 59 scan-enable pins over the slew limit and one port register over its guard.

.. list-table::
   :header-rows: 1

   * - Step
     - ``route_7`` (margins 20 / 5 ps, split above 85%)
     - ``route_8`` (margins 35 / 15 ps, split above 70%)
   * - scan-enable slew
     - 52 cells
     - 81 cells (31 nets split)
   * - setup repair, at estimates
     - 13 added, 120 resized, ended at +11.6 ps
     - 28 added, 223 resized, ended at +21.9 ps
   * - hold repair
     - 809 endpoints, 808 cells added
     - 6,735 endpoints, 7,075 cells added (area +2.3%)
   * - route
     - incremental route stopped on DRT-1231; whole route in a new session, 0 violations
     - incremental route 15,736 then 1,472 violations, stopped on DRT-1231; whole route in a new session 27,578, 4,096, 2,849, 67, 6, 6, 0 in 21 min, no antenna violation
   * - flow's extracted timing: gpu_clk setup SS, hold SS / FF
     - -7.5 ps, -4.1 / -5.8 ps
     - -29.4 ps (20 endpoints), +10.0 / +2.4 ps
   * - scan-enable pins over the limit, SS / FF
     - 0 / 0
     - 11 / 30, worst 339.5 ps

The hold margin closed hold at every corner, but the repair's 7,075 cells cost setup and slew.
The three worst setup paths start at ``u_tile_sequencer.walk[5]`` and end at the enables of sequencer slot clock gates, and all three pass a hold buffer that the ECO put on the register's output:

::

     1    0.7   11.6   37.5  539.4 v eco_hold_4733/Y (BUFx2_ASAP7_75t_R)
     ...
    61   50.4   84.1   93.4 1283.8 ^ place4384/Y (BUFx8_ASAP7_75t_SL)
     1    7.5   89.1  106.1 1389.9 ^ _126337_/Y (AO221x1_ASAP7_75t_SL)
                89.9    4.9 1394.9 ^ u_tile_sequencer.g_slot[45].u_state_gate.gate/ENA (ICGx1_ASAP7_75t_L)
                            -29.4   slack (VIOLATED)

The scan-enable loads had all been below 70% of their limit at estimates, and the whole reroute around the new hold cells lengthened their wires.
The stage's parent session holds 21 GB while the new session routes (22 GB at its peak). A trial of the same stage, started beside this run on the ``route_7`` routed database, lost its parent session to the kernel's out-of-memory killer (20.5 GB) when this run's detailed route started; its new session went on and routed the design with the same violation counts as this run.

A trial of the whole ECO stage on the same routed database, after this run and outside make, changed only the hold repair to ``repair_timing -hold -hold_margin 10 -setup_margin 30``, so that no hold cell takes a path's setup slack below 30 ps at estimates.
It added 3,658 hold cells for 3,561 endpoints (3,991 changed cells in all) and left setup at +21.9 ps at estimates.
The incremental route (11,564 then 1,006 violations) stopped on DRT-1231, and the new session routed the design to no violation (27,205, 3,912, 2,584, 36, 7, 3, 3, 0).
The flow's extracted timing then read gpu_clk setup -3.2 ps at SS (1 endpoint), hold +9.1 ps at SS and -0.2 ps at FF (1 endpoint), and scan-enable pins over the limit 4 at SS (320.3 ps) and 55 at FF (335.8 ps).
That layout has not been through fill, GDS or sign-off, and the flow was not changed to it: setup is 26 ps better than this run's, and the scan-enable tree is still short.

Sign-off
--------

Whole run, every group (``signoff run signoff/tile_prefetch.toml -j 8 --record``), with the pending rows of ``route_7``: SIGNOFF FAIL, 24 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route_7``
     - ``route_8``
   * - setup func SS / TT / FF
     - -31.0 ps (30 endpoints) / not a miss / +165.8 ps
     - -29.4 ps (20 endpoints, -217.9 ps in all) / +127.9 ps / +176.2 ps
   * - hold SS / TT / FF, both modes
     - -16.4 (4) / -9.8 (27) / -13.8 ps (176)
     - +10.0 / +9.3 / +2.4 ps
   * - shift mode setup SS
     - met
     - +693.1 ps
   * - scan-enable pins over 320 ps, SS / TT / FF
     - 19 / 19 / 40, worst 351.1 ps
     - 11 / 11 / 30, worst 339.5 ps
   * - clock-pin slew at TT
     - no pin over
     - no pin over, worst 39.7 ps
   * - port skew, gpu_clk at SS
     - one register 59.8 ps against 58.8 ps
     - 42.5 ps, none over
   * - routing
     - 0 violations, shorts and opens
     - 0 violations, shorts and opens of 93,086 nets; 763,568 um, 1,056,022 vias
   * - DRC deck, LVS
     - clean, clean
     - clean (258 rules), clean (468 ports labelled)
   * - power, IR drop
     - 73.2 mW, 2.36% / 1.96%
     - 73.2 mW (workload, SS), 2.36% VDD / 1.96% VSS
   * - cells, utilization, SLVT
     - 85,704, 50.0%, 11.2%
     - 92,888 and 7,841 taps, 51.2%, 10.5%
   * - coverage, mutants
     - 100% / 100%, 27 of 30 and 18 of 20
     - 100% / 100% (852 lines, 306 branches), 27 of 30 and 18 of 20

The slack and clocks groups also failed on the pending rows of ``route_7`` with nothing left under them (the six hold rows and the port-skew row); ``signoff/pending`` now holds only this run's two misses.
Every other group passed or was not applicable (lock: the clone had no locked limits beside it; frozen, antenna, rebuilt, levels, faults; record wrote the row in ``runs/signoff.csv``).

The project's checks on the final database passed: layout (outline 172.37 x 258.66 um, height/width 1.501; utilization 51.2% with 92,888 cells, 7,841 taps and 12 macros; 466 pins on their edges; 921 reserved M7 tracks empty; SLVT 10.5%; no banned cell), scan (16 chains of 1,013, one lockup latch, 580 clock-gate test enables on ``scan_en``, 26 synchronizer first stages each followed by its second stage) and scan shift of every chain (257 bits compared a chain, no mismatch, no unknown).

.. image:: route_8_final.png
   :width: 300

Open
----

- Setup at SS misses by 29.4 ps and 11 to 30 scan-enable pins are over the slew limit, both from the size of the ECO's hold repair. The trial above with a setup margin on the hold repair read -3.2 ps of setup and -0.2 ps of hold after its reroute; the scan-enable loads still grow past the limit in a whole reroute, so their repair needs wire estimates closer to the routed ones or a repair after the route.
- The ECO stage's parent session keeps its database in memory while the reroute runs, so nothing large can run beside it.
