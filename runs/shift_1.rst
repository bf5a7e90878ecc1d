Run shift_1: shift constraints on the scan flip-flops' SE pins, current RTL through the shift-mode hold repair
==============================================================================================================

``make build/tile_prefetch/4_2_shift.odb`` was run at commit 1acd516 in an empty build folder, with 4 flow threads, on a machine shared with other jobs.
The RTL and the flow up to the tree are those of run ``route_11``, and the tree repair gave the same hold buffers (4,721 on gpu_clk and 189 on fabric_clk, 4,543 of them on scan inputs), so the tree database is ``route_11``'s.
For the figures with the old constraints, the chain stage (``flow/scan_restitch.tcl``) and the shift-mode hold stage (``flow/shift_hold.tcl`` with its summary of this branch) were run with ``constraints/shift.sdc`` of commit 6e8d56a on copies of the same ``4_1_tree.odb`` and ``4_cts.odb``.
Global route, detailed route, the ECO stages, extraction and sign-off were not run, and every figure below is at placement estimates.

Cause
-----

The old shift constraints held the ``scan_en`` port at 1.
The clock gates' test enables then read 1 as well, and OpenSTA passes no rising edge from CLK to GCLK of ``ICGx1_ASAP7_75t_L`` with SE constant at 1.
Every flip-flop and lockup latch behind a gate lost its setup and hold checks in shift mode, without a warning, and ``check_setup -no_clock`` does not list them.
The constraints now hold the SE pins of the scan flip-flops at 1 and leave the port free, so the gates pass both edges and ``scan_en`` is timed into their test enables.

The project's clock-edge check (``make check-clock-edges``) now lists every register and latch clock pin that no clock reaches on an edge its cell uses.
On the placed database it reads, with the old shift constraints (``make check-clock-edges-bad``):

::

   clock_edges_shift_registers 16285
   clock_edges_shift_missing 10277
   miss: shift: 10277 register clock pins without an active clock edge

With the new constraints both modes read 0, and ``signoff run --early`` on the placed database passed ``sdc``, ``constrained`` and ``exceptions`` with 69,650 timed endpoints, against 69,070 with the old file.
The difference (580) equals the number of clock gates in ``route_11``, whose test enables are now timed, but the endpoints were not listed.

Shift mode before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scan_en`` port held (6e8d56a)
     - SE pins held (1acd516)
   * - restitch report: chain links without a timed hold path, placed order / new order (of 16,255)
     - 10,609 / 10,485
     - 0 / 0
   * - restitch report: links under 15 ps of hold at FF, placed order / new order
     - 727 / 278
     - 9,563 / 7,046 (as in functional mode)
   * - tree database: scan inputs without a hold check (of 16,272)
     - 10,487
     - 0
   * - tree database: setup SS / FF
     - +1,021.0 / +1,098.0 ps
     - +769.0 / +974.4 ps
   * - tree database: hold SS / FF
     - +11.8 / -2.2 ps
     - +1.8 / -7.8 ps
   * - endpoints under the 5 ps hold margin
     - 106
     - 486
   * - shift-mode hold buffers
     - 106
     - 443
   * - after the repair: setup SS / FF
     - +1,020.6 / +1,097.3 ps
     - +766.9 / +974.5 ps
   * - after the repair: hold SS / FF
     - +18.9 / +3.9 ps
     - +13.0 / +0.4 ps

The old repair's database, timed with the new constraints, reads hold +5.2 ps at SS and +0.4 ps at FF, so at estimates nothing that the old repair left is below zero, but the links behind clock gates did not get the repair's margin.
The worst shift setup path with the new constraints (+769.0 ps at SS) agrees with ``route_11``'s sign-off figure (+769.1 ps), as the sign-off tool's documentation says its own timing includes registers behind such gates.

Stage times
-----------

Synthesis 229 s, floorplan 17 s, grid 85 s, global placement 694 s, stitch 48 s, detailed placement 71 s, tree 322 s, new chain order 1,493 s, tree repair 387 s, shift-mode hold 1,510 s.
With every register timed in shift mode, each ``at_mean_arrival`` of ``shift.sdc`` after the tree times the whole design again, and reading the file on the tree database took 1,041 s against 398 s with the port held.
Commit 3f73c30 reuses the two reference pins for the scan ports, which the four searches had found alike on this database: the read then took 650 s and the shift-mode hold stage 846 s (489 s with the old file), with the same summary.
The chain stage with the old file took 620 s (``route_11``: 584 s), and was not run again after 3f73c30.

Not run or not checked
----------------------

- Routing, the ECO stage, the kit ECO's shift pass and sign-off with the new constraints; the functional constraints are unchanged.
- The clock-edge check on a final database (``check-clock-edges-final``, ``check-clock-edges-eco``).
- ``make test`` as a whole: of CI, the placed stages, the placed timing report, ``early``, ``check-clock-edges``, ``check-clock-edges-bad`` and ``shift-timing-case`` were run, and all passed.
