Run route_10: designed scan-enable tree, no fabric_clk delay buffer
==================================================================

The flow stage by stage with make (``FLOW_THREADS=4``, router 11 threads) in a clone of commit 062c809, from the tree on.
Synthesis and placement are route_9's (commit 5935f88, same sources and scripts for those stages), copied into the build folder with their stamps.
The sign-off command ran on the final database without ``--record`` (section Sign-off below).
The scan chains are still those of the stitch stage: the new order after the tree (928a6b0) came later and is not in this run.

Changes against route_9
-----------------------

- Tree stage (062c809): the tree builder's delay buffer ahead of the fabric_clk register tree is removed. Its root was looked up by a name that this OpenROAD does not give, so route_8 and route_9 kept it.
- Scan-enable tree (da134af): stage ``4_3_scan_enable`` removes the repair's buffers from ``scan_en`` and builds its tree again from the port, one buffer for at most 24 loads within 20 um, sized until no load is above 50% of the 320 ps limit at SS or FF at placement estimates (run ``enable_1``).
- ECO stage: as in route_9 (setup margin 35 ps, hold margin 15 ps kept within the setup margin), and its report of the scan-enable tree and of the worst 20 gpu_clk paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_9``
     - ``route_10``
   * - tree repair: hold buffers gpu_clk / fabric_clk
     - 6,893 / 368
     - 6,893 / 289
   * - scan-enable tree: buffers, levels
     - 243 (repair), up to 22 levels
     - 1,222 in 6 levels (1,058 BUFx4f, 135 BUFx8, 23 BUFx12f, 6 BUFx16f)
   * - scan-enable worst slew SS / FF, at placement estimates before global route
     - 260.8 / 260.9 ps (117 / 84 pins over 60%)
     - 133.1 / 120.4 ps (none over 60%)
   * - global route
     - no overflow
     - no overflow, 927,629 um
   * - gpu_clk setup SS after the global route's repair, estimates
     - +13.2 ps
     - +8.6 ps
   * - detailed route
     - 0 violations
     - 0 violations after 7 passes (27,003 to 0), 756,213 um
   * - routed, extracted, before the ECO: setup SS, hold FF
     - +2.9 ps, -7.9 ps (62)
     - -9.6 ps (4), -10.1 ps (83)
   * - scan-enable worst slew SS / FF, extracted, before the ECO
     - pins over the limit 0 / 0
     - 114.8 / 101.3 ps
   * - ECO: setup repair, hold repair
     - 3 added, 25 resized; 6,840 cells
     - 7 added, 52 resized (+35.0 ps at estimates); 6,688 cells
   * - ECO route
     - whole reroute, 0 violations
     - incremental route stopped on DRT-1231 (one pin), whole reroute in its own session 0 violations after 7 passes (1,240 s), 767,018 um
   * - after the ECO, extracted: gpu_clk setup SS / FF
     - -7.2 ps (4) / +153.6 ps
     - +30.1 ps / +173.6 ps
   * - after the ECO: fabric_clk setup SS / FF
     - +94.8 / +184.0 ps
     - +123.3 / +198.2 ps
   * - after the ECO: hold gpu_clk SS / FF, fabric_clk SS / FF
     - +20.2 / +1.2 ps, +37.4 / +12.5 ps
     - +20.1 / +1.7 ps, +35.1 / +12.3 ps
   * - after the ECO: pins over the slew limit SS / FF
     - 0 / 17 (scan enable, 331.2 ps)
     - 0 / 0; scan-enable worst 107.7 / 93.9 ps
   * - gpu_clk arrival spread SS / FF
     - 202.7 / 125.3 ps
     - 202.2 / 124.5 ps
   * - fabric_clk arrival spread SS / FF
     - 38.5 / 17.9 ps
     - 66.5 / 37.2 ps

The flow times SS and FF only; the typical corner is timed by sign-off alone.
The worst gpu_clk setup paths at SS after the ECO (``reports/eco_gpu_clk_slow_worst20.txt``) start at ``gpu_rst_n`` and at ``u_loader_port.loader_hot`` and end at loader registers and at clock-gate enables of ``u_cmd_decode`` and ``u_miss_tracker``:

::

   30.1  gpu_rst_n  ->  u_loader_port.clear_read$_SDFF_PN0_/D
   30.6  u_loader_port.loader_hot[15]$_SDFFE_PN0P_/CLK  ->  u_loader_port.loader_pointer[3]$_SDFFE_PN0P_/D
   31.7  u_loader_port.loader_hot[9]$_SDFFE_PN0P_/CLK  ->  u_loader_port.answered[1]$_SDFFE_PP0P_/D
   33.3  u_cache_lookup.match_line[33]$_DFF_P_/CLK  ->  u_miss_tracker.g_payload[21].u_gate.gate/ENA

Diagnosis
---------

The designed tree keeps the scan-enable slew at about a third of the limit through routing, the ECO and its whole reroute, so no scan-enable pin is near the limit any more.
Removing the delay buffer cut the fabric_clk hold buffers of the tree repair from 368 to 289 and widened the fabric_clk spread, which has more than 120 ps of setup slack.
The ECO's hold repair still adds about 6,700 cells at a 15 ps margin, nearly all on scan-input links, and so its route still falls back to a whole reroute; the chain order after the tree (928a6b0) is the fix for that and was not in this run.
Between route_9 and route_10 the same ECO ended 37 ps apart in setup after its whole reroute (-7.2 ps against +30.1 ps), although the repair reached +35 ps at estimates in both: what a whole reroute gives back is not steady.

Stages
------

Tree 304 s, tree repair 413 s, shift-mode hold 409 s, scan-enable tree 193 s, global route 933 s, its repair 314 s, detailed route 1,372 s, ECO repair session 1,674 s, ECO reroute 1,240 s, final 261 s.
The machine was shared with other runs.

Sign-off
--------

``signoff run signoff/tile_prefetch.toml -j 8 --out build/signoff/full`` on the final database, GDS and netlist of this build folder (48 min 39 s), beside ``make -k own-checks-final`` (layout, scan chains, scan shift: all pass).

::

   FAIL  electrical   13 of 14 items passed, 2345 s
           fail pending/slew/*: nothing fails under the pending row tile_prefetch:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 2347 s
           fail pending/setup/func/SS: nothing fails under the pending row tile_prefetch:slack:setup/func/SS: remove the row
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.030466, recorded as -0.029367 (within 0.0235)
   SIGNOFF FAIL tile_prefetch (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of the layout passed: the two failing groups fail only on route_8's pending rows, under which nothing fails any more, and ``record`` compares with ``runs/signoff.csv`` of route_8, since this run was made without ``--record``.
The rows were removed from ``signoff/pending`` after this run.
The verdict stays SIGNOFF FAIL, and this run is not a sign-off: it was made stage by stage and not from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SS
     - TT
     - FF
   * - setup, functional mode (worst endpoint)
     - +30.5 ps (``u_loader_port.clear_read``)
     - +128.7 ps
     - +173.7 ps
   * - hold, functional and shift mode
     - +20.1 ps
     - +10.4 ps
     - +1.7 ps
   * - setup, shift mode
     - +771.4 ps
     - +907.2 ps
     - +975.9 ps

Slew, capacitance, clock-pin slew and port skew pass (groups electrical apart from its pending row, and clocks 16 of 16).
Static IR drop 2.37% on VDD and 1.96% on VSS, power 73.2 mW (workload activity, SS), wire 764,860 um, DRC deck clean on its 98 windows, LVS clean, routing 6 of 6.
On the final database: 92,911 cells and 7,841 taps, utilization 51.2%, SLVT 11.4% (layout check), 16 chains of 1,017 flops (scan check), and every chain shifts without mismatch (scan shift).

.. image:: route_10_final.png
   :width: 600
