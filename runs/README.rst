Runs
====

Timing figures are with estimated parasitics, so they are estimates. The placement runs are at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS gpu_clk
     - WNS fabric_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``place_1``
     - detailed placement
     - -3.0 ps
     - +107.3 ps
     - -4.7 ps
     - not reported
     - n/a
     - n/a
     - 14,117 um2 cells, 8,696 um2 macros
   * - ``place_2``
     - detailed placement
     - +8.9 ps
     - +73.0 ps
     - 0
     - +20.1 ps (ideal clocks)
     - n/a
     - n/a
     - 12,157 um2 cells, 8,696 um2 macros
   * - ``place_3`` (CI check of commit c3e2388)
     - detailed placement
     - +3.0 ps
     - +63.5 ps
     - 0
     - +16.9 ps (ideal clocks)
     - n/a
     - n/a
     - 12,182 um2 cells, 8,696 um2 macros
   * - ``route_1`` learning run (unstitched placement of 958fca6)
     - clock tree with repair
     - -0.9 ps (slow), +201.1 ps (fast)
     - +63.5 ps (slow), +170.0 ps (fast)
     - -0.9 ps (slow, gpu_clk)
     - +12.1 ps (fast, gpu_clk)
     - not routed
     - not routed
     - not measured
   * - ``route_1`` stitched run
     - global route with repair; detailed route started
     - -3.1 ps (slow), +173.2 ps (fast)
     - +109.5 ps (slow), +192.3 ps (fast)
     - -10.6 ps (slow, gpu_clk, 5 endpoints)
     - +13.2 ps (fast, gpu_clk); shift mode +14.4 ps after the tree (fast)
     - 0 on every layer before repair (not reported after the incremental reroutes)
     - not routed
     - 14,351 um2 cells and taps after repair, 8,696 um2 macros
   * - ``route_2`` detailed route of the ``route_1`` global route
     - detailed route, stopped in its second pass
     - not reported
     - not reported
     - not reported
     - not reported
     - n/a
     - 47,997 router violations after the first pass, 21,043 at 80% of the second
     - as ``route_1``
   * - ``route_2`` outline run (core 172.368 x 258.660 um)
     - global route with repair
     - +5.0 ps (slow), +165.7 ps (fast)
     - +161.1 ps (slow), +222.0 ps (fast)
     - 0
     - +10.1 ps (fast, gpu_clk); shift mode +14.4 ps after the tree (fast)
     - 0 on every layer before repair
     - not routed
     - 14,227 um2 cells and taps, 8,696 um2 macros, 51.4%
   * - ``route_3`` global route and its repair stage (``5_2_grt.odb``)
     - setup repair after global route
     - +10.0 ps (slow), +177.3 ps (fast)
     - +161.5 ps (slow), +222.4 ps (fast)
     - 0
     - +15.0 ps (fast, gpu_clk)
     - 0 on every layer
     - not routed
     - 14,250 um2 cells and taps, 8,696 um2 macros, 51.5%
   * - ``route_3`` first router pass (snapshot), fill, GDS, whole sign-off
     - GDS of an unfinished route
     - -33.3 ps (slow, 14 endpoints), +189.3 ps (fast), extracted
     - +172.3 ps (slow), +223.1 ps (fast), extracted
     - -292.5 ps (slow, gpu_clk)
     - -1.0 ps (fast, gpu_clk, 1 endpoint)
     - 0 on every layer
     - 41,133 router violations after the first pass; second pass stopped at 10%
     - as above
   * - ``route_4`` global route and its repair stage (``5_2_grt.odb``)
     - setup repair after global route
     - +10.6 ps (slow), +184.5 ps (fast)
     - +171.3 ps (slow), +222.6 ps (fast)
     - 0
     - +5.0 ps (fast, both clocks)
     - 0 on every layer
     - not routed
     - 13,703 um2 cells and taps, 8,696 um2 macros, 50.2%
   * - ``route_4`` first router pass (snapshot), fill, GDS, sign-off groups
     - GDS of an unfinished route
     - -30.3 ps (slow, 17 endpoints), +197.9 ps (fast), extracted
     - +175.6 ps (slow), +224.9 ps (fast), extracted
     - -195.8 ps (slow, gpu_clk)
     - -10.2 ps (fast, gpu_clk, 60 endpoints)
     - 0 on every layer
     - 42,814 router violations after the first pass, 33,409 at 30% of the second; 1,228 deck markers on 98 of 486 windows
     - as above
   * - ``eco_1`` ECO stage on ``route_4``'s first-pass database
     - ECO repair, not routed
     - +11.9 ps (slow), +206.7 ps (fast), extracted wires of the first pass
     - +175.6 ps (slow), +224.9 ps (fast)
     - not reported
     - +5.0 ps (fast, gpu_clk)
     - n/a
     - not routed
     - 1,274 cells changed
   * - ``route_5`` rebuild on the committed grid
     - detailed route, stopped in its second pass
     - as ``route_4`` at global route
     - as ``route_4`` at global route
     - as ``route_4``
     - as ``route_4``
     - 0 on every layer
     - 42,814 router violations after the first pass (43 min 12 s, 37.2 GB)
     - as ``route_4``
   * - ``route_6`` clock tree without location-gate trees, routed to the end, whole sign-off
     - GDS, ECO stage in timing mode
     - -45.5 ps (slow, 92 endpoints), extracted
     - not failing at sign-off
     - -1.374 ns (slow, gpu_clk)
     - -19.3 ps (fast, 52 endpoints), -9.7 ps (slow), -11.6 ps (typical)
     - 0 on every layer (930,196 um)
     - 6 router violations (M4 at stacked-macro joints); deck clean on 98 of 486 windows; LVS clean
     - 85,258 cells and 7,835 taps, 49.9%
   * - ``route_7`` gap between stacked macros, far-sink clock buffers, whole sign-off with record
     - GDS, ECO stage in timing mode
     - -31.0 ps (slow, 30 endpoints), +165.8 ps (fast), extracted
     - +176.0 ps (slow), +225.1 ps (fast), extracted
     - -391.7 ps (slow, gpu_clk)
     - -16.4 ps (slow, 4 endpoints), -9.8 ps (typical, 27), -13.8 ps (fast, 176)
     - 0 on every layer (921,847 um)
     - 0 router violations; deck clean; LVS clean
     - 85,704 cells and 7,841 taps, 50.0%
   * - ``route_7`` ECO repair rerouted in a new session (by hand, sign-off groups routing, slack, clocks, electrical, lvs)
     - GDS of the ECO-repaired layout
     - -0.2 ps (slow, 1 endpoint), extracted
     - +174.1 ps (slow), +224.0 ps (fast)
     - -0.2 ps
     - -1.9 ps (slow, 2), -2.9 ps (typical, 2), -6.7 ps (fast, 37)
     - 0
     - 0 router violations; LVS clean
     - 994 cells changed by the ECO
   * - ``route_8`` whole sign-off from a clean checkout in one invocation, ECO margins 35 / 15 ps
     - GDS, ECO repair rerouted in a new session
     - -29.4 ps (slow, 20 endpoints), +176.2 ps (fast), extracted
     - +175.2 ps (slow), +224.9 ps (fast), extracted
     - -217.9 ps (slow, gpu_clk)
     - +10.0 ps (slow), +9.3 ps (typical), +2.4 ps (fast)
     - 0 on every layer (921,847 um)
     - 0 router violations; deck clean; LVS clean
     - 92,888 cells and 7,841 taps, 51.2%
   * - ``route_9`` registered walk position, ECO stage in three sessions (stage by stage, no sign-off)
     - GDS, ECO repair rerouted in a new session
     - -7.2 ps (slow, 4 endpoints), +153.6 ps (fast), extracted
     - +94.8 ps (slow), +184.0 ps (fast), extracted
     - -19.8 ps (slow, gpu_clk)
     - +20.2 ps (slow), +1.2 ps (fast); typical not timed
     - 0 router violations after the ECO's whole reroute
     - not run
     - 92,145 cells and 7,841 taps, 51.2%
   * - ``route_10`` designed scan-enable tree, no fabric_clk delay buffer (stage by stage, sign-off without record)
     - GDS, ECO repair rerouted in a new session, sign-off command
     - +30.5 ps (slow), +128.7 ps (typical), +173.7 ps (fast), sign-off
     - +123.3 ps (slow), +198.2 ps (fast), extracted
     - 0
     - +20.1 ps (slow), +10.4 ps (typical), +1.7 ps (fast), sign-off
     - 0 on every layer (927,629 um)
     - 0 router violations; deck clean; LVS clean
     - 92,911 cells and 7,841 taps, 51.2%
   * - ``route_11`` make signoff with record from a clean checkout of f680553, frozen level
     - whole sign-off, SIGNOFF PASS
     - +0.7 ps (slow), +114.9 ps (typical), +160.2 ps (fast), sign-off
     - +122.9 ps (slow), +198.0 ps (fast), extracted
     - 0
     - +19.0 ps (slow), +12.8 ps (typical), +3.3 ps (fast), sign-off
     - 0 on every layer (928,675 um)
     - 0 router violations; deck clean; LVS clean
     - 88,879 cells and 7,841 taps, 50.5%
   * - ``kit_margin_1`` route_8's final database timed with the kit update's extraction rules
     - timing only, no change to the layout
     - -64.7 ps (slow, 59 endpoints), +164.5 ps (fast), extracted; -29.4 ps with the kit's rules
     - +171.6 ps (slow), +224.1 ps (fast), extracted
     - -1,416.4 ps (slow, gpu_clk)
     - +5.7 ps (slow), +3.0 ps (fast); typical not timed
     - n/a
     - n/a
     - as ``route_8``
   * - ``kit_margin_2`` route_10's final database timed with the kit update's extraction rules
     - timing only, no change to the layout
     - -6.8 ps (slow, 10 endpoints), +161.6 ps (fast), extracted; +30.1 ps with the kit's rules
     - +120.3 ps (slow), +196.8 ps (fast), extracted
     - -27.9 ps (slow, gpu_clk)
     - +19.6 ps (slow), +0.8 ps (fast); typical not timed
     - n/a
     - n/a
     - as ``route_10``
   * - ``enable_1`` scan-enable tree built again before global route, on ``route_8``'s database
     - global route with repair
     - +5.4 ps (slow), +160.2 ps (fast)
     - +172.4 ps (slow), +223.2 ps (fast)
     - 0
     - +4.1 ps (fast, gpu_clk)
     - 0 on every layer (930,815 um)
     - not routed
     - 1,259 scan-enable buffers in place of 239 (162.3 against 104.4 um2)
   * - ``clock_spread_1`` clock report of ``route_8`` and tree trials on its placement
     - clock tree with repair (trials)
     - +4.2 ps (slow) after the tree's repair, estimates; gpu_clk spread 211.8 ps at SS on ``route_8``'s final database
     - +175.6 ps (slow), estimates
     - not measured
     - -4.6 ps (fast), estimates
     - n/a
     - n/a
     - not measured
   * - ``kit_eco_1`` kit update by ECO on route_8's final database (update's extraction rules)
     - GDS of the ECO level, reroute in a new session, routed pass
     - +4.5 ps (slow), +111.0 ps (typical), +157.8 ps (fast), extracted
     - +174.8 ps (slow), +224.8 ps (fast), extracted
     - 0
     - +11.2 ps (slow), +8.0 ps (typical), +3.2 ps (fast)
     - not reported
     - 0 router violations; deck and LVS not run
     - 0.23% of instances changed (3 added, 214 resized), 0 banned cells, SLVT 10.7%
   * - ``kit_eco_2`` ECO level on route_11's final database (update's extraction)
     - repair passes, incremental route (0 violations), routed pass; no sign-off
     - -25.1 ps (slow), +81.1 ps (typical), +129.0 ps (fast), final database extracted; +4.9 ps in the routed pass with swapped nets estimated; -36.3 ps before the repair
     - +119.8 ps (slow), +196.6 ps (fast)
     - 0
     - +13.7 ps (slow), +12.2 ps (typical), +3.2 ps (fast)
     - n/a
     - 0 router violations
     - 105 instances changed (0.12%), then 32 swapped in place
   * - ``kit_eco_3`` ECO level on route_11's final database (update's extraction), signed off
     - repair passes (threshold-voltage swaps only), no net routed again; sign-off
     - +10.7 ps (slow), +108.0 ps (typical), +153.5 ps (fast), sign-off; -36.3 ps before the repair
     - +119.8 ps (slow), +196.6 ps (fast)
     - 0
     - +13.1 ps (slow), +12.3 ps (typical), +2.9 ps (fast)
     - n/a
     - 0 router violations; deck and LVS clean; SIGNOFF PASS
     - 70 instances swapped in place (0.08%), 0 banned cells, SLVT 11.9%
   * - ``views_1`` hand-off views of ``route_10`` and ``kit_eco_1`` and their acceptance
     - views of both levels, test top detailed route
     - not measured
     - not measured
     - not measured
     - not measured
     - n/a
     - test top: 0 router violations on both abstracts
     - abstract 176.688 x 262.980 um, 466 signal pins, 921 reserved M7 tracks open
   * - ``grid_1`` supply grid with M8 at 5.4 um, on a placed database
     - detailed placement, grid rebuilt
     - not measured
     - not measured
     - not measured
     - not measured
     - n/a
     - n/a
     - 12,309 um2 cells and taps, 8,696 um2 macros, 47.1%
   * - ``shift_1`` shift constraints on the scan flip-flops' SE pins, route_11's RTL and tree
     - shift-mode hold repair
     - -2.4 ps (worst of both clocks and corners) after the tree's repair, estimates
     - not reported
     - not reported
     - shift mode +13.0 ps (slow), +0.4 ps (fast) after 443 buffers; 0 scan inputs without a hold check, against 10,487 with the port held
     - not routed
     - not routed
     - not measured
   * - ``route_12`` frozen level of the repaired RTL (0db907a) and shift constraints (61be240), make to GDS
     - final database, flow's reports; no sign-off run
     - -5.3 ps (slow, 1 endpoint), +190.9 ps (fast), flow's extraction
     - +147.0 ps (slow), +211.9 ps (fast), flow's extraction
     - -5.3 ps
     - +13.6 ps (slow), -0.9 ps (fast, 1 endpoint)
     - 0 on every layer (1,050,260 um)
     - 0 router violations after the ECO's whole reroute; deck not run
     - 100,484 cells and 7,841 taps, 54.0% (misses 52% within 2 points)
   * - ``eco_2`` ECO rounds on ``route_12``'s databases, outside make
     - round 1 at a 10 ps hold margin up to its route (stopped on DRT-1231); round 2 on route_12's final ECO database
     - -2.7 ps (slow, 2 endpoints, the drop-term path) after round 2, flow's extraction
     - +147.0 ps (slow), unchanged
     - -2.7 ps
     - +13.6 ps (slow), +5.9 ps (fast) after round 2
     - not run
     - round 2: 0 router violations on 25 rerouted nets
     - round 1: 2,670 hold cells at 10 ps (5,643 at 15 ps); round 2: 12 cells added, 1 resized
   * - ``route_13`` frozen level of a2af509 (fill unit without the drop term in ``pop_ready``), ECO in two rounds (669d13e), ``make signoff`` stopped at the ECO and started again
     - final database, GDS, views accepted; the project's checks pass; SIGNOFF PASS with ``--record`` in the next session (commit c491e64), and with ``--release`` later (8c7a7d5)
     - +13.3 ps (slow), +129.8 ps (typical), +179.0 ps (fast), sign-off
     - +114.1 ps (slow), +194.9 ps (fast), flow's extraction
     - 0
     - +10.0 ps (slow), +4.8 ps (typical), +1.1 ps (fast), sign-off
     - 0 on every layer (1,045,812 um)
     - 0 router violations after the ECO's whole reroute; deck and LVS clean; SIGNOFF PASS
     - 97,631 cells and 7,841 taps, 53.6%
   * - ``kit_eco_4`` ECO level on route_13's final database (update's extraction), with clock-side swaps (4c5050d)
     - repair passes (threshold-voltage swaps of data-path cells and clock buffers), no net routed again; SIGNOFF PASS with ``--record`` (394d713), and with ``--release`` later (8c7a7d5)
     - +10.3 ps (slow), +117.8 ps (typical), +167.7 ps (fast), sign-off; -22.3 ps before the repair
     - +109.7 ps (slow), +193.0 ps (fast), flow
     - 0
     - +8.8 ps (slow), +4.5 ps (typical), +0.3 ps (fast), sign-off
     - n/a
     - 0 router violations; deck and LVS clean; SIGNOFF PASS
     - 202 instances swapped in place (0.21%), 0 banned cells, SLVT 11.2%

``place_3`` is ``.ci/run`` on a clean checkout of commit c3e2388 (register-driven line-state reset, one-hot loader view), in 52 min 51 s with the bench and mutants: 73,443 placed cells and 7,455 taps, 50.9% utilization, SLVT 12.1%, floorplan check and early sign-off passed. It shared the machine with two other placements, so its stage times are not comparable.
