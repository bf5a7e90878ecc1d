Run route_11: make signoff with record from a clean checkout of f680553
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` in a new clone of commit f680553, with an empty build folder, 4 flow threads and 11 router threads.
It builds the frozen level and signs it off, then builds the kit-update ECO level on the frozen level's final database and signs that off (section ECO level below).
This is the first whole run with the chains ordered again after the tree (928a6b0), the registered walk position (5935f88), the designed scan-enable tree (da134af) and the ECO stage in three sessions.
The make started at 08:19 and the frozen level's verdict came at 11:46 (3 h 27 min).

Frozen level
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_10`` (stage by stage)
     - ``route_11``
   * - tree repair: hold buffers gpu_clk / fabric_clk
     - 6,893 / 289
     - 4,721 / 189 (of them 4,543 on scan inputs)
   * - chain links on one clock net, before and after the new order
     - not ordered again
     - 3,993 to 7,788 of 16,255 (link length 26,268 to 28,333 um)
   * - shift-mode hold repair
     - not recorded
     - 106 buffers, +18.9 / +3.9 ps SS / FF
   * - gpu_clk setup SS / hold FF after the global route's repair, estimates
     - +8.6 ps / not recorded
     - +10.3 ps / +5.0 ps
   * - detailed route
     - 0 violations after 7 passes
     - 0 violations after 7 passes (26,450 to 0), 1,268 s
   * - routed, extracted, before the ECO: setup SS, hold FF
     - -9.6 ps, -10.1 ps
     - -14.4 ps, -8.8 ps
   * - ECO: slew, setup, hold repair
     - 7 added and 52 resized for setup; 6,688 hold cells
     - 28 added for slew; 9 added and 36 resized for setup; 5,018 hold cells
   * - ECO route
     - DRT-1231, whole reroute 0 violations
     - DRT-1231 (scan pins of two ``u_miss_tracker`` flops), whole reroute 0 violations (1,274 s), 763,774 um
   * - after the ECO, flow's extraction: gpu_clk setup SS / FF
     - +30.1 / +173.6 ps
     - +0.7 / +160.3 ps
   * - after the ECO: hold gpu_clk SS / FF, fabric_clk SS / FF
     - +20.1 / +1.7 ps, +35.1 / +12.3 ps
     - +19.0 / +3.3 ps, +36.0 / +13.6 ps
   * - scan-enable tree worst slew SS / FF after the ECO
     - 107.7 / 93.9 ps
     - 113.9 / 101.1 ps

The new chain order took 2,360 hold buffers out of the tree repair and 1,670 cells out of the ECO's hold repair.
Setup at SS came out 29 ps below route_10 after the whole reroute, although the ECO's repair ended at its 35 ps margin at estimates in both runs, as between route_9 and route_10.
The worst 20 gpu_clk paths at SS after the ECO (``reports/eco_gpu_clk_slow_worst20.txt``) start at ``u_loader_port.loader_hot[39]`` (17) and at ``gpu_rst_n`` (3):

::

    0.7  u_loader_port.loader_hot[39]$_SDFFE_PN0P_/CLK  ->  u_loader_port.answered[1]$_SDFFE_PP0P_/D
    6.5  u_loader_port.loader_hot[39]$_SDFFE_PN0P_/CLK  ->  u_loader_port.loader_pointer[3]$_SDFFE_PN0P_/D
   11.2  gpu_rst_n  ->  u_cmd_decode.g_surface[1].u_pitch_gate.gate/ENA
   12.0  u_loader_port.loader_hot[39]$_SDFFE_PN0P_/CLK  ->  u_loader_port.clear_read$_SDFF_PN0_/D

    3  u_loader_port.loader_hot[*]$_SDFFE_PN0P_ -> u_loader_port.answered[*]$_SDFFE_PP0P_
    3  u_loader_port.loader_hot[*]$_SDFFE_PN0P_ -> u_loader_port.loader_pointer[*]$_SDFFE_PN0P_
    3  gpu_rst_n -> u_cmd_decode.g_surface[*].u_pitch_gate.gate
    1  u_loader_port.loader_hot[*]$_SDFFE_PN0P_ -> u_loader_port.clear_read$_SDFF_PN0_
   10  u_loader_port.loader_hot[*]$_SDFFE_PN0P_ -> u_loader_port.loader_hot[*]$_SDFFE_PN0P_

Stages: synthesis 174 s, global placement 705 s, tree 264 s, new chain order 584 s, tree repair 309 s, shift-mode hold 425 s, scan-enable tree 156 s, global route 710 s, its repair 256 s, detailed route 1,268 s, ECO repair session 1,604 s, ECO reroute 1,274 s, final 271 s.

Sign-off of the frozen level
----------------------------

The project's checks passed on the final database and netlist: layout (utilization 50.5% with 88,879 cells and 7,841 taps, SLVT 11.8%, 0 banned cells, 921 of 921 reserved M7 tracks blocked and empty, 466 of 466 pin shapes on their edges), scan (16 chains of 1,017 flops, 580 clock gates with their test enable on ``scan_en``) and scan shift (every chain, 0 mismatches and 0 unknowns).
``signoff run signoff/tile_prefetch.toml -j 8 --record --out build/signoff/full`` then took 61 min:

::

   PASS  slack        36 of 36 items passed, 3184 s
   PASS  clocks       16 of 16 items passed, 3667 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=13604 wire_length_um=7.6377e+05 power_mw=73.198 period_ns=1.176 setup_slack_ns=0.000683 hold_slack_ns=0.003319 ...
   SIGNOFF PASS tile_prefetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +0.7 ps (``loader_hot[39]`` to ``answered[1]``)
     - +114.9 ps
     - +160.2 ps
   * - hold, functional and shift mode
     - +19.0 ps
     - +12.8 ps
     - +3.3 ps
   * - setup, shift mode
     - +769.1 ps
     - +904.6 ps
     - +976.2 ps
   * - output setup / hold, functional mode
     - +122.9 / +59.0 ps
     - +171.1 / +37.3 ps
     - +198.0 / +24.0 ps
   * - worst signal slew, both modes (limit 320 ps)
     - 277.8 ps
     - 256.5 ps
     - 265.7 ps
   * - gpu_clk / fabric_clk port-register skew (limits 58.8 / 83.3 ps)
     - 44.9 / 33.5 ps
     - 34.8 / 25.7 ps
     - 29.2 / 21.3 ps

Clock-pin slew at TT 32.7 ps (limit 60 ps); gpu_clk mean insertion 374.4 ps at SS and its arrival spread 197.9 ps.
Static IR drop 2.37% on VDD and 1.96% on VSS, power 73.2 mW (workload activity, SS), wire 763,774 um, DRC deck clean (258 rules), LVS clean, routing 6 of 6.
Bench, coverage (100% of lines and branches) and mutants (28 of 30, 19 of 20 in control logic) passed in the same run.

The setup slack at SS is 0.7 ps, so the frozen level has no margin at that corner.

.. image:: route_11_final.png
   :width: 600

ECO level
---------

The ECO level started at 11:48 on the frozen level's final database and stopped at 11:55 in its functional pass, so ``make signoff`` ended with exit status 2 and the ECO level has no verdict from this run:

::

   kit_swap: 0 cells added, 0 resized (0 in place), 0 removed
   kit_func_in setup -36.3 ps hold 2.9 ps, 0 slew, capacitance or fanout misses
   kit func: 3 nets near a limit, 2 drivers sized up
   kit func: split round 1, 0 nets
   [ERROR EST-0104] inconsistent parasitics state
   Error: kit_eco.tcl, 345 EST-0104

The pass sized up the drivers of the nets whose loads were near the slew limit with ``swapMaster``, which takes the extracted parasitics of their nets away without estimating them again.
The timer then read 8 loads of one of them (the OR3x1 ``_089582_``, sized to OR3x4) at 379.2 ps at SS, over the limit, so ``repair_design`` was called, and it stops on nets whose parasitics are invalid (EST-0104).
Run ``kit_eco_1`` sized no driver, so it never reached this state.
The fix estimates the nets of each sized cell at once and keeps the wider cell only where the worst slew of the net's loads falls (``flow/kit_eco.tcl``).

The pass's first timing is the kit update's cost on this layout, at the flow's timing with the update's extraction rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen level, flow's extraction
     - Update's extraction rules
   * - gpu_clk setup SS / TT / FF
     - +0.7 ps / not timed / +160.3 ps
     - -36.3 ps / +98.0 ps / +147.1 ps
   * - gpu_clk hold SS / TT / FF
     - +19.0 ps / not timed / +3.3 ps
     - +13.1 ps / +12.3 ps / +2.9 ps
   * - fabric_clk setup SS / FF
     - +122.9 ps / +198.0 ps
     - +119.8 ps / +196.6 ps
   * - pins over the slew, capacitance or fanout limit
     - 0
     - 0

The update costs gpu_clk 37.0 ps of setup at SS on this layout, where route_10 lost 36.9 ps (run ``kit_margin_2``), and the frozen level keeps none of it.
