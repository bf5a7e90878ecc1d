Run clock_spread_1: gpu_clk arrival spread of route_8, and clock-tree trials on its placement
=============================================================================================

The gpu_clk register arrivals of ``route_8`` spread over 211.8 ps at SS, 18% of the 1,176 ps period.
This run reads that spread with ``make clock-report`` (``scripts/clock_report.tcl``) on the final database of ``route_8`` with its extracted SPEF, and on its tree databases at placement estimates, and then tries changes of ``flow/cts.tcl`` on a copy of ``route_8``'s placed database.
``route_8`` was built from the RTL before commit 5935f88; every trial below starts from its ``3_place.odb``, so all of them have that RTL.
Nothing here was routed, and nothing went through sign-off.

Commands
--------

The report for ``route_8`` was made with ``FLOW_BUILD`` set to this run's own folder and ``CLOCK_BUILD`` set to the ``route_8`` build folder, which was only read:

::

    make clock-report CLOCK_BUILD=<route_8 build> CLOCK_STAGE=6_final
    make clock-report CLOCK_BUILD=<route_8 build> CLOCK_STAGE=4_cts
    make clock-report CLOCK_BUILD=<route_8 build> CLOCK_STAGE=4_1_tree CLOCK_SPEF=placement

``4_cts`` is timed with the SPEF pair that the tree's repair stage writes from its placement estimates, and ``4_1_tree`` with new placement estimates (clock wires on M5, as in the tree stages).
The trials ran ``flow/cts.tcl`` (or a changed copy of it) and ``flow/cts_repair.tcl`` in a build folder of their own, one OpenROAD session at a time, at 4 threads.
The tree stage took 290 to 354 s and its repair 478 to 587 s.

``make clock-report-bad`` on the copied placed database stopped both runs as it must:

::

    Error: clock_report.tcl, 184 clock_report: no clock tree for gpu_clk: none of its 15258 register clock pins has a buffer between it and the port
    Error: clock_report.tcl, 24 clock_report: no SPEF at .../clock_bad/no_such_slow.spef

Arrivals of route_8
-------------------

Each figure is the register clock pin's arrival midway between early and late, as the port budgets average it; macro clock pins are left out of the figures and listed on their own.
The report reproduces the flow's own final figures (``final_gpu_clk_slow_spread_ps 211.8``):

::

    clock_gpu_clk_slow_sinks 15258
    clock_gpu_clk_slow_insertion_min_ps 344.7
    clock_gpu_clk_slow_insertion_mean_ps 397.8
    clock_gpu_clk_slow_insertion_max_ps 556.6
    clock_gpu_clk_slow_spread_ps 211.8
    clock_gpu_clk_fast_spread_ps 146.6
    clock_fabric_clk_slow_spread_ps 59.4
    clock_fabric_clk_fast_spread_ps 33.9

.. list-table:: gpu_clk at SS on the final database (ps)
   :header-rows: 1

   * - Group
     - Pins
     - Min
     - Mean
     - Max
   * - no clock gate on the path
     - 5,622
     - 354.7
     - 377.4
     - 423.8
   * - one clock gate
     - 9,636
     - 344.7
     - 409.6
     - 556.6
   * - no far-sink buffer on the path
     - 10,818
     - 344.7
     - 380.0
     - 445.0
   * - one far-sink buffer
     - 4,282
     - 396.3
     - 438.7
     - 507.5
   * - two far-sink buffers
     - 158
     - 456.9
     - 502.4
     - 556.6
   * - unit ``u_fill_unit``
     - 781
     - 380.7
     - 480.5
     - 556.6
   * - unit ``u_miss_tracker``
     - 3,406
     - 375.1
     - 413.7
     - 495.5
   * - macro clock pins
     - 12
     - 248.0
     - 288.9
     - 319.5

No gpu_clk pin has a delay buffer on its path.
The tree builder balanced only fabric_clk, with one buffer (``delaybuf_0_``) ahead of the fabric_clk register tree, which the tree stage did not take out (below).

The latest pins are the hold entries of the fill unit, with two far-sink buffers each:

::

     556.6 u_fill_unit.g_hold[3].entry[3]$_DFF_P_/CLK
           gpu_clk 0.0 > wire8981 54.5 > clkbuf_0_gpu_clk 122.9 > clkbuf_1_0_0_gpu_clk 170.0 > clkbuf_3_0_0_gpu_clk 213.6
           > clkbuf_4_1__f_gpu_clk 251.4 > clkbuf_leaf_123_gpu_clk 285.5 > far_clkbuf_149316 350.3
           > u_fill_unit.g_hold[3].u_gate.gate 371.7 > clkbuf_0_u_fill_unit.g_hold[3].hold_clk 400.3 > ... > clkbuf_4_0__f_u_fill_unit.g_hold[3].hold_clk 502.6
           > far_clkbuf_239325 556.2

The clock gates hang on the tree builder's five-level gate tree, whose leaves each take up to four gates in a cluster up to 177 um across.
The far-sink step of the tree stage gives every sink more than 40 um from its leaf a BUFx12 of its own under that leaf, and 31 of its 65 buffers drive clock gates (``far_clkbuf_149316`` sits 98 um from its leaf and adds 65 ps).
Every register behind such a gate then arrives a stage late, and a gate's own tree can add a second far-sink buffer: 13 clock cells from the port where the ungated registers have 9.
The earliest pins are registers of the tile sequencer's location gates, with 8 cells from the port (the gate tree, the location gate and its one BUFx12):

::

     344.7 u_tile_sequencer.g_slot[60].g_surface[4].line_location[6]$_DFF_P_/CLK
           gpu_clk 0.0 > wire8981 54.5 > clkbuf_0_gpu_clk 122.9 > clkbuf_1_1_0_gpu_clk 164.5 > clkbuf_3_4_0_gpu_clk 213.6
           > clkbuf_4_9__f_gpu_clk 243.8 > clkbuf_leaf_30_gpu_clk 273.3 > u_tile_sequencer.g_slot[60].g_surface[4].u_location_gate.gate 305.0
           > location_clkbuf_2849266 343.8

Without the far-sink buffers the spread would be 100.2 ps (location registers 344.7 to the latest other register at 445.0).
Wire adds a further part: the far-sink stage of ``far_clkbuf_239325`` is 54 ps where a leaf stage of the same tree takes 30 to 38 ps.

What the spread costs
---------------------

Skew in the report is the launch clock pin's arrival less the capture pin's, so positive skew costs setup and negative skew costs hold.

Setup at SS is lost to the clock gates' own clock pins, not to the far-sink spread.
The 20 failing endpoints of the final database are all enables of the sequencer's slot state gates, launched by the ungated ``u_tile_sequencer.walk[5]``, whose clock pin is about 113 ps later than the gate's:

::

     slack     skew  at zero skew
     -29.4    113.4     84.1 u_tile_sequencer.walk[5]$_SDFFE_PN0P_/QN -> u_tile_sequencer.g_slot[45].u_state_gate.gate/ENA
     -26.9    116.8     89.9 u_tile_sequencer.walk[5]$_SDFFE_PN0P_/QN -> u_tile_sequencer.g_slot[15].u_state_gate.gate/ENA

Every one of the 20 would pass at zero skew, and 128 of the 224 worst SS setup endpoints lose more than 25 ps to skew.
A gate's clock pin sits at a leaf of the gate tree, six buffers from the port, where an ungated register has nine, so this offset remains however well the leaves are balanced.

Hold is what the far-sink buffers cost.
After the tree's repair (``4_cts``, estimates) 36 of the 200 worst FF hold endpoints still fail, 27 of them would pass at zero skew, and nearly all capture behind one far-sink buffer:

::

      -4.6    -46.5     41.9 u_return_crossing.pop_beat[128]$_DFFE_PP_/QN -> u_fill_unit.first_data[117]$_DFF_P_/D

On the final database hold is met (+2.4 ps at FF), but its closest paths are of the same kind (``pop_beat[85]`` into ``g_hold[3].data[74]``, skew -80.6 ps). Paths of this kind took hold cells of the ECO stage (7,075 in all); how many of them was not counted.
At the tree stage, before repair, the worst FF hold path (-115.7 ps) captures at ``u_fill_unit.clear_entry[4]`` behind two far-sink buffers.

Trials
------

Each trial ran the tree stage on a copy of ``route_8``'s ``3_place.odb``; ``flow/cts.tcl`` unchanged rebuilt ``route_8``'s tree exactly (the same report to the last digit).
Figures at the tree database are at placement estimates before any repair.
The rows after the repair are from ``flow/cts_repair.tcl``: buffer counts from its ``reports/cts_repair.txt``, the rest from ``make clock-report CLOCK_STAGE=4_cts`` on its database and SPEF pair.
The ``route_8`` column after the repair is ``route_8``'s own tree repair, of the same tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_8``
     - delay buffer out
     - far-sink buffers fed from the level above
     - far sinks to another leaf of their level first
     - gate clusters 40 um
     - enable sources at the gate level
   * - gpu_clk spread SS / FF, ps
     - 224.6 / 157.2
     - 224.6 / 157.2
     - 185.2 / 131.9
     - 169.9 / 118.4
     - 220.8 / 158.5
     - 279.7 / 189.6
   * - fabric_clk spread SS / FF, ps
     - 55.6 / 29.8
     - 67.4 / 37.4
     - 67.4 / 37.4
     - 67.4 / 37.4
     - 67.4 / 37.4
     - 55.6 / 29.8
   * - gpu_clk setup SS, hold FF, before repair, ps
     - -168.2, -115.7
     - -168.2, -115.7
     - -156.6, -117.7
     - -180.0, -95.1
     - -175.4, -123.2
     - -185.1, -128.7
   * - gpu_clk spread SS / FF after repair, ps
     - 224.8 / 157.4
     - 224.8 / 157.4
     - 186.6 / 133.5
     - 168.1 / 117.0
     - not run
     - not run
   * - gpu_clk setup SS, hold FF after repair, ps
     - +4.2, -4.6
     - +4.2, -4.6
     - +2.5, -3.4
     - +0.8, -8.9
     - not run
     - not run
   * - fabric_clk spread SS, hold FF after repair, ps
     - 55.0, +3.1
     - 70.0, +3.1
     - 70.0, +3.1
     - 70.0, +3.1
     - not run
     - not run
   * - worst gpu_clk clock-pin slew after repair, ps
     - 51.6
     - 51.6
     - 43.6
     - 46.7
     - not run
     - not run
   * - scan-input hold buffers after repair
     - 7,158
     - 7,157
     - 7,131
     - 8,556
     - not run
     - not run
   * - hold buffers gpu_clk / fabric_clk
     - 7,160 / 407
     - 7,160 / 285
     - 7,142 / 285
     - 8,395 / 285
     - not run
     - not run

The trials:

- Delay buffer out: the stage's delay-chain removal looked for the register tree's root by the name ``clkbuf_regs_0_<clock>``, which this OpenROAD does not give (it names the roots ``clkbuf_regs_0_`` and ``clkbuf_regs_1_``), so it skipped both clocks without a word. Found as the driver of ``<clock>_regs``, it takes out ``delaybuf_0_`` ahead of the fabric_clk registers. The fabric_clk spread grows by 12 ps at the tree (15 ps after the repair), with 175 ps of fabric_clk setup slack left, and the repair adds 285 fabric_clk hold buffers instead of 407; gpu_clk is untouched. This is commit e334085, and the committed ``flow/cts.tcl`` gave a tree database byte for byte the same as the trial.
- Far-sink buffers fed from the level above: each far-sink BUFx12 takes its input from the net above the leaf, so its sinks keep their count of buffers. The spread drops by 39 ps at SS, but the repair ends 1.7 ps lower on setup with nearly the same hold buffers: the long wire from the level above still makes these stages slow (73 and 92 ps on the latest pin's path at SS).
- Far sinks to another leaf of their level first: a far sink moves to the nearest other leaf of the same tree and level within 40 um (108 sinks), and only the rest get a buffer (31 for 138 sinks). It gives the smallest spread, but 1,398 more scan-input hold buffers and 1,235 more gpu_clk hold buffers in all, and setup after the repair ends at +0.8 ps. A direct QN-to-SI link has about 13 ps of hold slack at zero skew, so every scan neighbour that now captures later than it launches needs buffers; which links gained them was not analysed.
- Gate clusters of 40 um (``-macro_clustering_size 4 -macro_clustering_max_diameter 40``): the tree builder made 130 gate clusters instead of 129 and the far-sink step still placed 64 buffers, so the gates' distance from their leaves does not come from the cluster size.
- Enable sources at the gate level: every ungated register whose output reaches 16 or more clock-gate enables is clocked from the nearest leaf of the gate tree. The rule took 368 registers (144 of them in ``u_miss_tracker``) and the paths into them now fail instead: -185.1 ps into ``u_fill_unit.hold_valid[3]``. It was not repaired.

Conclusion and proposal
-----------------------

The 212 ps of ``route_8`` consist of about 100 ps of balanced tree (location registers early, registers below a gate's own tree late) and about 110 ps from the far-sink buffers of the fill unit's and the miss tracker's gated trees.
The far-sink part costs hold, which the ECO stage repairs with cells, and the setup miss comes from the gate-level offset of the slot state gates' enables, which no spread reduction removes.
Only the delay-chain fix is in the flow (e334085): it was the only trial that saved hold buffers without losing slack.
For the setup miss, the tree change left is to clock ``walk`` (after 5935f88 also the one-hot ``walk_hot`` that feeds the state gates) from the gate tree's leaf next to the state gates: a rule of 16 gate enables takes far too many registers, so it would have to name those registers. That has not been tried, and the RTL change of 5935f88 already takes the decode off these paths.
For the far-sink hold cost, a far-sink buffer could take its feed from the level above only when that wire is short, or the gated trees of the fill unit could be clustered by region before the tree builder runs; neither has been tried.

Not run or not checked
----------------------

- No trial was routed or extracted, and none of them went through sign-off; every trial figure is at placement estimates.
- Clock-pin slew was not checked against sign-off's 60 ps limit at the typical corner, which the flow's corners do not include. The worst over the flow's corners (in practice SS) is in the table above; it did not grow in either far-sink trial.
- The two far-sink trials and the gate-level trial are not in the flow. Their changed copies of ``flow/cts.tcl`` are not in the repository.
