Run route_4: rebuild with cell padding, a 5 ps hold margin and the denser M8 grid
==================================================================================

The whole flow was rebuilt from synthesis on a new machine (``build/`` empty) at commit 3c42553 with ``FLOW_THREADS=4``, through global route and its repair stage, and then detailed route with 11 threads.
Against run ``route_3`` it changes four things:

- Legalization keeps one free site either side of every cell (``set_placement_padding``), in every stage that legalizes, and the placed design goes through ``improve_placement``.
- The hold margin of the repairs before routing is 5 ps instead of 15 ps (``flow/margins.tcl``), on top of the 8 ps hold uncertainty of the constraints.
- The scan-enable tree is repaired after the clock tree and after global route with its case analysis lifted and a 20% slew margin.
- The supply grid has M8 at 5.4 um (run ``grid_1``).

Scan-input hold buffers
-----------------------

The clock-tree stage's tree database (``4_1_tree.odb``) was timed with the functional constraints at both corners before repair.
A direct QN-to-SI link has about 13 ps of hold slack at zero skew at the fast corner (an ``SDFHx1`` clock-to-QN of 25.1 ps against a hold time of 2.8 ps, less the 8 ps uncertainty and the 5% derate), so at a 15 ps margin nearly every link needed a buffer.
Scan inputs under each margin at the fast corner (placement estimates, tree database):

.. list-table::
   :header-rows: 1

   * - Margin
     - SI pins under it
   * - 0 ps
     - 2,100
   * - 4 ps
     - 3,310
   * - 6 ps
     - 4,374
   * - 10 ps
     - 7,353
   * - 15 ps
     - 10,064

With 5 ps the clock-tree stage placed 5,412 scan-input buffers (3,777 pins in the first round) and ``repair_timing -hold`` 507 more, against 15,343 and 986 in ``route_1``.
The design enters detailed routing with 85,447 cells and 7,835 taps (50.2% utilization) instead of 93,140.

Placement and clock tree
------------------------

Synthesis gave the same netlist as before (73,490 cells).
Global placement took 678 s, detailed placement with the padding and ``improve_placement`` 94 s (HPWL 583,672 um to 557,891 um, -4.4%).
Placed timing at the slow corner with ideal clocks: gpu_clk -14.4 ps (1 endpoint), fabric_clk +174.0 ps, utilization 47.1%, SLVT 12.0%.
The CI check of commit 48bbaf1 read the same figures.

After the clock tree and its repair (``reports/cts_timing.txt``, placement estimates): gpu_clk setup -28.0 ps at SS and +163.9 ps at FF, hold +10.8 / -0.7 ps; fabric_clk +174.0 / +224.2 ps, hold +14.4 / +1.0 ps.
The scan-enable repair with the case lifted found 25 slew violations and inserted 43 buffers.
The shift-hold stage inserted 127 buffers (shift-mode hold +20.1 ps at SS, +4.1 ps at FF).

Global route
------------

Global route took 147 s of routing and 969 s of repair (1,296 s for the stage), with no overflow after 11 extra passes and 950,505 um of wire (969,681 in ``route_3``); M2 carries 36.9% and M3 46.1% of their capacity.
The stage's hold repair inserted 1,056 buffers (1,228 in ``route_3``).
The repair stage after it (348 s, one round) found 34 slew violations on the scan-enable tree and inserted 38 buffers, then repaired setup and hold:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS / FF
     - Hold SS / FF
   * - gpu_clk
     - +10.6 / +184.5 ps
     - +16.9 / +5.0 ps
   * - fabric_clk
     - +171.3 / +222.6 ps
     - +20.1 / +5.0 ps

gpu_clk register arrivals: mean 448.3 ps at SS (spread 138.3 ps), 278.7 ps at FF (spread 103.0 ps).
The layout check on ``5_2_grt.odb`` passed every item (50.2% utilization, SLVT 11.5%, 921 of 921 reserved M7 tracks blocked, 47 M8 straps of each net).

The congestion picture (``runs/route_4_grt_congestion.png``) shows the same hot patches west of the middle of the core as in ``route_3``.

.. image:: route_4_grt_congestion.png
   :width: 300

A trial with a placement density of 0.50 instead of 0.60, from the same scan-replaced database through global route, gave 1,014,044 um of wire (+6.7%) with M2 at 40.7% and M3 at 51.7%, so the density stays at 0.60.

Detailed route
--------------

``flow/detail_route.tcl`` on ``5_2_grt.odb``, 11 threads, from 02:22 UTC.
The first pass took 52 min 56 s (peak 37.5 GB) and left 42,814 violations, about as many as in ``route_3`` (41,133)::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    716      0    818      0     76      0     63      0
  EOL                  0      0   1507      0    446      0    392      0    116      0     16      0      3
  Metal Spacing      297      0    876      0   3778      0   1894      0   1268      0    231      0    101
  Recheck             34      0   5259      0   3443      0   1206      0    295      0     67      0     16
  Rect Only            0      0      0      0      4      0      0      0      0      0      0      0      0
  Short                0      1   2536    164   1396     48   1104    106    630     12    107      4     61
  eolKeepOut           0      0   9228      0   1622      0   2141      0    627      0     96      0      9

The padding and the 8,000 fewer cells did not lower the first pass's count: M2 end-of-line keep-out and shorts stay the largest groups.

After 30% of the second pass the count stood at 33,409, when the route was stopped at 03:39 UTC, 1 h 17 min after its start, so that fill, GDS and the sign-off checks had the machine's memory (the router held 40 GB of 47).
The second pass had reached 30% after about 23 minutes, so it would have taken more than an hour.

Layout of the first pass
------------------------

The snapshot after the first pass was taken as ``5_route.odb``, with the stage stamps of ``DRT_END_ITER=1 ECO_TIMING_ONLY=1``, and went through the ECO stage in timing mode (208 s), fill (683,872 fillers) and extraction (``flow/final.tcl``, 272 s) and the GDS merge.
The ECO stage now extracts in a session of its own and copies ``5_route.odb`` when it repairs nothing (commit 48bbaf1): in ``route_3`` it had written its database after extraction, which drops the router's patches, and sign-off then found 47 M2 shapes of the database missing from the GDS.
In this run sign-off found none missing, and the corner-spacing markers of the deck fell from 2,159 (M3.S.6) and 524 (M2.S.6) to 6 and 2.

Extracted timing (``reports/final_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS / FF
     - Hold SS / FF
   * - gpu_clk
     - -30.3 ps (17 endpoints, -195.8 ps) / +197.9 ps
     - +5.4 / -10.2 ps (60 endpoints, -112.7 ps)
   * - fabric_clk
     - +175.6 / +224.9 ps
     - +18.3 / +3.0 ps

The hold misses come from the lower margin and are what the ECO stage is there to repair; it ran here in timing mode only, because its own router run on a layout with 42,814 violations would have been a full route.
gpu_clk register arrivals: mean 395.5 ps at SS (spread 136.6 ps), 246.5 ps at FF (100.9 ps).
The flow's own slew report still lists clock-gate test-enable pins on the scan-enable tree, up to 368.1 ps against 320 ps (433 ps in ``route_3``): the 20% margin at global-route estimates is not enough on this layout.

.. image:: route_4_final.png
   :width: 300

The picture shows long vertical M5 bundles through the west half of the core and M4 across the header banks.

Project checks on the final database (``make -k own-checks-final DRT_END_ITER=1 ECO_TIMING_ONLY=1``): the layout check passes every item but the reserved tracks (153 of 20,433 M7 shapes on reserved tracks, where the router left M7 shorts), with 50.2% utilization and SLVT 11.5%; the scan chain check passes; the scan shift simulation of ``6_final.v`` passes on all 16 chains of 1,013 flops.
A first start of that make without the two settings saw the routed stages' stamps change and started the router again; it was stopped at once, and the final-database checks now take the database as an order-only prerequisite (commit fae1124).

Sign-off groups
---------------

``signoff run signoff/tile_prefetch.toml --only ir,electrical,slack,clocks,power,parasitics`` (``-j 4``) and ``--only lvs,drc`` (``-j 2``) ran on ``6_final.odb``, ``6_final.gds`` and ``1_synth.v`` from 03:49 UTC.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first items
   * - power
     - pass (581 s)
     - 73.2 mW at SS in the functional mode with the stated macro power
   * - parasitics
     - pass (2,009 s)
     -
   * - ir
     - drop passes on both rails (1,883 s)
     - VDD 2.39% (15.0 mV), VSS 1.98% (12.5 mV), fed over the 8 M9 pins of each net; the check failed only on the two pending rows of ``route_3``, now removed
   * - slack
     - open (2,009 s), 33 of 36 items
     - setup func SS -30.3 ps (17 of 34,187 endpoints, the worst from ``u_tile_sequencer.walk[5]`` to a slot's state clock gate enable); hold func FF and shift FF -10.2 ps (60 endpoints, the worst into an SI pin); shift-mode setup and every other corner met
   * - clocks
     - open (2,453 s), 13 of 16 items
     - gpu_clk port registers 65.2 ps from the mean at SS (155 of 1,395 over 58.8 ps); register clock-pin slew at TT 139.8 ps (41 of 16,209 pins over 60 ps) in both modes
   * - electrical
     - open (2,003 s), 7 of 13 items
     - slew over 320 ps at 25 (SS), 25 (TT) and 40 (FF) pins in each mode, worst 349.8 / 352.9 / 368.1 ps, test-enable pins on the scan-enable tree (136 / 139 / 238 pins up to 433 ps in ``route_3``)
   * - lvs
     - fail (245 s)
     - 1,544 shorts; no open; every wire, via and pin of the database in the GDS
   * - drc
     - fail (2,073 s)
     - 1,228 markers on 98 of 486 windows: 316 M4.S.2, 246 M4.AUX.3, 234 M4.S.1, 195 V4.S.1-2-3, 102 M5.S.2 and fewer of 14 other rules, most at x 82 to 88 um and y 107 to 156 um; 16 V7.M7.EN.1 along the core's north edge, where the grid generator ends each M7 strap at the edge of the outermost M8 strap (VDD at y 259.46 um, VSS at 256.76 um), so that the M7-M8 vias there have no end enclosure

Port-register balancing, tried and not taken
--------------------------------------------

Sign-off's port-skew item (``route_3``: 22 of 1,395 gpu_clk port registers 61.6 ps from the mean at SS, limit 58.8 ps) was studied on this run's tree database with a trial script, which is not in the repository.
It counts a register as a port register when a checked path from an input port ends at it or a path to an output port starts at it, which gives the 1,395 gpu_clk port registers of ``route_3`` and 264 on fabric_clk.
1,325 of the gpu_clk ones are there only because ``gpu_rst_n``, a synchronous reset, reaches them straight from the port, so they lie all over the tree.
At placement estimates their worst distance from the mean at SS was 65.6 ps on the tree database (213 over the limit) and 66.5 ps after the clock-tree repair (188 over), 40.2 ps at FF.
A BUFx2 of its own on the clock pin of every early port register (953 buffers) brought every one within 40 ps at SS and FF, but moved the launch of the ``u_loader_port`` paths later: failing setup endpoints at SS went from 9 (-27.95 ps) to 42 (-31.5 ps, -484.6 ps in all), and the repair stage took 931 s instead of 579 s.
Placement estimates read 188 registers over the limit where the extracted ``route_3`` layout had 22, so the balancing belongs in the ECO stage on extracted parasitics, with a band close to the limit; that has not been written.

Not run or not met
------------------

- Detailed routing did not converge; every routed figure above is of the first pass's layout.
- The ECO stage's repair path has still not run; it needs a converged route.
- The whole sign-off run was not made in this run: only the groups listed above ran.
- The scan-enable slew at clock-gate test enables still exceeds 320 ps after extraction; the ECO stage does not repair slew.
- The M7 strap ends at the north edge break V7.M7.EN.1. Commit 7371f06, after this run, draws the 150 strap ends that stop at an M8 strap out by 0.05 um; the grid stage with it on this run's floorplan passes its connectivity check and the layout check, and the deck has not yet run on a layout with it. Two earlier trials of the grid stage alone on ``2_1_floorplan.odb``: ``-extend_to_boundary`` on the M7 straps carries them past the via to the die edge, but makes M7 supply pins there, which the layout check rejects (the plan has supply pins on M9 only); ``-extend_to_core_ring`` changes nothing without a ring.
