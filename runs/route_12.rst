Run route_12: the frozen level of the repaired RTL and shift constraints
=======================================================================

The RTL repairs of commit 0db907a (line class, 9-bit reference counts, assertions at rest from scan shift to the next reset) and the shift constraints of commit 61be240 (the scan flip-flops' SE pins held at 1 instead of the ``scan_en`` port) change the netlist and the shift-mode timing, so the frozen level was laid out again.
``make build/tile_prefetch/6_final.gds`` ran in a new clone with an empty build folder, 4 flow threads and 11 router threads.
It started at commit e9339aa of a work branch (not on main), whose RTL is that of 0db907a, with the constraints of route_11, and was stopped in the tree repair; the clone was then moved to commit 61be240, and make went on from the new chain order, the first stage that reads ``constraints/shift.sdc``.
Every stage before it had inputs equal to those of 61be240, so the database is the one that commit builds, but it is not the output of one ``make signoff`` from a clean checkout.
Commit 94524f3 later changed ``constraints/shift.sdc`` again (the scan ports reuse the mean-arrival search's reference pins, run ``shift_1``) and two comments in stage scripts; route_12 was not built with those.

Synthesis and placement
-----------------------

The line class (3 bits for each of the 256 lines and 36 tracker entries) and the two extra bits of each reference count add 1,407 flip-flops and about 10,200 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_11``
     - ``route_12``
   * - synthesized cells (without buffers and ties)
     - 73,778
     - 83,974 (77,496)
   * - flip-flops
     - 16,272
     - 17,679
   * - synthesized cell area
     - not recorded
     - 12,057.7 um2 (SLVT 17.4%)
   * - placed database, project's layout check
     - not recorded
     - 50.3% (83,563 cells and 7,841 taps), within the 54% bound of a placed database
   * - chain links on one clock net, before and after the new order
     - 3,993 to 7,788 of 16,255
     - 4,745 to 8,886 of 17,662
   * - scan inputs without a timed hold path in shift mode, after the new order
     - not counted by the flow (10,485 in run ``shift_1`` on route_11's RTL)
     - 0 of 17,679
   * - tree repair: hold buffers gpu_clk / fabric_clk
     - 4,721 / 189
     - 5,358 / 146 (5,130 on scan inputs), 101 cells for setup
   * - shift-mode hold repair
     - 106 buffers, +18.9 / +3.9 ps SS / FF
     - 335 buffers, hold FF -0.6 to +3.0 ps, SS +10.9 ps, setup SS +713.0 ps
   * - global route
     - 0 overflow, 928,675 um
     - 0 overflow, 1,050,260 um
   * - gpu_clk setup SS / hold FF after the global route's repair, estimates
     - +10.3 / +5.0 ps
     - +10.2 / +5.0 ps
   * - detailed route
     - 0 violations after 7 passes, 1,268 s
     - 0 violations, 1,808 s
   * - routed, extracted, before the ECO: setup SS, hold FF
     - -14.4 ps, -8.8 ps
     - -19.6 ps, -10.7 ps
   * - ECO: slew, setup, hold repair
     - 28 added for slew; 9 added and 36 resized for setup; 5,018 hold cells
     - 39 added and 3 resized for slew; 59 added and 231 resized for setup (886 s); 5,643 hold cells (762 s)
   * - ECO route
     - DRT-1231, whole reroute 0 violations (1,274 s)
     - DRT-1231 (scan inputs of ``u_line_state.line_class[483]`` and ``u_return_crossing.g_side[25].entry[4]``), whole reroute 0 violations (2,073 s)
   * - after the ECO, flow's extraction: gpu_clk setup SS / FF
     - +0.7 / +160.3 ps
     - -5.3 ps (1 endpoint) / +190.9 ps
   * - after the ECO: hold gpu_clk SS / FF, fabric_clk SS / FF
     - +19.0 / +3.3 ps, +36.0 / +13.6 ps
     - +13.6 / -0.9 ps (1 endpoint), +37.4 / +13.2 ps
   * - fabric_clk setup SS / FF, flow's extraction
     - +122.9 / +198.0 ps
     - +147.0 / +211.9 ps
   * - project's layout check on the final database
     - pass, 50.5% (88,879 cells and 7,841 taps)
     - miss: utilization 54.0% (100,484 cells and 7,841 taps, 15,391 um2 of cells), limit 52% within 2 points; every other item passes (outline, pins, macros, keep-outs, routing and supply layers, 921 of 921 reserved M7 tracks, SLVT 10.9%, 0 banned cells)

The make took 3 h 31 min from the new chain order to GDS (restitch 1,841 s, tree repair 728 s, shift-mode hold 1,375 s, detailed route 1,808 s, ECO whole reroute 2,073 s, final 353 s), after about 35 min for the stages up to the tree in the first make (synthesis 269 s, global placement 934 s, tree 391 s).
Reading ``constraints/shift.sdc`` with every register timed in shift mode took the restitch stage from 584 s (route_11) to 1,841 s; the follow-up of 94524f3 is expected to save about a third of the read (run ``shift_1``), which route_12 did not have.

The one setup miss at SS after the ECO is ``u_fill_unit.g_hold[0].entry[0]`` to ``u_return_crossing.queue[118]`` (19 of the worst 20 paths have this shape):

::

   -5.3  u_fill_unit.g_hold[0].entry[0]$_DFF_P_/CLK  ->  u_return_crossing.queue[118]$_DFFE_PP_/D
    6.8  u_fill_unit.g_hold[0].entry[0]$_DFF_P_/CLK  ->  u_return_crossing.queue[126]$_DFFE_PP_/D
   14.7  u_loader_port.loader_hot[27]$_SDFFE_PN0P_/CLK  ->  u_loader_port.loader_pointer[4]$_SDFFE_PN0P_/D

    19  u_fill_unit.g_hold[*].entry[*]$_DFF_P_ -> u_return_crossing.queue[*]$_DFFE_PP_
     1  u_loader_port.loader_hot[*]$_SDFFE_PN0P_ -> u_loader_port.loader_pointer[*]$_SDFFE_PN0P_

The path runs from a holding register's entry number through the tracker's ``line_read`` select (``bank_reissue``), the holding register's drop and drain, the fill unit's ``pop_ready`` and the return crossing's pop into its output queue.
Read from the RTL and not yet tried: the drop term can change ``pop_ready`` only while ``gpu_fabric_flush`` is high, when ``pop_ready`` is low anyway, so the path is logically false, and ``pop_ready`` can be formed from ``hold_valid`` and ``bank_read`` alone without a change of function.
The one hold miss at FF is a scan link between two slots' ``line_location`` flip-flops in ``u_tile_sequencer`` (-0.9 ps).

Utilization rose with the cells: 11,482 hold cells (tree 5,504, shift mode 335, ECO 5,643, against 10,034 in route_11) and the 10,200 synthesized cells of the repairs take the final database from 88,879 to 100,484 cells.

Not run on route_12
-------------------

The sign-off command ran only part of its groups on route_12, ``signoff run signoff/tile_prefetch.toml -j 8 --only lock,size,structure,crossings,placement,macros,grid,routing,sdc,constrained,exceptions,antenna --out build/signoff/partial`` under a 30-minute time-out, which ended it before macros, routing, sdc, constrained and exceptions had a verdict:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 195 s
   PASS  placement    4 of 4 items passed, 785 s
   PASS  crossings    6 of 6 items passed, 806 s

Every other sign-off group, the scan checks, the scan shift simulation and the views were not run on route_12, and the kit-update ECO was not run on it.
The frozen level already misses setup, hold and utilization in the flow's own reports, and the time left was too short for a sign-off run; route_11's flow and sign-off figures agreed within 0.1 ps of setup at SS, so sign-off's timing is expected to show the same misses, which was not checked.
The route_11 and kit_eco_3 sign-off results stand for the design before the repairs only.
The layout picture is ``runs/route_12_final.png``.
