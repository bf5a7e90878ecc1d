Detailed route of route_1, and the 52% outline
==============================================

Two runs are recorded here.
The detailed route took the globally routed database of the stitched run of ``route_1`` (``build/tile_prefetch/5_1_grt.odb``) on 11 threads, and was stopped in its second pass.
The outline run took the whole flow from synthesis to global route again with the core fixed at the 52% outline (``CORE_OUTLINE="172.368 258.660"``, ``build/outline52``, 4 threads).
No database of either run reached fill, GDS or sign-off.

The shift-hold stage was first repeated with the committed ``constraints/shift.sdc`` (commit 01c34b3) on a copy of the clock-tree database.
Its database was byte for byte the one that ``route_1`` had made under the earlier form of the file, so the global route of ``route_1`` stands for the committed constraints.

Detailed route
--------------

``flow/detail_route.tcl`` started at 08:20 UTC.
Pin access took 6 min 32 s.
The first pass ended after 1 h 31 min with 47,997 violations and a peak of 37.3 GB of memory::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    739      0    842      0     95      0    108      0
  EOL                  0   1810      0    688      0    361      0    135      0     23      0      3
  Metal Spacing      261   1209      0   5087      0   1791      0   1415      0    326      0    175
  Recheck             41   5019      0   3402      0    943      0    184      0     18      0      2
  Short                0   3458    238   1980     45    990     89    684     11    118      0     90
  eolKeepOut           0  10446      0   2310      0   1999      0    735      0    117      0      9

The second pass had reached 80% with 21,043 violations at 11:40 UTC, when it was stopped: at that rate the route could not end within the working session, and its memory had grown to 46 GB of the machine's 47 GB.
No routed database, router violation count or extracted timing exists.

M2 and M3 hold most of the violations, and after the first pass they carried 61% of the wire (152,718 um on M2 and 347,868 um on M3 of 814,487 um), against 40,229 um on M6 and 6,552 um on M7.
Global route had left M2 and M3 37.8% and 49.8% full and M6 and M7 under 9% (``route_1``).
The global-route adjustments of 0.3 on M2 and 0.25 on M3 leave the router too much of the two lowest layers, where the pins of 95,000 cells are reached.
Higher adjustments on M2 and M3 and the roomier 52% core are the next changes to try; each must be judged by the violations after the first pass.

Outline for 52% utilization
---------------------------

``flow/outline.tcl`` on the globally routed database of ``route_1`` counts 14,447.0 um2 of standard cells and taps and 8,695.5 um2 of macros, 56.37% of the present 165.46 x 248.13 um core.
The portrait 3:2 outline for 52% on the site and row grid is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Core
     - Die
   * - Width
     - 172.368 um
     - 176.688 um
   * - Height
     - 258.660 um
     - 262.980 um
   * - Area
     - 44,584.7 um2
     - 46,465.4 um2
   * - Height over width
     - 1.5006
     - 
   * - Utilization at those areas
     - 51.91%
     - 

``flow/flow.mk`` now fixes the core at this outline.
The outline run rebuilt the design on it from synthesis (73,490 cells, as before).
Placed, the core is 47.1% full.
The clock tree added 13,033 scan-input hold buffers, against 15,343 on the smaller core, and the shift-hold stage 161 buffers (shift-mode hold +27.5 ps at the slow corner, +14.4 ps at the fast one).
Global route ended with no overflow on any layer, with 962,239 um of wire::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              878954        299778           34.11%             0 /  0 /  0
  M3             1305575        571169           43.75%             0 /  0 /  0
  M4             1113828        213670           19.18%             0 /  0 /  0
  M5             1191875        206490           17.32%             0 /  0 /  0
  M6              861096         72655            8.44%             0 /  0 /  0
  M7              613106         15544            2.54%             0 /  0 /  0
  Total          5964434       1379306           23.13%             0 /  0 /  0

After global route the layout check (``scripts/check_layout.tcl``) reads 51.4% utilization (92,849 cells and 7,835 taps, 14,227 um2) and passes every item.
Timing at global-route estimates, from ``build/outline52/reports/grt_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - gpu_clk setup WNS, slow corner
     - -133.1 ps (469 endpoints, TNS -8.6 ns)
     - +5.0 ps
   * - gpu_clk setup WNS, fast corner
     - +117.9 ps
     - +165.7 ps
   * - gpu_clk hold WNS, slow / fast corner
     - +14.2 / -8.5 ps (18 endpoints)
     - +28.3 / +10.1 ps
   * - fabric_clk setup WNS, slow / fast corner
     - +161.1 / +222.0 ps
     - +161.1 / +222.0 ps
   * - fabric_clk hold WNS, slow / fast corner
     - +38.5 / +13.6 ps
     - +39.8 / +15.0 ps
   * - antenna violations
     - 
     - 0

Unlike ``route_1`` (-3.1 ps after repair), the outline run meets setup at global-route estimates.
The worst path before repair ran from ``u_fill_unit.g_hold[1].entry[1]`` to ``u_return_crossing.pop_beat[24]``, whose launch clock arrived 157 ps after the capture clock, with a clock-pin slew of 224 ps at the launch flip-flop and 124 ps on its last wire (33 fF).
The gpu_clk register arrivals spread by 116.5 ps at the slow corner and 95.4 ps at the fast one.
The congestion picture is ``runs/route_2_grt_congestion.png``, fullest west of the middle of the core, in patches between the macros.

.. image:: route_2_grt_congestion.png
   :width: 300

Global-route layer adjustments
------------------------------

The first global route alone (no repair) was repeated by a short script of the stage's first commands on the outline run's shift-hold database with higher adjustments on M2 and M3, 3 threads each.
Demand by layer, in global-route tracks:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / above
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Wire
     - Extra passes to no overflow
   * - 0.30 / 0.25 / 0.15 / 0.15 (outline run)
     - 299,778
     - 571,169
     - 213,670
     - 206,490
     - 72,655
     - 15,544
     - 962,239 um
     - 10
   * - 0.45 / 0.35 / 0.15 / 0.15
     - 242,571
     - 488,009
     - 262,551
     - 277,069
     - 85,497
     - 30,135
     - 968,827 um
     - 11
   * - 0.55 / 0.45 / 0.25 / 0.15
     - 213,228
     - 431,021
     - 284,304
     - 336,671
     - 104,717
     - 38,367
     - 988,263 um
     - 38

``flow/global_route.tcl`` now takes 0.45 on M2 and 0.35 on M3, which moves about a sixth of the M2 and M3 demand upwards for 0.7% more wire and one more extra pass.
Whether it shortens detailed routing has not been measured.

Clock-tree trials
-----------------

Register arrivals of the ``route_1`` tree at the slow corner were read by script from its tree database.
The 5,622 ungated registers arrive at 378.2 ps on average (355.4 to 406.6 ps) and the 9,636 registers behind a clock gate at 480.2 ps (445.3 to 535.0 ps).
The clock gates' own clock pins arrive at 403.3 ps on average, and each gate's register branch adds 61 ps more, two levels of ``BUFx12_ASAP7_75t_L`` even for a gate of eight registers.
Three trials from the placed database of ``route_1`` were judged after the clock tree and its repair, and none was carried into the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ungated / gated mean
     - Setup WNS before / after repair
     - Scan-input and other hold buffers
   * - flow as committed (five delay buffers taken out)
     - 378.2 / 480.2 ps
     - -72.5 / +2.1 ps
     - 15,343 and 986
   * - three delay buffers kept
     - 430.1 / 471.8 ps
     - -138.0 ps / not run
     - not run
   * - gates of up to 40 registers sized up and driving them with no tree (530 gates), one delay buffer taken out
     - 470.4 / 473.2 ps
     - -164.7 / -2.6 ps
     - 13,896 and 305

Delaying the ungated registers costs the clock-gate enable paths from them, which are as critical as the paths from gated to ungated registers.
The trial without gate branches halves the spread of register arrivals (113 ps against 180 ps) and needs 2,000 fewer hold buffers, but did not beat the committed tree on setup after repair.
The scan-input hold buffers barely change with the spread: a direct QN-to-SI link misses the 15 ps hold margin at the fast corner at almost any positive skew.

Hand-off views
--------------

``make views`` (``flow/views.tcl``, ``flow/views.mk``) was run only on a copy of the globally routed database of ``route_1``, with estimated parasitics written as SPEF: LEF abstract with 468 pins, and a slow and a fast Liberty view with 468 ports each.
Without the input driving cell, the gpu_clk clock-to-output arcs of the slow view are 35.2 ps shorter than with it.
It has not run on a final database.
