Run kit_eco_4: the ECO level on route_13's final database, with clock-side swaps
===============================================================================

The kit update taken by ECO (``make kit-eco``) on the final database of run ``route_13``, the frozen level of the repaired design, and the sign-off runs of both levels.

How it was run
--------------

In the clone of run ``route_13`` (``/var/cache`` folder, not committed) with route_13's build folder, so that the content stamps kept every frozen stage:

1. At commit c491e64, ``make -k -j2 signoff-frozen eco-checked SIGNOFF_ARGS=--record``, the first half of ``make signoff``, from 14:34. Nothing of the frozen level was built again. The frozen level's views were built again and accepted, its own checks passed (``own checks exit 0``), and its sign-off run ended with SIGNOFF PASS (see ``runs/route_13.rst``), 101 min in all.
2. Beside it, the ECO's functional pass with the ECO stage of that commit. Its threshold-voltage swaps stopped at -5.3 ps of gpu_clk setup at SS (next section), and the resizer's setup repair that followed had not finished one move sequence after 36 min. The pass was stopped, and the cause was found in trial sessions on a copy of the pass's database (next section).
3. Commit 4c5050d added the clock-side swaps. ``make -k eco-checked`` at that commit ran the ECO again from the frozen final database, from 16:36 to its report at 17:44.
4. The ECO level's own checks were then run as ``make -k -j6 own-checks-eco``, the same targets that ``eco-checked`` makes one after the other, with the status written to ``build/own_checks_eco.status`` as ``eco-checked`` writes it.
5. ``make views-commit`` copied both levels' accepted views into ``views/``, and ``make signoff-eco-run SIGNOFF_ARGS=--record`` ran the ECO level's sign-off at the commit with those views.

So the two levels were signed off in one clone and one build folder, but not by one ``make signoff``, since the ECO stage changed between the two halves.

Why the swaps stopped
---------------------

With the update's extraction, route_13's final database reads gpu_clk setup -22.3 ps at SS and hold +0.3 ps at FF (functional mode).
The data-path swaps took setup to -5.3 ps in 10 rounds and then made 8 more rounds without a gain: 192 swaps in all.
A trial session stopped after the swaps and reported the four endpoints that were left, all in ``u_loader_port``: ``clear_read`` (-5.3 ps), ``loader_pointer[6]`` (-4.8 ps), ``loader_pointer[4]`` (-1.2 ps), and one at +8.9 ps.
The worst paths to ``clear_read`` and ``loader_pointer[6]`` run from ``loader_hot[55]`` through 25 and 30 cells, and every one of those cells was SLVT already, so no data-path swap was left on them.
The resizer's size-up repair that the stage runs next read -15.1 ps after it (its estimates of the nets that it changes), and its repair with buffers ran for 36 min without finishing.

The capture registers' clocks arrived 39.3 ps before the launch register's (354.6 against 393.9 ps at SS, 32.3 ps of which the reconvergence credit gives back).
A threshold-voltage swap of a clock buffer keeps its wires, as a data-path swap does, and is timed exactly on the extracted wires.
In the trial, the capture side's leaf buffer of ``clear_read`` from BUFx12 LVT to RVT took that endpoint from -5.3 to +3.8 ps, and four more such swaps took the worst setup slack to +2.2 ps with the worst hold slack unchanged.
A second round found no endpoint: ``find_timing_paths -slack_max`` with the +10 ps target returned no path on that database, whose worst slack was then +2.2 ps (why was not found). The clock-side swaps now take the worst paths without ``-slack_max`` and filter them in Tcl; the data-path swaps still use ``-slack_max``. A second trial from the first trial's database then took setup to +10.3 ps with five more swaps.

Change, commit 4c5050d
----------------------

``flow/kit_eco_vt.tcl``, ``vt_clock_swaps``: round by round, for each endpoint of a register still under the target (+10 ps), the buffers, inverters and clock gates on the capture clock's path go to a slower twin of the same layout, and those on the launch clock's path to a faster one, leaving out cells on both paths.
A swap is kept only if the endpoint's slack rises, the worst setup slack at any corner does not fall, and the worst hold slack at any corner stays at or above its old value or 1 ps, whichever is lower.
``flow/kit_eco.tcl`` runs it in the functional mode after the data-path swaps, in the functional pass and in the routed pass; the shift pass leaves the clock alone.

ECO passes
----------

::

   kit_func_in setup -22.3 ps hold 0.3 ps, 0 slew, capacitance or fanout misses
   kit_func_setup threshold-voltage round 1: 101 endpoints under 10.0 ps, 121 swaps kept of 121, setup -16.1 ps, hold 0.3 ps
   ...
   kit_func_setup threshold-voltage round 18: 4 endpoints under 10.0 ps, 4 swaps kept of 4, setup -5.3 ps, hold 0.3 ps
   kit_func_setup_vt: 0 cells added, 192 resized (192 in place), 0 removed
   kit_func_setup clock round 1: 8 endpoints under 10.0 ps, 6 swaps kept, setup 2.2 ps, hold 0.3 ps
   kit_func_setup clock round 2: 4 endpoints under 10.0 ps, 4 swaps kept, setup 10.3 ps, hold 0.3 ps
   kit_func_setup_clock: 0 cells added, 10 resized (10 in place), 0 removed
   kit_func_setup_size: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_setup_buffer: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_hold: 0 cells added, 0 resized (0 in place), 0 removed
   kit func: 202 instances changed, 0 nets to route again
   kit shift: 0 instances changed, 0 nets to route again
   kit_func_routed_in setup 10.3 ps hold 0.3 ps, 0 slew, capacitance or fanout misses
   kit func_routed: 0 instances changed, 0 nets to route again

The ten clock swaps are BUFx12 of the register tree from LVT to RVT, all on capture sides: eight leaf buffers (``clkbuf_leaf_534``, ``484``, ``483``, ``234``, ``303`` and ``248`` of ``gpu_clk_regs``, ``clkbuf_leaf_11`` and ``22`` of ``gpu_clk``) and two buffers above leaves (``clkbuf_6_49__f`` and ``clkbuf_6_51__f``). One more swap was tried and undone.
No wire came off, so the route had nothing to do and the routed pass, which extracts the layout again, read the functional pass's slack.
Stage times: functional pass 968 s, shift pass 1,140 s, route 16 s, routed pass 388 s, final 77 s, then the GDS and the report of both modes (about 24 min, most of it the shift-mode report).

Flow's final timing (update's extraction, ``reports/kit_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - gpu_clk setup, functional mode
     - +10.3 ps
     - +116.6 ps
     - +167.4 ps
   * - gpu_clk hold, functional mode
     - +8.8 ps
     - +4.5 ps
     - +0.3 ps
   * - fabric_clk setup / hold, functional mode
     - +109.7 / +28.2 ps
     - +162.9 / +15.5 ps
     - +193.0 / +9.1 ps
   * - gpu_clk setup / hold, shift mode
     - +789.6 / +8.8 ps
     - +911.7 / +4.5 ps
     - +977.9 / +0.3 ps
   * - port-register skew from the mean, gpu_clk / fabric_clk
     - 38.9 / 35.2 ps
     -
     - 25.9 / 21.5 ps

No pin is over a slew, capacitance or fanout limit at any corner.

.. image:: kit_eco_4_final.png

The picture is of the ECO level's final database; the swaps changed no place or wire, so it shows route_13's layout.

Own checks and views
--------------------

``make -k -j6 own-checks-eco`` (30 min 38 s) wrote ``own checks exit 0``:

- ECO check: 0.21% of 97,643 instances changed (0 added, 0 removed, 202 resized, 0 only moved), limit 10%; 0 banned cells; 12 macros, 468 pins, die and core as frozen.
- Layout check: every item passes (utilization 53.6%, SLVT share 11.2%, 921 of 921 reserved M7 tracks blocked, 0 banned cells).
- Scan check (16 chains of 1,104 to 1,105 flops, chains equal to the frozen order), clock-edge check in both modes, scan shift through all 16 chains (0 mismatches, 0 unknowns).
- Views: the abstract has 466 of 466 signal pins equal to the final DEF and 921 of 921 reserved M7 tracks open, the test top routed its 921 nets on their own tracks with 0 router violations, and every port budget holds at SS, TT and FF (worst +87.5 ps at SS, ``gpu_rst_n``).

Sign-off
--------

``make signoff-eco-run SIGNOFF_ARGS=--record`` at commit 394d713, from 18:15, ran ``signoff run signoff/tile_prefetch_eco.toml -j 8 --record --out build/signoff/eco``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 3128 s
   PASS  slack        36 of 36 items passed, 3471 s
   PASS  clocks       16 of 16 items passed, 4082 s
   PASS  routing      6 of 6 items passed, 4571 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tile_prefetch_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures, with the update's extraction: gpu_clk setup +10.3 / +117.8 / +167.7 ps and hold +8.8 / +4.5 / +0.3 ps at SS / TT / FF, the same hold in shift mode and shift setup +789.5 / +911.7 / +977.9 ps. No signal pin is over its slew limit (worst 294.7 ps at SS), clock-pin slew is 44.9 ps at TT, and port-register skew is gpu_clk 38.9 ps and fabric_clk 35.2 ps at SS. DRC is clean (258 rules), LVS clean (0 opens of 97,684 nets, 0 shorts), IR drop VDD 2.37% and VSS 1.96%, and power 76.1 mW on the workload at SS.
``runs/signoff.csv`` holds the recorded figures of both levels.

Limits of this run
------------------

- The two levels were not signed off by one ``make signoff`` from an empty build folder. The frozen level's sign-off ran at c491e64, the ECO level's at 394d713, and the ECO stage changed in between (4c5050d). The frozen level's flow inputs are the same at all three commits.
- No ``signoff run --release`` was made on either level in this session; both were made in a later session (see the next section).
- The clock-side swaps are judged in the functional mode only, at all three corners, and by the worst setup and hold slack of the whole design. The shift pass timed shift mode after them and had nothing to repair. Each swapped leaf buffer also delays the other registers on its net, and those are judged only through those worst slacks.
- Hold at FF is +0.3 ps in the flow's timing with the update's extraction (a scan link in ``u_tile_sequencer``); the swaps did not move it, and nothing in the ECO adds hold margin.
- The data-path swaps made 8 rounds (rounds 11 to 18) without raising the worst slack, and those swaps were kept. They still use ``find_timing_paths -slack_max``, which returned no path at a +10 ps target on one database whose worst slack was +2.2 ps; the cause was not found.
- Commit 7b8300a, after the sign-off, changed only comments in ``flow/kit_eco.tcl`` and ``flow/kit_eco_vt.tcl``. The content stamps hash those files, so a later make runs the ECO again; it was not run again at that commit.

Release run of the ECO level
----------------------------

In a later session, with the clone at commit 8c7a7d5 (against 4c5050d, whose ECO stage built these databases, the ECO stage's files differ only in comments), ``signoff run signoff/tile_prefetch_eco.toml -j 8 --release --out build/signoff/release_eco`` ran on the same databases after the frozen level's release run (see ``runs/route_13.rst``), with no other sign-off run beside it, and ended after 3,992 s to its last group; lines of its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  drc          3 of 3 items passed, 1615 s
   PASS  slack        36 of 36 items passed, 3137 s
   PASS  routing      6 of 6 items passed, 3992 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tile_prefetch_eco: 31 passed; not applicable: antenna, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv``: each equals its recorded value (setup +10.3 ps, hold +0.3 ps, power 76.097 mW).
The ECO stage itself was not run again at 8c7a7d5, so the content stamps of a later make still differ from those of this build folder.
