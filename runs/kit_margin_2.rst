Run kit_margin_2: what the kit update's wire capacitance costs the route_10 layout
=================================================================================

The final database of run ``route_10`` (``6_final.odb``, built stage by stage from commit 062c809) was timed with the kit's extraction rules and with the kit update's, as in run ``kit_margin_1``.
The command was ``make kit-margin`` in route_10's checkout and build folder: ``flow/extract.tcl`` writes one SPEF for each rule set, and ``flow/kit_margin.tcl`` times it at SS and FF in both modes.
Six OpenROAD sessions took 24 min 55 s (4 threads).
Both extractions saw the same 93,095 nets, and the update's rules add 12 coupling capacitances (1,393,042 against 1,393,054).

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules
     - Update's rules
     - Change
   * - gpu_clk setup, func, SS
     - +30.1 ps
     - -6.8 ps (10 endpoints, -27.9 ps in all)
     - -36.9 ps
   * - gpu_clk setup, func, FF
     - +173.6 ps
     - +161.6 ps
     - -12.0 ps
   * - fabric_clk setup, func, SS / FF
     - +123.3 / +198.2 ps
     - +120.3 / +196.8 ps
     - -3.0 / -1.4 ps
   * - gpu_clk hold, func, SS / FF
     - +20.1 / +1.7 ps
     - +19.6 / +0.8 ps
     - -0.5 / -0.9 ps
   * - fabric_clk hold, func, SS / FF
     - +35.1 / +12.3 ps
     - +35.2 / +13.0 ps
     - +0.1 / +0.7 ps
   * - gpu_clk hold, shift, SS / FF
     - +30.8 / +11.4 ps
     - +25.8 / +10.2 ps
     - -5.0 / -1.2 ps
   * - gpu_clk setup, shift, SS
     - +1,019.9 ps
     - +1,017.4 ps
     - -2.5 ps
   * - pins over the 320 ps slew limit, SS and FF, both modes
     - 0
     - 0
     - none

The worst setup path under the update runs from ``u_loader_port.loader_hot[56]`` through the fanout buffers ``place7560``, ``place7559`` and ``place4574`` (39 loads) to ``u_loader_port.clear_read``, the same end as route_10's worst path with the kit's rules:

::

     3    2.7   43.0   74.9  481.6 v u_loader_port.loader_hot[56]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    39   45.1   48.7   37.6  961.2 v place4574/Y (BUFx10_ASAP7_75t_L)
     1    0.6   25.5  170.4 1131.5 v _119592_/Y (OA211x2_ASAP7_75t_R)
     1    0.6    8.9   16.8 1491.5 ^ _125747_/Y (AND2x4_ASAP7_75t_SL)
                              -6.8   slack (VIOLATED)

Route_10 kept 30.1 ps of gpu_clk setup at SS toward the update's cost of 36.9 ps, so the ECO on the updated kit starts 6.8 ps short at SS, against 64.7 ps for route_8 (run ``kit_margin_1``).
The scan-enable tree of stage ``4_3_scan_enable`` leaves no slew miss under the update, where route_8 had 23 at SS and 33 at FF.
Hold moves by at most 5 ps at any corner.

Not run
-------

- The flow times no typical corner, so nothing was timed at TT.
- Sign-off's own extraction with the update's rules was not run on this database.
- Route_10 is not the database of the release run, which also orders the scan chains again after the tree, so its cost was not measured there before the ECO.
