Run kit_eco_2: the ECO level on route_11's final database, up to its GDS
=======================================================================

The ECO level of run ``route_11`` stopped in its functional pass (see ``runs/route_11.rst``).
After the fixes of commits 674098b and 21e83c2 to ``flow/kit_eco.tcl``, ``make kit-eco-repair`` ran in a clone of main with route_11's build folder copied in, so the frozen level was not built again and the ECO started from route_11's ``6_final.odb``.
The first attempt with only the first fix passed ``repair_design`` and then stopped after legalization (``missing value to go with key``), because the new slew variable of the size-up step had overwritten the cell state; the second fix gave it a name of its own.

Both passes then ran through, 763 s for the functional pass and 817 s for the shift pass (4 threads):

::

   kit_func_in setup -36.3 ps hold 2.9 ps, 0 slew, capacitance or fanout misses
   kit func: 3 nets near a limit, 2 drivers sized up
   kit_func_design: 34 cells added, 2 resized (0 in place), 0 removed
   kit_func_setup_size: 0 cells added, 57 resized (35 in place), 0 removed
   kit_func_hold: 10 cells added, 0 resized (0 in place), 0 removed
   kit func: 105 instances changed, 95 nets to route again
   kit_shift_in setup 1018.5 ps hold 4.6 ps, 0 slew, capacitance or fanout misses
   kit shift: 0 instances changed, 0 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure, update's extraction (changed nets estimated)
     - Before the repair
     - After the functional pass
   * - gpu_clk setup SS / TT / FF
     - -36.3 / +98.0 / +147.1 ps
     - +20.3 / +148.4 / +201.7 ps
   * - gpu_clk hold SS / TT / FF
     - +13.1 / +12.3 / +2.9 ps
     - +13.1 / +12.3 / +3.2 ps
   * - fabric_clk setup SS / FF
     - +119.8 / +196.6 ps
     - +119.8 / +196.6 ps
   * - pins over the slew, capacitance or fanout limit
     - 0 before the size-up, 8 after it
     - 0

The two drivers that the size-up step widened left 8 loads at 379 ps at SS, and ``repair_design`` then added 34 buffers, so the size-up step cost cells here instead of saving them; why a wider driver read a higher slew was not found.
The 105 changed instances are 0.12% of the frozen level's 88,879 cells, against a limit of 10%; ``check-eco`` was not run on this database.

Route and routed pass
---------------------

``make kit-eco`` then went on in the same build folder.
The incremental route of the 139 nets without wires finished clean in one attempt (554 s, peak 18.0 GB), so no whole reroute was needed, unlike every earlier ECO on this design:

::

   kit_route_open_nets 139
   kit_route_violations 0
   kit_route_attempts 1
   kit_route_antenna_violations 0

The routed pass extracted the routed layout with the update's rules and repaired setup by threshold-voltage swaps only (433 s):

.. list-table::
   :header-rows: 1

   * - Figure, update's extraction of the routed layout
     - Before the routed pass
     - After it
   * - gpu_clk setup SS / TT / FF
     - -36.0 / +81.2 / +129.2 ps
     - +4.9 / +120.3 / +167.5 ps
   * - gpu_clk hold SS / TT / FF
     - +13.7 / +12.2 / +3.2 ps
     - +13.7 / +12.2 / +3.2 ps
   * - fabric_clk setup SS / FF
     - +119.8 / +196.6 ps
     - +119.8 / +196.6 ps
   * - instances changed
     - n/a
     - 32 swapped in place, 0 nets to route again

Once routed and extracted, setup at SS was back at -36.0 ps: the functional pass's +20.3 ps rested on estimates of the changed nets, and its 57 resized cells did not hold it on the routed wires.
The routed pass's swaps then closed it at +4.9 ps, at a timing in which the swapped cells' nets carried placement estimates.

The final stage's report, with the whole final database extracted again with the update's rules, does not hold that figure:

::

   kit_final_func_gpu_clk_slow_setup_wns_ps -25.1
   kit_final_func_gpu_clk_typical_setup_wns_ps 81.1
   kit_final_func_gpu_clk_fast_setup_wns_ps 129.0
   kit_final_func_gpu_clk_fast_hold_wns_ps 3.2

The likely cause, which was not confirmed by a path comparison: a threshold-voltage swap keeps every wire, so the extracted parasitics of the swapped cells' nets stay valid, but the routed pass times those nets with estimates after each swap, and the estimates were optimistic.
The routed pass should then read the extraction again for those nets instead of estimating them; no change was made.
The ECO level therefore misses gpu_clk setup at SS by 25.1 ps at the flow's final timing.

Not run
-------

The ECO level's own checks (``check-eco`` with the change share, layout, scan, scan shift and the views' acceptance) and its sign-off run did not fit in this session, so the ECO level has no verdict. The timing above is the flow's own.
