Run route_13: the frozen level with the fill unit's false path removed and the ECO in two rounds
=================================================================================================

Run ``route_12`` missed gpu_clk setup at SS by 5.3 ps on a logically false path (the fill unit's drop term into the return crossing's queue), hold at FF by 0.9 ps after the ECO's whole reroute, and utilization (54.0%), mostly from the ECO's 5,643 hold cells at a 15 ps margin.
Commit a2af509 forms the fill unit's ``pop_ready`` without the drop term, which is nonzero only while ``gpu_fabric_flush`` already holds ``pop_ready`` low, and commit 6d2e186 runs the ECO stage in two rounds with a 10 ps hold margin in round 1 (run ``eco_2``).

``make signoff SIGNOFF_ARGS=--record`` started in a new clone of commit a2af509 with an empty build folder, 4 flow threads and 11 router threads.
When the make reached the ECO stage it was stopped, the clone was moved to commit 669d13e, and the same command was started again: every stage up to the detailed route had the same inputs at both commits, so the content stamps kept them, and the ECO stage and everything after it ran at 669d13e.

Synthesis to detailed route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_12``
     - ``route_13``
   * - synthesized cells (without buffers and ties), flip-flops
     - 83,974 (77,496), 17,679
     - 83,769 (77,545), 17,679
   * - synthesized cell area
     - 12,057.7 um2 (SLVT 17.4%)
     - 12,048.7 um2 (SLVT 16.6%)
   * - chain links on one clock net, before and after the new order
     - 4,745 to 8,886 of 17,662
     - 4,809 to 8,815 of 17,662
   * - tree repair: hold buffers gpu_clk / fabric_clk, setup cells
     - 5,358 / 146 (5,130 on scan inputs), 101
     - 5,221 / 205 (5,148 on scan inputs), 138
   * - shift-mode hold repair
     - 335 buffers, hold FF +3.0 ps, SS +10.9 ps, setup SS +713.0 ps
     - 409 buffers, hold FF -3.7 to +3.3 ps, SS +13.2 ps, setup SS +794.2 ps; 0 of 17,679 scan inputs untimed
   * - global route
     - 0 overflow, 1,050,260 um
     - 0 overflow, 1,045,812 um
   * - gpu_clk setup SS / hold FF after the global route's repair, estimates
     - +10.2 / +5.0 ps
     - +7.2 / +5.0 ps
   * - detailed route
     - 0 violations, 1,808 s
     - 0 violations after 8 passes (29,172, 3,737, 2,515, 37, 8, 8, 4, 0), 1,596 s
   * - routed, extracted, before the ECO: gpu_clk setup SS, hold FF
     - -19.6 ps, -10.7 ps (172 endpoints)
     - -7.9 ps (4 endpoints), -18.8 ps (164 endpoints); hold SS -19.6 ps (4 endpoints)

ECO
---

Round 1 added 13 cells for the scan-enable slew, 55 cells and 213 resizes for setup (718 s) and 2,651 hold cells at the 10 ps margin (341 s), 2,932 instances changed in all.
Its incremental route stopped after 759 s with DRT-1231 on three pins (``D`` of ``u_miss_tracker.g_payload[33].clear_address[24]``, ``SI`` of ``u_tile_sequencer.g_slot[7].y[11]`` and ``D`` of ``u_tile_sequencer.g_slot[28].g_surface[4].line_location[1]``), and the design was routed again as a whole in a session of its own: no violation, 1,671 s.
Round 2 found nothing to mend on the rerouted database (gpu_clk setup SS +13.3 ps, hold FF +1.1 ps, no slew or port-skew miss) and changed nothing (303 s).

Final database
--------------

From the flow's final timing (its own extraction, both corners) and the project's layout check on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_12``
     - ``route_13``
   * - gpu_clk setup SS / FF
     - -5.3 ps (1 endpoint) / +190.9 ps
     - +13.3 / +178.4 ps
   * - gpu_clk hold SS / FF
     - +13.6 / -0.9 ps (1 endpoint)
     - +10.0 / +1.1 ps
   * - fabric_clk setup SS / FF, hold SS / FF
     - +147.0 / +211.9, +37.4 / +13.2 ps
     - +114.1 / +194.9, +27.8 / +8.8 ps
   * - signal slew over the limit, SS / FF
     - 0 / 0
     - 0 / 0
   * - port-register skew from the mean, gpu_clk / fabric_clk at SS
     - 36.7 / 38.5 ps
     - 36.5 / 34.9 ps
   * - hold cells: tree repair, shift-mode repair, ECO
     - 5,504, 335, 5,643
     - 5,426, 409, 2,651
   * - standard cells and taps, utilization
     - 100,484 and 7,841, 54.0% (a miss)
     - 97,631 and 7,841, 53.6%
   * - SLVT share
     - 10.9%
     - 11.0%

Every item of the layout check passed: outline, utilization, pin sides, macros and their orientation, keep-outs, routing and supply layers, reserved M7 tracks (921 of 921 blocked, 0 of 17,131 M7 shapes on one), SLVT share and banned cells.
The scan check (16 chains of 1,104 to 1,105 flops, one lockup latch, 580 clock gates on ``scan_en``) and the clock-edge check in both modes passed on the final database.
The tightest hold path at FF (+1.1 ps) is a scan link between two slots' location registers in ``u_tile_sequencer``, as on route_12.

Stage times: synthesis 311 s, global placement 958 s, tree 359 s, new chain order 945 s (1,841 s on route_12, before commit 94524f3), tree repair 2,308 s and global route 661 s (both beside other jobs), shift-mode hold 877 s, global route's repair 1,429 s, detailed route 1,596 s, ECO round 1 2,135 s and its whole reroute 1,671 s, round 2 303 s, final 312 s.

The layout picture is ``route_13_final.png``.

Views and sign-off
------------------

The frozen level's hand-off views were built from the final database by the make and accepted: the abstract has 466 of 466 signal pins equal to the final DEF (unchanged from route_11's abstract), the test top routed its 921 crossing nets on their own reserved M7 tracks with no router violation, and every port budget holds at SS, TT and FF (worst +103.1 ps at SS, ``gpu_rst_n``).
They are committed under ``views/tile_prefetch/``; the ECO level's views under ``views/tile_prefetch_eco/`` are still those of run ``kit_eco_3``.

The make's own sign-off run of the frozen level would have started after these checks, about an hour before the end of the session, and was stopped; the sign-off command ran instead as ``signoff run signoff/tile_prefetch.toml -j 6 --out build/signoff/route_13`` from 12:31, beside the views and the kit-update ECO, without ``--record``.
Its ``rebuilt`` check failed because it started while the views were being built.
By the end of the session it had passed lock, size, design, structure, placement, equiv, crossings, bench, lvs, coverage, gatesim, drc (3 of 3), rtl, mutants, grid, power, macros and ir; the timing groups, routing, goals and the level checks had no verdict yet.
Its own timing reports (``build/signoff/route_13/timing``), read before their groups were judged:

.. list-table::
   :header-rows: 1

   * - Sign-off timing report
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +13.3 ps
     - +129.8 ps
     - +179.0 ps
   * - hold, functional mode
     - +10.0 ps
     - +4.8 ps
     - +1.1 ps
   * - setup / hold, shift mode
     - +799.0 / +10.0 ps
     - +917.8 / +4.8 ps
     - +982.2 / +1.1 ps

The kit-update ECO on route_13's final database started beside the sign-off run and was still in its functional-mode repair when the session ended, so the ECO level was not built.

Sign-off of the frozen level
----------------------------

In the next session, with the clone moved to commit c491e64 (which changed only documents, the frozen views and ``signoff/pending`` against 669d13e), ``make -k -j2 signoff-frozen eco-checked SIGNOFF_ARGS=--record``, the first half of ``make signoff``, ran from 14:34 in the same build folder.
The content stamps kept every stage of the frozen level; its views were built again and accepted, and its own checks passed (``own checks exit 0``: layout, scan, clock edges in both modes, scan shift through all 16 chains, views).
The sign-off run ``signoff run signoff/tile_prefetch.toml -j 8 --record --out build/signoff/full`` ended with::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1499 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  ir           2 of 2 items passed, 2376 s
   PASS  slack        36 of 36 items passed, 3406 s
   PASS  clocks       16 of 16 items passed, 3836 s
   PASS  routing      6 of 6 items passed, 4278 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tile_prefetch: 29 passed; not applicable: frozen, antenna, levels, faults, record

The make took 101 min, of which the sign-off run 4,278 s to its last group.
Its figures: setup +13.3 / +129.8 / +179.0 ps and hold +10.0 / +4.8 / +1.1 ps at SS / TT / FF (the same as the run above read), shift-mode setup +799.0 / +917.8 / +982.2 ps, no signal pin over its slew limit (worst 274.2 ps at SS), clock-pin slew 42.4 ps at TT, port-register skew gpu_clk 36.5 ps and fabric_clk 34.9 ps at SS, IR drop VDD 2.37% and VSS 1.96%, power 75.8 mW on the workload at SS, 858,516 um of wire.
``runs/signoff.csv`` holds the recorded figures.
The ECO level beside it is run ``kit_eco_4`` (see ``runs/kit_eco_4.rst``).

Release run of the frozen level
-------------------------------

In a later session, with the clone at commit 8c7a7d5 (against c491e64 only documents and comments of the kit ECO stage changed), ``signoff run signoff/tile_prefetch.toml -j 6 --release --out build/signoff/release_frozen`` ran on the same databases, with no other sign-off run beside it, and ended after 3,906 s to its last group; lines of its output::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2315 s
   PASS  slack        36 of 36 items passed, 3476 s
   PASS  routing      6 of 6 items passed, 3409 s
   PASS  sdc          23 of 23 items passed, 3906 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tile_prefetch: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv``: each equals its recorded value (setup +13.3 ps, hold +1.1 ps) except power, 75.789 mW against 75.788 mW recorded, within its tolerance of 1.52 mW.

Open
----

- No single ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder has taken both levels through: this run's make was stopped and started again at the ECO stage, and its sign-off ran in the next session; the frozen level alone took about 4 h from synthesis to GDS, and its sign-off run 71 min (4,278 s to its last group), so the whole run is longer than a working session.
- Hold at FF ends at +1.1 ps in the flow's and the sign-off's reports; round 2 mends only misses, not a small margin.
- The ECO's round-1 route stopped on DRT-1231 again (three pins), so the hold margin of round 1 met a whole reroute, as ``runs/eco_2.rst`` describes; the result met hold only by that margin and round 2's check.
