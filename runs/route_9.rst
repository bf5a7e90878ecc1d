Run route_9: registered walk position, ECO stage in three sessions
=================================================================

The flow stage by stage with make (``FLOW_THREADS=4``, router 11 threads) in a clone of commit 5935f88 through placement and of 228fdee from the tree on, in one build folder, from synthesis to GDS.
The sign-off command was not run on it, and neither were the project's scan checks; the layout check was.
Every figure below is the flow's own, with extracted parasitics where it says so.

Changes against route_8
-----------------------

- RTL (5935f88): ``tile_sequencer`` keeps the walk position also as a one-hot register (``walk_hot``), and each slot's state gate takes ``walk_hot[slot]`` as the walk's term of its enable instead of the skip decision. Reason: route_8's 20 failing endpoints at SS were all ``walk`` to ``g_slot[*].u_state_gate`` enables through the 6-to-64 decode and the slot select.
- ECO stage (4ea5995): the repair session writes its database and ends before the whole reroute, which make runs in a session of its own, and the extracted timing runs in a third. The hold repair keeps the setup repair's 35 ps margin (``-setup_margin``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_8``
     - ``route_9``
   * - synthesized cells
     - 73,490
     - 73,778
   * - gpu_clk setup SS after the global route's repair, estimates
     - +10.3 ps
     - +13.2 ps (worst ``loader_hot`` to ``loader_pointer``)
   * - routed, extracted, before the ECO: setup SS, hold SS / FF
     - -31.0 ps (30), -16.4 / -13.8 ps (176 at FF)
     - +2.9 ps, -1.0 ps (1) / -7.9 ps (62)
   * - scan-enable pins over the limit before the ECO, SS / FF
     - 19 / 40
     - 0 / 0
   * - ECO hold repair at 15 ps
     - 6,735 endpoints, 7,075 cells
     - 6,865 endpoints, 6,840 cells
   * - ECO route
     - whole reroute, 0 violations
     - incremental route left violations; whole reroute in its own session, 0 violations after 1,400 s
   * - after the ECO, extracted: gpu_clk setup SS
     - -29.4 ps (20), ``walk`` to slot gates
     - -7.2 ps (4, -19.8 ps in all), ``loader_hot`` to ``loader_pointer`` and ``loader_hot``
   * - after the ECO: hold SS / FF
     - +10.0 / +2.4 ps
     - +20.2 / +1.2 ps
   * - after the ECO: scan-enable pins over the limit SS / FF
     - 11 / 30 (sign-off), 339.5 ps
     - 0 / 17 (flow), 331.2 ps
   * - gpu_clk arrival spread SS / FF
     - 211.8 / 146.6 ps
     - 202.7 / 125.3 ps
   * - cells, utilization, SLVT share (layout check)
     - 92,888, 51.2%, 10.5%
     - 92,145, 51.2%, 11.4%

No ``walk`` path is among the worst 20 any more.
The worst path after the ECO runs from a ``loader_hot`` register through the loader's slot view to the pointer's enable, and its capture clock arrives 75 ps before its launch clock:

::

                      397.7  397.7   clock network delay (propagated)
     2    2.2   40.4   71.8  469.5 ^ u_loader_port.loader_hot[51]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                16.9    0.0 1481.1 v u_loader_port.loader_pointer[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                      322.3 1498.3   clock network delay (propagated)
                             -7.2   slack (VIOLATED)

Diagnosis
---------

Before the ECO the routed layout was within 8 ps of hold at 63 endpoints, met setup and had no slew miss.
The ECO's 15 ps hold margin then added 6,840 cells, nearly all on scan-input links, and so many changes made the incremental route fail and the whole layout was routed again, which cost 10 ps of setup and put 17 scan-enable pins over the limit at FF.
The margin was chosen for a whole reroute, and the whole reroute was needed because of the margin.
The next step is a hold repair sized to what the routed layout misses, routed incrementally, with the scan-enable tree built before routing (stage ``4_3_scan_enable``, run ``enable_1``).

Stages
------

Synthesis 244 s, floorplan 18 s and grid 90 s, global placement 680 s, stitching 49 s, detailed placement 88 s, tree 354 s, tree repair 389 s, shift-mode hold 457 s, global route 935 s, its repair 275 s, detailed route 1,651 s, ECO repair session 1,756 s, ECO reroute 1,400 s, final 298 s.
The machine was shared with other runs, so these times are longer than route_8's.

.. image:: route_9_final.png
   :width: 600
