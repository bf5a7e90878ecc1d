Run kit_margin_1: what the kit update's wire capacitance costs the route_8 layout
================================================================================

The final database of run ``route_8`` (``6_final.odb``, built from commit 65e5a2b) was timed twice by the flow's own scripts, once with the kit's extraction rules and once with the kit update's, which ``make kit-update`` derives with wire capacitance 12% higher on M1 to M4 and 8% higher on M5 to M7.
The command was ``make kit-margin KIT_MARGIN_ODB=<route_8 build folder>/6_final.odb`` at commit 7ed3c42: for each rule set ``flow/extract.tcl`` (with ``EXTRACT_RULES``) writes the SPEF, and ``flow/kit_margin.tcl`` reads it into the slow and the fast corner, reads ``constraints/func.sdc`` or ``constraints/shift.sdc`` as the final stage does, and reports with ``flow/timing_summary.tcl`` and ``report_check_types -max_slew``.
Six OpenROAD sessions ran one after another, 26 min in all (4 threads).

Extraction
----------

Both extractions saw the same wires. The update's rules add six coupling capacitances:

::

    [INFO RCX-0045] Extract 93086 nets, 970471 rsegs, 970471 caps, 1412228 ccs     (kit)
    [INFO RCX-0045] Extract 93086 nets, 970471 rsegs, 970471 caps, 1412234 ccs     (update)

The sum of every net's total capacitance in the SPEF rose from 133.04 pF to 147.59 pF (+10.9%), and the rise of single nets runs from 8.0% to 15.6% (median 12.0%).
Four nets rose by more than 12%. In the one that was read (``bank_addr[31]``, 3.01 fF to 3.48 fF) every capacitance of the kit's SPEF rose by exactly 12%, and a coupling capacitance of 0.109 fF to a neighbour appears in the update's SPEF only, because the kit's rules had put it just below OpenRCX's 0.1 fF coupling threshold.
The check net of ``make kit-update-check`` (``net4430``, 186.7 um, almost all on M5 and M6) rose by 8.27%, with its resistance unchanged.

Timing
------

With the kit's rules the figures are those of the flow's final timing in run ``route_8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules
     - Update's rules
     - Change
   * - gpu_clk setup, func, SS
     - -29.4 ps (20 endpoints, -217.9 ps in all)
     - -64.7 ps (59 endpoints, -1,416.4 ps in all)
     - -35.3 ps
   * - fabric_clk setup, func, SS
     - +175.2 ps
     - +171.6 ps
     - -3.6 ps
   * - gpu_clk setup, func, FF
     - +175.8 ps
     - +164.5 ps
     - -11.3 ps
   * - gpu_clk hold, func, FF
     - +2.4 ps
     - +3.0 ps
     - +0.6 ps
   * - fabric_clk hold, func, FF
     - +12.6 ps
     - +13.6 ps
     - +1.0 ps
   * - gpu_clk hold, func, SS
     - +10.0 ps
     - +5.7 ps
     - -4.3 ps
   * - gpu_clk / fabric_clk hold, shift, FF
     - +10.1 / +10.4 ps
     - +10.3 / +10.8 ps
     - +0.2 / +0.4 ps
   * - gpu_clk / fabric_clk setup, shift, SS
     - +1,028.8 / +975.4 ps
     - +1,027.3 / +967.0 ps
     - -1.5 / -8.4 ps
   * - pins over the 320 ps slew limit, SS (both modes)
     - 11, worst 322.4 ps
     - 23, worst 326.9 ps
     - +12 pins
   * - pins over the 320 ps slew limit, FF (both modes)
     - 30, worst 339.5 ps
     - 33, worst 344.5 ps
     - +3 pins

The worst setup path is the same in both: from ``u_tile_sequencer.walk[5]`` through the ECO's hold buffer ``eco_hold_4733`` and the fanout buffers ``place4385`` and ``place4384`` to the enable of ``u_tile_sequencer.g_slot[45].u_state_gate``.
Its data path grew by 30.0 ps (960.4 ps to 990.4 ps), the launch clock by 15.4 ps and the capture clock by 10.5 ps:

::

    43   37.8   94.6   60.2 1226.9 ^ place4385/Y (BUFx5_ASAP7_75t_SL)
    61   52.9   88.0   96.5 1323.4 ^ place4384/Y (BUFx8_ASAP7_75t_SL)
     1    8.2   96.6  111.6 1435.0 ^ _126337_/Y (AO221x1_ASAP7_75t_SL)
                97.5    5.4 1440.3 ^ u_tile_sequencer.g_slot[45].u_state_gate.gate/ENA (ICGx1_ASAP7_75t_L)
                            -64.7   slack (VIOLATED)

The slew misses are all on scan-enable loads, as with the kit's rules, and the worst is 6.9 ps over the limit at SS.
Hold moves by less than 5 ps at every corner.
The update therefore costs this layout about 35 ps of gpu_clk setup at SS and about 5 ps of scan-enable slew, and the ECO on the updated kit starts that much further from closure than the frozen design.

Not run
-------

- The flow times no typical corner, so nothing was timed at TT.
- No sign-off run was made with the update's rules (``[[corner]]`` entries with ``rcx`` in an ECO configuration), so the sign-off's own extraction and its port-skew and clock-pin slew checks were not run with them.
- The layer RC of the update (``build/kit_update/setRC.tcl``) was read in the timing sessions but changes nothing there, since every net carries extracted parasitics; its effect on the estimates of the placement and routing stages was not measured.
- The banned cells were not changed on this layout. The project's layout check of run ``route_8`` found none of them, by the same 60 names that ``make kit-update`` finds in the Liberty.
