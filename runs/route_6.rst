Run route_6: clock tree without location-gate trees, routed to the end
========================================================================

The flow was rebuilt from the clock tree at commit 9c1aebe (``FLOW_THREADS=4``, router 11 threads), on run ``route_5``'s placement.
The 320 location clock gates of the tile sequencer get one BUFx12 each instead of a tree of three, the tree has no non-default rule, and clock gates and BUFx12 keep three free sites either side at every legalization after the tree (``flow/padding.tcl``).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_4``
     - ``route_6``
   * - tree stage, repair stage, shift-hold stage
     - 310 s, 599 s, 474 s
     - 207 s, 330 s, 310 s
   * - gpu_clk setup SS after the tree's repair (estimate)
     - -28.0 ps
     - -7.5 ps
   * - scan-input hold buffers of the tree stage
     - 5,412
     - 6,220
   * - global route stage
     - 1,296 s, 950,505 um
     - 529 s, 930,196 um, no overflow
   * - after the global route's repair: gpu_clk setup SS / FF, hold SS / FF
     - +10.6 / +184.5, +16.9 / +5.0 ps
     - +10.1 / +165.8, +14.4 / +5.0 ps
   * - fabric_clk setup SS / FF, hold SS / FF
     - +171.3 / +222.6, +20.1 / +5.0 ps
     - +171.4 / +222.7, +21.4 / +5.0 ps
   * - gpu_clk register arrivals at SS: mean, spread
     - 448.3, 138.3 ps
     - 405.6, 135.0 ps
   * - cells and taps entering the router
     - 85,447 and 7,835
     - 85,258 and 7,835

The tree builder balanced the listed nets with a single delay buffer, which the stage's delay-chain removal did not find (it looks for a chain ahead of the register tree's root); it stays in the tree.
The layout check on ``5_2_grt.odb`` passes every item but utilization, 49.9% against 52% within 2 points: the 638 fewer BUFx12 took the design just under the band, which the ECO stage's buffers may restore (see below).

.. image:: route_6_grt_congestion.png
   :width: 300

Detailed route
--------------

The router ended in 26 min 6 s with a peak of 17.2 GB, against a first pass alone of 43 to 53 minutes at 37 GB in ``route_4`` and ``route_5``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 28,197
     - 5 min 45 s
   * - 1
     - 4,261
     - 5 min 40 s
   * - 2
     - 3,202
     - 3 min 8 s
   * - 3
     - 75
     - 1 min 22 s
   * - 4 to 64
     - 6
     - under 20 s each

The first pass's count is two thirds of ``route_4``'s, and it was spread evenly enough that the pass took an eighth of the time.
The six violations that stay are M4 spacings at the six joints of stacked macros (three between the tag ways, two between header banks, one between the east bank column and the clear-bit macro), where the lowest west pin (``rdata[0]``) of the upper macro touches the obstruction of the one below.
The floorplan abuts stacked macros, so no route can clear them; the fix is a gap between them (below).
No antenna violation.

Gap between stacked macros
--------------------------

A trial build from synthesis in a separate build folder (branch commit "Floorplan: stacked macros four M4 pitches apart", ``FLOW_THREADS=4``, router 6 threads, run beside this run's ECO stage) keeps stacked macros 0.192 um apart (four M4 pitches).
It routed to no violation at all: 28,832, 3,753, 2,491, 28, 3, 3 and 0 after its seven passes, 1,681 s with a peak of 16.1 GB.
Its global route had 918,457 um of wire, and after the global route's repair gpu_clk setup was +11.4 / +189.5 ps (SS / FF) and hold +14.9 / +5.0 ps; fabric_clk +172.4 / +223.2 ps and hold +21.2 / +5.0 ps.
That build went no further than the detailed route; it is the next run's starting point.

ECO stage and sign-off
----------------------

Extracted, the converged route read gpu_clk setup -45.5 ps at SS and hold -19.3 ps at FF.
The ECO stage's repair path ran for the first time: 35 slew buffers on the scan-enable tree, no port-register buffer (none over its guard), 28 resizes for setup (+7.0 ps at estimates) and 614 hold cells, 677 changed cells and 1,379 rerouted nets.
Its incremental route stopped with DRT-1231 on ``u_tile_sequencer.g_slot[51].y[4]/SE``; with the retry loop of commit 5b14ead it passed that pin and a second one and met a third after its second pass, and was stopped, so this run went through the ECO stage in timing mode (``ECO_TIMING_ONLY=1``).
The sub-make of the final-database checks then ran the ECO stage again, because the copied database kept the routed database's date (fixed in aebba56); it was stopped, and ``signoff run signoff/tile_prefetch.toml -j 8`` and the project's checks ran directly on ``6_final.odb``, ``6_final.gds`` and ``6_final.v`` of this run.

Sign-off (whole run, every group, 50 min): SIGNOFF FAIL, 22 checks passed; failed routing, slack, clocks, record, and drc, lvs and electrical only because their pending rows from ``route_4`` had nothing left to fail under them.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 6 M4 spacing markers at the stacked-macro joints; no open, no short
   * - drc
     - deck clean on 98 of 486 windows (route_4: 1,228 markers)
   * - lvs
     - clean trace, no short, no open (route_4: 1,544 shorts)
   * - slack
     - setup func SS -45.5 ps (92 endpoints); hold FF -19.3 ps (52), SS -9.7 ps (2), TT -11.6 ps (5), in both modes
   * - clocks
     - port skew within the limit; TT clock-pin slew 111.8 ps at 34 of 16,209 pins
   * - electrical
     - no slew, capacitance or fanout miss
   * - power, ir
     - 72.9 mW; drop within 3% on both rails
   * - every other group
     - pass, or not applicable (antenna, frozen, rebuilt, levels, faults)

Project checks on the final database: layout check one miss (utilization 49.9% against 52% within 2 points), scan chain check pass, scan shift of all 16 chains of 1,013 flops pass.
