First clock tree and routing run
================================

The flow was extended past placement with the project's clock tree, scan shift hold, global route, detailed route, fill, extraction and GDS stages (``flow/cts.tcl``, ``flow/cts_repair.tcl``, ``flow/shift_hold.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``, ``flow/final.tcl`` and the ``gds`` target of ``flow/flow.mk``).
Two runs are recorded here.
The learning run took the unstitched placement of commit 958fca6 through the clock tree in ``build/route_exp3`` on 4 threads.
The stitched run took the working tree with the stitched scan chains and the spread scan pins from the floorplan on (``make place``, then ``make cts``, 8 threads) in ``build/tile_prefetch``.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from LVT ``BUFx12_ASAP7_75t_L`` buffers, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``).
The tree builder puts the 580 clock gates on a tree of their own (516 on gpu_clk, 64 on fabric_clk) and balances it against the register tree.
On the first tree this left a chain of six delay buffers ahead of the root of the gpu_clk register tree, and the ungated registers arrived about 240 ps after the clock pins of the clock gates that they enable::

   26.0  241.3 ^ delaybuf_43_gpu_clk/Y (BUFx12_ASAP7_75t_L)
   24.8  266.1 ^ clkbuf_regs_0_gpu_clk/Y (BUFx12_ASAP7_75t_L)
   ...
    0.4  547.9 ^ u_miss_tracker.valid[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
    5.6 1482.5 ^ u_miss_tracker.g_payload[23].u_gate.gate/CLK (ICGx1_ASAP7_75t_L)
   ...
         -169.6   slack (VIOLATED)

Before any repair, 430 slow-corner endpoints failed setup, worst -169.6 ps.
``flow/cts.tcl`` now removes that chain after the tree is built.
With it removed, the worst setup slack before repair was -69.1 ps, and repair closed it (learning run below).
``clock_tree_synthesis -delay_buffer_derate 0`` was also tried and still inserted the same 45 delay buffers.

The fourteen SRAM clock pins (twelve on gpu_clk, the two write clocks of the return memories on fabric_clk) are disconnected before the tree is built.
Each is then driven by its own ``BUFx4_ASAP7_75t_L`` placed beside the macro, fed from the ungated tree net (or, for fabric_clk, the clock port's net) whose measured arrival puts the pin closest to 50 ps ahead of the register mean at the fast corner.
The feed is chosen again in up to four measured rounds.

Learning run, unstitched placement
----------------------------------

Figures are at estimated placement parasitics, from ``build/route_exp3/reports/cts_timing.txt`` (``flow/stage_report.tcl``) and ``cts_repair.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - gpu_clk insertion delay, mean of 15,258 register clock pins
     - 445.0 ps
     - 274.1 ps
   * - gpu_clk spread of register arrivals
     - 157.9 ps
     - 94.9 ps
   * - fabric_clk insertion delay, mean of 950 register clock pins
     - 212.5 ps
     - 116.9 ps
   * - fabric_clk spread
     - 14.8 ps
     - 8.6 ps
   * - SRAM clock lead over the register mean, 14 pins
     - 75.5 to 104.9 ps
     - 39.9 to 68.3 ps
   * - gpu_clk setup WNS
     - -0.9 ps (one endpoint)
     - +201.1 ps
   * - fabric_clk setup WNS
     - +63.5 ps
     - +170.0 ps
   * - gpu_clk hold WNS
     - +17.8 ps
     - +12.1 ps
   * - fabric_clk hold WNS
     - +44.3 ps
     - +15.3 ps

Setup repair fixed 405 endpoints with 45 resized cells and one buffer in 303 s.
Hold repair (15 ps margin, both corners loaded) found 2,617 endpoints and inserted 996 hold buffers in 254 s.
The global route of this database was stopped after 25 minutes in the router's extra overflow iterations, because its scan enable was still one 16,789-pin net, so no routing figure comes from it.

The clock tree picture of the learning run (tree cells, registers and macros, scaled down) is ``runs/route_1_cts_learning.png``.

.. image:: route_1_cts_learning.png
   :width: 300

Stitched run
------------

``make place`` ran the floorplan with the scan pins of each chain in one of 16 slots along the west edge, the grid, scan flop replacement, timing-driven global placement (1,321 s), the scan stitch (16 chains of 1,013 flip-flops, one lockup latch, 26,057 um of chain wire, 88 s) and detailed placement (27 s), from 02:57 to 03:24 UTC.
``make cts`` started at 03:28.
The tree stage took 596 s and removed five delay buffers ahead of the gpu_clk register tree.
Before repair, at estimated parasitics, the worst setup slack over both corners was -72.5 ps and the worst hold slack -181.9 ps.
Setup repair fixed 367 endpoints in 290 s.

Hold repair then found 11,752 endpoints within its 15 ps margin.
Without margin, 4,224 endpoints failed hold, 2,941 of them scan inputs (worst -181.9 ps, total -63.4 ns) and 1,265 data inputs (worst -82.9 ps)::

  [INFO RSZ-0046] Found 11752 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -181.880 | -72462.766 | u_fill_unit.g_hold[0].data[6]$_DFF_P_/SI

A chain link runs from one flip-flop's QN straight to the next one's SI with no logic between them.
It fails wherever the next flip-flop is clocked later in the tree, and register arrivals spread by about 158 ps at the slow corner.
The stitch orders each chain by location only.
An order that never steps to a later branch of the tree, or chains cut at clock-gate boundaries, would remove most of these repairs.
That change was not made in this run.

The clock-tree repair was then changed to mend scan-input hold from one timing pass before ``repair_timing -hold`` treats the rest.
Its first round found 9,336 scan inputs under the 15 ps margin and placed 13,300 buffers (``BUFx2_ASAP7_75t_R``) in 11 s, and the second found 1,843 more, for 15,164 buffers in all (``build/tile_prefetch/cts_repair.log``).
Three more rounds brought the total to 15,343 scan-input buffers with no scan input left under the margin, and ``repair_timing -hold`` then found 2,419 endpoints and inserted 986 hold buffers in 139 s.
Of the 16,847 cells added by hold repair in all, 15,926 lie on gpu_clk paths and 921 on fabric_clk paths (``build/tile_prefetch/reports/cts_repair.txt``).
After detailed placement the worst slack over both corners was +2.10 ps for setup and +7.73 ps for hold, at estimated parasitics.
The stage report (``flow/stage_report.tcl``, estimated parasitics read back from ``4_cts_slow.spef`` and ``4_cts_fast.spef``) gives, in ``build/tile_prefetch/reports/cts_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - gpu_clk insertion delay, register mean
     - 441.1 ps
     - 272.1 ps
   * - gpu_clk spread of register arrivals
     - 164.2 ps
     - 124.2 ps
   * - fabric_clk insertion delay, register mean
     - 212.4 ps
     - 116.8 ps
   * - fabric_clk spread
     - 24.3 ps
     - 10.4 ps
   * - SRAM clock lead over the register mean, 14 pins
     - 72.5 to 112.0 ps
     - 40.6 to 71.6 ps
   * - gpu_clk setup WNS, TNS
     - +2.1 ps, 0
     - +209.4 ps, 0
   * - fabric_clk setup WNS, TNS
     - +117.3 ps, 0
     - +196.6 ps, 0
   * - gpu_clk hold WNS, TNS
     - +11.2 ps, 0
     - +7.7 ps, 0
   * - fabric_clk hold WNS, TNS
     - +37.2 ps, 0
     - +12.8 ps, 0

The shift-hold stage (``flow/shift_hold.tcl``, ``constraints/shift.sdc`` in the form of commit 9b14432, where the cross-clock D inputs had a full false path) then added 111 hold buffers and left shift-mode hold at +38.0 ps at the slow corner and +14.4 ps at the fast one (``build/tile_prefetch/reports/shift_hold.txt``).
The database then holds 94,978 standard cells and 7,455 taps (16,440 of the cells are hold buffers), with SLVT at 9.9% of the cells and 56.1% utilization on the 165.46 x 248.13 um core.

The picture of the stitched clock-tree database (``runs/route_1_cts.png``) shows the most densely packed patches in the north-west quarter. Which cells they hold was not read.

.. image:: route_1_cts.png
   :width: 300

Global route (``flow/global_route.tcl``, 384 s at 8 threads) ended with no overflow on any layer after 12 of its 50 extra iterations, and 984,889 um of wire on 94,984 nets::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              786657        297441           37.81%             0 /  0 /  0
  M3             1178177        587238           49.84%             0 /  0 /  0
  M4             1005963        222057           22.07%             0 /  0 /  0
  M5             1086864        230211           21.18%             0 /  0 /  0
  M6              794880         69464            8.74%             0 /  0 /  0
  M7              564403         12891            2.28%             0 /  0 /  0
  Total          5416944       1419302           26.20%             0 /  0 /  0

With parasitics estimated from the global routes and before repair (``build/tile_prefetch/reports/grt_timing.txt``), gpu_clk setup fell to -84.2 ps at the slow corner (878 endpoints, TNS -24.8 ns), and gpu_clk hold at the fast corner to -33.1 ps (92 endpoints).
fabric_clk kept +109.5 ps of setup and +12.2 ps of hold.
The worst path loses most of its margin to the tree, not to its logic::

    518.5  518.5   clock network delay (propagated)      launch, u_fill_unit.g_hold[1].entry[0]
     75   69.9   60.4   37.6  634.8 v place7755/Y (BUFx10_ASAP7_75t_SL)
      1    0.7   26.2  174.4  809.2 v _080594_/Y (OA211x2_ASAP7_75t_R)
                            1577.4   data arrival time   at u_return_crossing.pop_beat[36]/D
                      368.2 1544.2   clock network delay (propagated)      capture
                             -84.2   slack (VIOLATED)

The capture flip-flop is clocked 150 ps before the launch flip-flop, about the spread of the gpu_clk register arrivals.
Repair on the global-route estimates (``repair_design``, then ``repair_timing`` for setup with 208 resized cells and 32 buffers, then hold with 1,109 buffers, each followed by incremental global route) left, in ``build/tile_prefetch/reports/grt_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - gpu_clk setup WNS, TNS
     - -3.1 ps, -10.6 ps (5 endpoints)
     - +173.2 ps, 0
   * - fabric_clk setup WNS
     - +109.5 ps
     - +192.3 ps
   * - gpu_clk hold WNS
     - +20.7 ps
     - +13.2 ps
   * - fabric_clk hold WNS
     - +40.2 ps
     - +15.0 ps
   * - gpu_clk insertion delay, register mean and spread
     - 459.3 ps, 190.3 ps
     - 285.3 ps, 148.8 ps
   * - fabric_clk insertion delay, register mean and spread
     - 220.5 ps, 28.1 ps
     - 121.5 ps, 13.9 ps
   * - antenna violations (check_antennas)
     - 0
     -

The congestion picture of the routed estimate (``runs/route_1_grt_congestion.png``) shows the fullest cells in the north-west quarter, near the dense patches of the placement. The incremental reroutes after repair print no overflow figure, so none is claimed for them.

.. image:: route_1_grt_congestion.png
   :width: 300

Detailed route started at about 06:20 on 12 threads (``make gds DRT_THREADS=12``) and had not finished when this record was last written.

Not run
-------

Sign-off's early run refused that false path (constrained: a crossing without a bound), so the committed ``shift.sdc`` keeps the functional bound of 1,176 ps without clock latency on those paths and drops only their hold check. The hold repair of shift mode is the same under both forms, and this run was not repeated with the second.


Detailed route, fill, extraction, the GDS merge and ``signoff run`` had not finished on the stitched design when this record was written.
Global route ran on the learning database only and was stopped as described above, so no overflow or congestion figure exists.
The stage scripts after the clock tree were checked only as far as they ran: ``flow/shift_hold.tcl`` on the learning database (31 hold buffers in shift mode, 11 s), ``flow/final.tcl`` up to extraction on an unrouted copy of that database (it placed 584,143 fillers once fillers of all three threshold voltages were given, after ``DPL-0050 No fillers found for RVTN``), and the GDS merge and its log check on the stitched placed DEF.
The log check failed when the technology file's LEF paths were counted from another folder (``Warning: Cannot determine routing layers for via: VIA23_1_3_36_36``) and passed with the DEF's own folder.

Outline at 52% utilization
--------------------------

``flow/outline.tcl`` gives the portrait 3:2 core that puts standard cells, taps and macros at 52% of the core, with fill left out.
On the stitched clock-tree database after repair (``OUTLINE_STAGE=4_cts``: 14,351.5 um2 of cells and taps, 8,695.5 um2 of macros, 56.14% of the present 41,054.6 um2 core) it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Core
     - Die
   * - width x height
     - 171.936 x 257.850 um
     - 176.256 x 262.170 um
   * - area
     - 44,333.7 um2
     - 46,209.0 um2
   * - height over width
     - 1.4997
     -
   * - utilization
     - 51.99%
     -

This is taken from the clock-tree database, not from a routed one, since no routed database exists yet.
The rerun with that core (``make build/outline52/5_1_grt.odb FLOW_BUILD=build/outline52 CORE_OUTLINE="171.936 257.850"``) ran its floorplan (``core 171.936 x 257.850 um``) and had reached global placement at the landing, so whether it routes is not shown.
