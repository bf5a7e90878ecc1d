Run kit_eco_3: the ECO level on route_11's final database, signed off
===================================================================

Run ``kit_eco_2`` ended 25.1 ps short of gpu_clk setup at SS (see ``runs/kit_eco_2.rst``).
Its final database, read in OpenSTA with the update's extraction at SS only, showed two kinds of failing path: from ``u_loader_port.loader_hot[39]`` to ``loader_pointer`` and ``answered`` (as in the frozen level), and from ``gpu_rst_n`` to six clock-gate enables in ``u_cmd_decode``, which the frozen level had passed.
The second kind went through ``kit_func_design_0``, a BUFx16f that the functional pass's ``repair_design`` had added for a net near its slew limit: it drove 37 loads and 50 fF, and the wire after it took 156 ps.
No pin of the frozen database is over a slew, capacitance or fanout limit with the update's extraction, so those repairs of loads over 90% of the limit (two drivers sized up, 34 buffers) only cost setup.

In the same session, ``replace_cell`` of a cell by its threshold-voltage twin kept the extraction of its nets (report_net: wire capacitance 9.1232 fF before and after) and moved the worst slack through it by 8.4 ps, so threshold-voltage swaps can be timed exactly on extracted wires, where ``repair_timing`` estimates the nets of every cell that it changes.
A trial of such swaps on route_11's final database with the update's extraction took gpu_clk setup at SS from -36.3 to +10.7 ps with 70 swaps in 71 s, hold unchanged.

Changes, commits 2dfdb30 and 02368ec:

- ``flow/kit_eco_vt.tcl``: round by round, every combinational cell with a faster twin of the same layout (RVT to SLVT or LVT, LVT to SLVT, usable cells only) on the worst path to each endpoint with less than +10 ps of setup slack at any corner goes to its fastest twin; a swap is undone if it takes the hold slack at the cell's outputs under both its old value and 1 ps.
- ``flow/kit_eco.tcl``: setup is repaired by those swaps first, then by ``repair_timing`` only for what they leave; only loads over their limit count for the slew and capacitance repairs; after the swaps the design is estimated and its extraction read again, since the swaps leave their nets marked for estimates, which stopped ``repair_timing`` on EST-0104 in the first attempt.

How it was run
--------------

In a clone of main at 02368ec (``/var/cache`` folder, not committed), with route_11's build folder copied in and the content stamps' paths rewritten, so the frozen level was not built again and the ECO started from route_11's ``6_final.odb``:

- ``make kit-eco``: 44 min 38 s (4 threads);
- ``signoff run signoff/tile_prefetch_eco.toml -j 8 --record`` on the final database, without ``[[rebuilt]]`` entries (commit 02368ec): 2,677 s;
- ``make -k own-checks-eco`` beside it: ``own checks exit 0``;
- ``make views-commit`` with the frozen views of route_11 (``make views-frozen`` and ``make views-check-frozen`` in a clone at ed4c459 with ``VIEWS_FROZEN_DB`` at route_11's database) and the ECO's views of this run;
- ``signoff run --release`` on both configurations at the commit with the views and ``[[rebuilt]]`` (see the section on it below).

Repair passes
-------------

::

   kit_func_in setup -36.3 ps hold 2.9 ps, 0 slew, capacitance or fanout misses
   kit func: 0 nets near a limit, 0 drivers sized up
   kit_func_design: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_setup threshold-voltage round 1: 79 endpoints under 10.0 ps, 48 swaps kept of 48, setup -4.7 ps, hold 2.9 ps
   kit_func_setup threshold-voltage round 2: 2 endpoints under 10.0 ps, 12 swaps kept of 12, setup -3.8 ps, hold 2.9 ps
   kit_func_setup threshold-voltage round 3: 2 endpoints under 10.0 ps, 10 swaps kept of 10, setup 10.7 ps, hold 2.9 ps
   kit_func_setup_vt: 0 cells added, 70 resized (70 in place), 0 removed
   kit_func_setup_size: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_setup_buffer: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_hold: 0 cells added, 0 resized (0 in place), 0 removed
   kit func: 70 instances changed, 0 nets to route again
   kit shift: 0 instances changed, 0 nets to route again
   kit_route_open_nets 0
   kit_func_routed_in setup 10.7 ps hold 2.9 ps, 0 slew, capacitance or fanout misses
   kit func_routed: 0 instances changed, 0 nets to route again

No swap was undone for hold. With no wire taken off, the route had nothing to do, and the routed pass, which extracts the layout again, read the same slack as the functional pass: the swaps' timing on the extracted wires held.
Stage times: functional pass 542 s, shift pass 736 s, route 15 s, routed pass 357 s, final 59 s.

Flow's final timing (update's extraction, whole final database):

::

   kit_final_func_gpu_clk_slow_setup_wns_ps 10.7
   kit_final_func_gpu_clk_typical_setup_wns_ps 108.1
   kit_final_func_gpu_clk_fast_setup_wns_ps 153.2
   kit_final_func_gpu_clk_fast_hold_wns_ps 2.9
   kit_final_func_fabric_clk_slow_setup_wns_ps 119.8
   kit_final_shift_gpu_clk_fast_hold_wns_ps 9.0
   kit_final_shift_fabric_clk_fast_hold_wns_ps 4.6

The project's checks
--------------------

::

   pass: eco-change-share: 0.08% of 88891 instances (0 added, 0 removed, 70 resized; 0 only moved), limit 10%
   pass: eco-banned-cells: 0 banned cells, limit 0
   pass: eco-macros: 12 macros at their frozen place and orientation
   pass: eco-pins: 468 pins as frozen
   pass: eco-outline: die and core as frozen
   pass: utilization: 50.5% (88879 cells and 7841 taps 13832 um2, 12 macros 8696 um2, core 44585 um2), limit 52% within 2 points
   pass: slvt-share: 11.9% (10576 of 88879 cells), limit 35%
   pass: banned-cells: 0 banned cells, limit 0
   check_scan: pass
   scan shift: 16 chains of 1017 flops, 257 bits compared on each, 0 mismatches, 0 unknown

The views of both levels were accepted:

::

   pass: pins: 466 of 466 signal pins equal to the final DEF in direction, layer, edge and shape
   pass: reserved-tracks: 921 of 921 reserved M7 tracks open, every other track covered by 920 full-height obstructions
   pass: route-violations: 0 router violations after detailed route, limit 0
   pass: crossing-wires: 921 of 921 nets (9 with jogs in the margins) cross the block on their own reserved M7 track, and nothing else of them lies over the block
   pass: budgets: * inputs, budget 590 ps: 18 ports, worst setup slack +77.2 ps (gpu_rst_n)     (ECO, slow corner)
   pass: budgets: axi_* outputs, budget 750 ps: 55 ports, worst clock-to-output slack +131.8 ps (axi_arvalid)     (ECO, slow corner)

Sign-off
--------

::

   SIGNOFF PASS tile_prefetch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the level's 16 figures to ``runs/signoff.csv`` (commit 64fce08); ``rebuilt`` had no entry at that commit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, update's extraction, both modes)
     - SS
     - TT
     - FF
   * - gpu_clk setup, functional mode
     - +10.7 ps (``u_loader_port.queue_read`` to ``loader_pointer[3]``)
     - +108.0 ps
     - +153.5 ps
   * - setup, shift mode
     - +764.1 ps
     - +901.6 ps
     - +974.5 ps
   * - hold, both modes
     - +13.1 ps
     - +12.3 ps
     - +2.9 ps
   * - output setup / hold, functional mode
     - +119.8 / +59.9 ps
     - +169.1 / +37.9 ps
     - +196.6 / +24.4 ps
   * - worst slew (limit 320 ps)
     - 298.6 ps
     - 268.7 ps
     - 279.6 ps
   * - worst capacitance (limit 23.04 fF)
     - 14.6 fF
     - 15.1 fF
     - 15.8 fF
   * - port-register skew, gpu_clk (limit 58.8 ps) / fabric_clk (limit 83.3 ps)
     - 47.8 / 33.7 ps
     - 37.0 / 25.9 ps
     - 30.9 / 21.5 ps

Other figures of the same run: clock-pin slew 34.4 ps at TT (limit 60); static IR drop 2.37% VDD (14.9 mV), 1.96% VSS (12.3 mV); power 73.47 mW (workload, SS; the frozen level's route_11: 73.2 mW); DRC 0; LVS clean; router violations 0; wire 763,774 um as frozen; 0 cells added, moved or removed, 70 resized, 0 nets rerouted (``frozen`` group).
The frozen level's setup at SS was +0.7 ps; the ECO level keeps +10.7 ps after the update.

Layout of the final database, which has route_11's wires (the swaps changed no wire):

.. image:: kit_eco_3_final.png

Release runs
------------

With the views committed and ``[[rebuilt]]`` in both configurations, ``signoff run --release`` ran on both levels' databases:

::

   signoff/tile_prefetch_eco.toml --release -j 8, commit 64fce08 (2,615 s to its last group):
   PASS  rebuilt      7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tile_prefetch_eco: 31 passed; not applicable: antenna, levels, faults

   signoff/tile_prefetch.toml --release -j 8, commit 22c7935, route_11's databases (42 min 43 s):
   PASS  rebuilt      7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tile_prefetch: 30 passed; not applicable: frozen, antenna, levels, faults

A first frozen release run, with ``-j 6`` beside the ECO level's sign-off run and its own checks, was killed by the kernel for memory after 9 min (20.8 GB resident); the run above was made with no other sign-off run beside it.

Both levels' checks side by side
--------------------------------

After commit 64ecaf1, ``make signoff SIGNOFF_ARGS="--only lock"`` ran in another clone with this run's build folder copied in, to try the new order of ``make signoff`` without two whole sign-off runs: both levels' GDS steps ran again (their make files had changed), the frozen level's own checks ran beside the ECO level's GDS and own checks, and the ECO level's sign-off run came after the frozen one's.
It took 24 min 58 s; both status files read ``own checks exit 0``, both sign-off runs ``SIGNOFF PARTIAL`` (``--only lock``, no sign-off, as intended) and make's exit status was 0.
The whole order with a flow from an empty build folder has not been run.

Limits of this run
------------------

- The frozen level was not built again: the ECO started from route_11's final database, whose frozen flow files are unchanged since route_11's commit f680553, but no single ``make signoff`` from a clean checkout has taken both levels through at this commit.
- Hold at FF is +2.9 ps, as in the frozen database with the update's extraction; the swaps moved no hold figure.
- The swaps judge every corner through the worst setup slack at any corner and the hold slack at the swapped cell's outputs; hold paths through a swapped cell's inputs are judged only by the sign-off's timing, which passed.
