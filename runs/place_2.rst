Second placement: clean flow through placement at 36 tracker entries
=====================================================================

``make flow-ci`` was run from an empty ``build/tile_prefetch`` at commit f0821ab with the cell-count fix of commit 50e6266, with the RTL of that commit (one-hot read trees, ``TRACKER_ENTRIES`` 36). CI's ``.ci/run`` on a clean checkout of 50e6266 repeated it with the same figures in 37 min 20 s, bench included.
It ran ORFS synthesis at the slow corner on 8 threads, the project's floorplan, grid, scan flop replacement, timing-driven global placement with repair, detailed placement, the placed timing report, the layout picture, the floorplan check with its bad-input case, and ``signoff run --early`` on ``build/tile_prefetch/3_place.odb``.
Every step passed.
The layout picture (``make picture``, scaled down) is ``runs/place_2.png``.

.. image:: place_2.png
   :width: 300

Results
-------

Timing is at the slow corner with estimated placement parasitics, ideal clocks, the 5% derate and the specification's uncertainty (``build/tile_prefetch/reports/place_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_1``
     - ``place_2``
   * - synthesized cells, flip-flops
     - 103,054, 15,670
     - 73,488, 16,143
   * - placed standard cells, taps
     - 101,044, 7,854
     - 73,539, 7,445
   * - core
     - 173.23 x 259.74 um
     - 165.02 x 247.59 um
   * - utilization (cells, taps and macros over the core)
     - 50.7%
     - 51.0%
   * - standard-cell area
     - 14,117 um2
     - 12,157 um2
   * - gpu_clk WNS, TNS
     - -3.0 ps, -4.7 ps
     - +8.9 ps, 0
   * - fabric_clk WNS, TNS
     - +107.3 ps, 0
     - +73.0 ps, 0
   * - hold WNS (slow corner, ideal clocks)
     - not reported
     - +20.1 ps
   * - SLVT share of placed cells
     - 8.8%
     - 11.8%
   * - overflow
     - n/a before routing
     - n/a before routing

The worst paths of each clock start at a reset port::

  path gpu_clk slack 8.9 depth 6 from gpu_rst_n to u_line_state.count[1181]$_SDFF_PN0_/D
  path gpu_clk slack 12.4 depth 6 from gpu_rst_n to u_line_state.count[976]$_SDFF_PN0_/D
  path fabric_clk slack 73.0 depth 3 from fabric_rst_n to axi_arvalid

The worst register-to-register path of gpu_clk has 20.9 ps of slack at a logic depth of 21 (``u_loader_port.loader_pointer[4]`` to ``loader_pointer[5]``).
Every fabric_clk path between registers has more than 650 ps.
``signoff run --early`` ended ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained and sdc passed, 166 endpoints under the four crossing exceptions and 36,234 timed endpoints.

Stage times on 8 threads, with other jobs sharing the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 496 s
   * - floorplan and grid
     - 37 s and 18 s
   * - global placement and repair
     - 1,309 s (1,229 s of it in ``global_placement``)
   * - detailed placement
     - 20 s
   * - ``make flow-ci`` in total
     - 37 min 26 s

Reserved M7 tracks
------------------

A run between ``place_1`` and this one, on an intermediate netlist, failed the floorplan check::

  miss: VDD has a M7 shape at x 165.888 to 165.92 um on a reserved track

pdngen lays the M7 strap pair out from the core's edge, and the offset then in use put VSS on track 34 and VDD on track 36, which is reserved.
The offset is now 0.096 um with ``-snap_to_grid``, which puts the pair on tracks 35 and 37 either side of reserved track 36, and the check found none of the 8,424 M7 shapes of this run on a reserved track.
pdngen also stops with PDN-0179 (an M6 channel it cannot repair) when the M7 strap pair stands next to a routing blockage, so the reserved-track blockages are now created after the grid.

Not checked
-----------

- The 16 scan chains are not stitched, so 16,143 scan inputs are open and are counted apart in the timing report. Chain count, balance, lockup latches and chain ends are not checked.
- There is no clock tree, so clock latency, skew, port skew and hold at the fast corner are not measured. Timing rests on estimated parasitics and on typical-only SRAM views, so every figure here is an estimate.
- No region holds the loader-port registers in the east strip. The placer put 2,241 cells east of the bank field, among them 267 of the 389 loader-port instances that keep their names (an ad-hoc count on the placed database), so the sector-bus length over the bank field is not bounded by the flow.
- The flow took 37 minutes, against the 20 minutes that CI aims at for everything. Global placement is two thirds of it.
