Run route_3: the 52% outline through detailed route
===================================================

The flow of commit ca631dd and later, on the 52% core (172.368 x 258.660 um), with ``FLOW_THREADS=4``.
Global route, its repair stage and detailed route ran in ``build/route3`` on a copy of the shift-hold database of the outline run of ``route_2``; their databases, logs and reports were then copied into ``build/tile_prefetch``, whose earlier stages were rebuilt from synthesis at 4 threads in this run.

Repeatability at 4 threads
--------------------------

``build/tile_prefetch`` was rebuilt from synthesis through the shift-hold stage with ``FLOW_THREADS=4`` (the outline run of ``route_2`` had used 4 threads too).
Synthesis gave the same netlist as at 8 threads, byte for byte (73,490 cells).
The DEF written from each database was compared with the DEF of the outline run's database of the same stage, and was identical after global placement (1,119 s), after scan stitching, after detailed placement and after the shift-hold stage.
The database files themselves differ in 44 to 76 bytes that the DEF does not show.
The clock-tree stage's estimated SPEF differed on one scan-input hold net (``si_hold_net_3689792``, 0.097 against 0.124 fF), and the shift-hold database written after it was again identical in its DEF.
``FLOW_THREADS`` is now 4 in ``flow/flow.mk``, so ``make`` rebuilds this layout.
The CI check of commit ca631dd on a clean checkout, with the same thread count, read gpu_clk +9.4 ps and fabric_clk +174.1 ps after placement, and passed in 57 min 41 s.

Global route
------------

``flow/global_route.tcl`` with 0.45 on M2, 0.35 on M3 and 0.15 above, 4 threads, 3,120 s in all (pin access and the first route 261 s of routing, repair 1,569 s, peak memory 4.0 GB).
No overflow on any layer after 11 extra passes, 969,681 um of wire::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              678201        253057           37.31%             0 /  0 /  0
  M3             1088508        511000           46.94%             0 /  0 /  0
  M4             1113828        252612           22.68%             0 /  0 /  0
  M5             1191875        260493           21.86%             0 /  0 /  0
  M6              861096         84464            9.81%             0 /  0 /  0
  M7              613106         25406            4.14%             0 /  0 /  0
  Total          5546614       1387032           25.01%             0 /  0 /  0

Against the outline run of ``route_2`` (0.3 and 0.25), M2 demand fell from 299,778 to 253,057 and M3 from 571,169 to 511,000, and M6 and M7 carry 110,000 instead of 88,000.
The congestion picture (``runs/route_3_grt_congestion.png``) shows the same hot patches west of the middle of the core and between the macros as before.

.. image:: route_3_grt_congestion.png
   :width: 300

Timing at global-route estimates (``build/tile_prefetch/reports/grt_timing.txt``): before repair gpu_clk setup at the slow corner was -47.6 ps (326 endpoints), the fast-corner hold -12.6 ps (28 endpoints).
The stage's setup repair reached +5.6 ps (52 cells resized, 20 buffers, 3 clones), and its hold repair then added 1,228 hold buffers (1,243 endpoints at a 15 ps margin).
After the hold buffers, legalization and the incremental route, gpu_clk setup at the slow corner ended at -69.7 ps (23 endpoints).
The three worst paths start at the input ``gpu_rst_n`` (input delay 590 ps after a launch clock of 482.8 ps) and end at ``u_miss_tracker.beats[29]``, ``[28]`` and ``[43]``; on the worst, a clone made by the setup repair (``clone23236``, BUFx4, 15 loads) takes 191.6 ps with its wire from a fanout-55 buffer.

Setup repair after the global route
-----------------------------------

A new stage, ``flow/grt_repair.tcl`` (``5_1_grt.odb`` to ``5_2_grt.odb``), repairs setup again with 10 ps of margin, then hold, then legalizes and routes the changed nets, for up to three rounds.
One round sufficed (158 s): 29 cells resized, 12 buffers, 2 clones, 9 hold buffers.
From ``build/tile_prefetch/reports/grt_repair_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS / FF
     - Hold SS / FF
   * - gpu_clk
     - +10.0 / +177.3 ps
     - +18.4 / +15.0 ps
   * - fabric_clk
     - +161.5 / +222.4 ps
     - +39.6 / +15.1 ps

gpu_clk register arrivals: mean 434.5 ps at the slow corner (377.9 to 495.1 ps, spread 117.2 ps) and 270.6 ps at the fast one (spread 83.2 ps); fabric_clk 208.0 ps and 116.0 ps (spread 25.1 and 16.6 ps).
The layout check on ``5_2_grt.odb`` passes every item: 51.5% utilization (93,140 cells and 7,835 taps, 14,250 um2; 12 macros, 8,696 um2), SLVT 10.3% of cells, 921 of 921 reserved M7 tracks blocked.
Antenna check: 0 violations.

A scan shift simulation (``scripts/scan_shift.py``) on a netlist written from ``5_2_grt.odb`` passed on all 16 chains of 1,013 flops each in 555 s; this is not the final netlist.

Detailed route
--------------

``flow/detail_route.tcl`` on ``5_2_grt.odb``, 11 threads, from 17:48 UTC, with a snapshot of the layout written after every pass.
A first start, without snapshots, was stopped at 60% of its first pass, 36 minutes in, when the snapshots were added; it had 18,827 violations then, as the second start had at the same point.
The first pass of the second start ended at 19:37 after 1 h 40 min (pin access included; from 18:28 to 19:31 it shared the machine with a CI check, and from 19:04 ran at a lower priority) with 41,133 violations, a peak of 38.6 GB::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    673      0    807      0     89      0     54      0
  EOL                  0   1436      0    431      0    399      0     98      0     15      0      5
  Metal Spacing      324    876      0   3638      0   1851      0   1251      0    228      0    113
  Recheck             32   5147      0   3369      0   1182      0    251      0     34      0      9
  Short                0   2267    157   1131     39    981    108    758      4    116      8     42
  eolKeepOut           0   8916      0   1566      0   2020      0    597      0     87      0     24

Against the first pass of ``route_2`` (47,997 on the smaller core with 0.3 and 0.25), M2 eolKeepOut fell from 10,446 to 8,916, M2 shorts from 3,458 to 2,267 and M3 spacing from 5,087 to 3,638; the total fell by 14%.
Wire after the first pass: 795,546 um, of which M2 136,798 um and M3 304,955 um (55.5%, against 61%), M6 48,926 um and M7 14,561 um.
The second pass stood at 10% with 41,133 violations after 15 minutes, at 38.6 GB of the machine's 47 GB, when it was stopped at 19:53 so that the sign-off run had the machine's memory; at that rate it would have taken about 2.5 hours.
The route did not end, and the layout taken on is the snapshot after the first pass (``drt_snapshots/drt_iter0.odb``), copied as ``5_route.odb`` of ``build/tile_prefetch``.
That is the layout that ``make signoff DRT_END_ITER=1`` builds (the stamp of the stage records the bound); a run with the bound has not been made to compare.

Timing on that layout
---------------------

``flow/eco.tcl`` with ``ECO_TIMING_ONLY=1`` (extraction and timing, no repair, 326 s) and ``flow/final.tcl`` (667,441 fillers, extraction 54 s, 548 s in all) read the same slack:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS / FF
     - Hold SS / FF
   * - gpu_clk
     - -33.3 ps (14 endpoints) / +189.3 ps
     - +10.9 / -1.0 ps (1 endpoint)
   * - fabric_clk
     - +172.3 / +223.1 ps
     - +38.7 / +13.7 ps

The setup misses run from ``u_loader_port.loader_hot[11]`` to ``u_loader_port.loader_pointer[0]``, ``[5]`` and ``[1]``; the hold miss from ``u_cmd_decode.value[2]`` to ``u_tile_sequencer.g_slot[21].x[2]``.
These are extracted from a layout with 41,133 router violations, shorts among them, so they are figures of an unfinished route.
gpu_clk register arrivals: mean 386.2 ps at SS (spread 131.9 ps) and 241.1 ps at FF (85.8 ps); fabric_clk 191.7 and 108.3 ps (26.7 and 17.3 ps).
The SRAM clock pins arrive 29.9 to 128.7 ps ahead of the register mean, depending on the macro and corner (``reports/final_timing.txt``).
Slew: 238 pins over their limit of 320 ps at the slow corner, 236 of them the test-enable pins of clock gates in ``u_tile_sequencer`` (up to 432.9 ps), which the scan-enable tree built at placement feeds; the other two are buffer inputs.

Project checks on the final database
------------------------------------

``make signoff DRT_END_ITER=1 ECO_TIMING_ONLY=1 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` started at 19:37 UTC.
The layout check (``scripts/check_layout.tcl``) on ``6_final.odb`` passed every item but one: 87 of 15,004 M7 shapes lie on reserved M7 tracks, all on clock nets, where the router's first pass left shorts with the tracks' blockages.
That miss kept the scan chain check and the scan shift simulation from running in this make (fixed in commit a05e10a), so both were run by hand on the same files: the scan chain check passed, and the scan shift simulation of ``6_final.v`` passed on all 16 chains of 1,013 flops at 100 MHz.

Whole sign-off run
------------------

``signoff run signoff/tile_prefetch.toml -j 4 --record --out build/signoff/full`` ran from 19:54 UTC on ``6_final.odb``, ``6_final.gds`` and ``1_synth.v``; the checks and verdicts it printed, with its times:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first items
   * - lock, design, size, structure, equiv, grid, crossings, bench, coverage, placement, rtl, gatesim, power, macros, mutants, parasitics, corners, exceptions, constrained, sdc
     - pass
     - equiv compared with scan_en = 0; gatesim 24 of 24; power at SS in the functional mode with the stated macro power
   * - frozen, rebuilt, antenna
     - N/A
     - nothing frozen, no rebuilt view, the kit has no antenna rules
   * - lvs
     - fail, 5 of 7
     - 1,573 shorts; 47 M2 shapes of the database missing from the GDS
   * - drc
     - fail, 2 of 26 (98 of 486 windows)
     - 2,159 M3.S.6, 524 M2.S.6, 240 M4.S.2, 224 M4.AUX.3, 196 M4.S.1 and more; 47,435 markers in 17 rules that stock blocks break too are not judged
   * - ir
     - fail, 0 of 2
     - VDD 3.75% (23.6 mV at ``u_tag_way1.macro``), VSS 4.31% (27.1 mV at ``u_tag_way2.macro``), limit 3%
   * - electrical
     - fail, 7 of 13
     - 136 (SS), 139 (TT), 238 (FF) pins over the 320 ps slew limit in each mode, worst 433 ps at clock-gate SE pins in ``u_tile_sequencer``
   * - slack
     - fail, 33 of 36
     - setup func SS -33.3 ps (14 of 34,187 endpoints, -292.5 ps in all); hold func FF and shift FF -1.0 ps (one endpoint)
   * - clocks
     - fail, 13 of 16
     - gpu_clk port-register skew at SS 61.6 ps (limit 58.8 ps; 22 of 1,395 port registers); register clock-pin slew at TT 117.1 ps (limit 60 ps; 48 of 16,209 pins), both modes

The run was stopped at 22:52 UTC, before the landing of this working session: its routing check (the router's own check, tile by tile, from 19:54 and subdividing the tiles with violations since 22:19) had not ended, so routing, goals, faults, levels and record had no verdict, the run printed no final verdict and wrote no ``report.json``, and ``runs/signoff.csv`` was not written.
The timing reports of its sessions (``build/signoff/full/timing/MODE/CORNER/``) read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Max slew violators
   * - func SS
     - -33.3 ps (5 paths listed)
     - +10.9 ps
     - 137
   * - func FF
     - +189.5 ps
     - -1.0 ps (1 path)
     - 239
   * - func TT
     - +150.8 ps
     - +10.8 ps
     - 140
   * - shift SS
     - +702.9 ps
     - +10.9 ps
     - 137
   * - shift FF
     - +950.0 ps
     - -1.0 ps (the same path)
     - 239
   * - shift TT
     - +862.7 ps
     - +10.8 ps
     - 140

These agree with the flow's own extracted timing above to 0.2 ps.

The layout picture of the final database is ``runs/route_3_final.png`` (``make build/tile_prefetch/6_final.png``, written by ``flow/route_picture.tcl``).

.. image:: route_3_final.png
   :width: 300
