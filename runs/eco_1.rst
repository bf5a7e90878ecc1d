Run eco_1: the ECO stage's repairs on route_4's layout, without the incremental route
======================================================================================

The timing ECO stage (``flow/eco.tcl``, commit a1ba762) now repairs, on the extracted parasitics of the routed database, the scan-enable slew, the clock skew of port registers, and then setup and hold.
Its repair path was run on a copy of run ``route_4``'s routed database (the router's first pass) and that layout's SPEF, in a test copy of the stage that stops after the global route of the changed nets: the incremental detailed route, its extraction and the stage's final timing were not run, because the machine's memory was held by another router.
Figures after the repairs are therefore extracted for untouched nets and placement estimates for the 1,935 nets whose wires came off.

Repairs
-------

The scan-enable tree gets ``repair_design -slew_margin 20`` with the case analysis on ``scan_en`` lifted.
On its own that did not move the misses, which sit on three nets of 70 to 79 test-enable loads, each driven by a BUFx24.
The stage therefore moves every load of the tree above 85% of the 320 ps limit at either corner onto a BUFx12f of its own for each net, placed at the centre of those loads.

Port registers of each clock (1,395 on gpu_clk, 264 on fabric_clk, counted as sign-off counts them) further than 4.25% of the period from the mean register arrival get a clock buffer of their own (50.0 ps on gpu_clk, 70.8 ps on fabric_clk, against sign-off's 5%).
Then ``repair_timing`` repairs setup and hold with 5 ps margins, as before.

The global router is kept out of the repairs: on this database ``repair_design`` stopped on a five-pin net (RSZ-0074), ``insert_buffer`` crashed in the legalizer (SIGFPE) and ``repair_timing`` stopped in the incremental route (GRT-0703).
The nets that a repair changes get placement estimates, and ``design_is_routed`` answers no around the two ``repair_timing`` calls, since that command otherwise takes the routed source by itself.
After legalization of the new and resized cells, the wires come off the nets of changed cells and of reconnected pins, and ``global_route`` routes those nets only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted, before
     - After the repairs
   * - gpu_clk setup SS / FF
     - -30.3 ps (17 endpoints) / +197.9 ps
     - +11.9 / +206.7 ps
   * - gpu_clk hold SS / FF
     - +5.4 / -10.2 ps (60 endpoints)
     - +17.2 / +5.0 ps
   * - fabric_clk setup SS / FF, hold SS / FF
     - +175.6 / +224.9, +18.3 / +3.0 ps
     - +175.6 / +224.9, +20.1 / +5.0 ps
   * - slew over 320 ps on the scan-enable tree, SS / FF
     - 25 (349.8 ps) / 40 (368.1 ps)
     - 0 / 0 (worst 256.4 / 265.9 ps)
   * - gpu_clk port registers from the mean, SS / FF
     - 65.2 ps (155 over 58.8 ps) / 40.3 ps
     - 50.0 / 32.4 ps, none over
   * - fabric_clk port registers from the mean, SS / FF
     - 18.8 / 13.6 ps
     - unchanged

The "before" column equals route_4's sign-off figures.
Cells by step: slew 50 buffers (48 from ``repair_design``, 2 split buffers), port balancing 697 clock buffers in three rounds, setup 1 added and 11 resized, hold 514 added; 1,274 cells changed in all.
The test took 6 min 37 s at 5.7 GB.

Open
----

- The incremental detailed route has not run. An ECO route on a routed database can stop with DRT-1231 (a pin without an access point); a second ``detailed_route`` on route_4's own first-pass layout stopped so after 13 minutes, on four scan and data pins of untouched nets. The stage does not yet handle that.
- The 50 ps guard buffers 649 registers in the first round where 155 miss the limit; a guard near 56 ps would take about 234. Only 50 ps was tried.
- FF hold ends exactly at the 5 ps margin, and the router may take some of it back.
- The TT corner and sign-off itself were not run on the result.
