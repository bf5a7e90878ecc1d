Integration notes
=================

``tile_prefetch`` is delivered as a flat hard block, one per GPU core.
The top level receives, for the frozen design and again after the kit-update ECO, the GDS, the LEF abstract, a Liberty timing view for each corner, the final netlist, the SPEF and the constraints of both modes.
``make views`` writes the LEF, the Liberty views, the netlist, the SPEF and the constraints under ``build/tile_prefetch/views/``, and ``make gds`` writes ``build/tile_prefetch/6_final.gds``.
The Liberty views are written in functional mode, one corner per session, without the input driving cell of the constraints, so that the top level adds its own drivers once.
The abstract leaves every reserved M7 track open.
The constraints set their port budgets from the mean register arrival with the ``at_mean_arrival`` procedure of the sign-off tool's ``sdc.tcl``, and read ``common.sdc`` beside them, so they are read in OpenSTA with that file installed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Requirement at the top
   * - ``gpu_clk``
     - north
     - 850 MHz; the block's port budgets count from the mean arrival at its registers
   * - ``fabric_clk``
     - south
     - 600 MHz, asynchronous to ``gpu_clk``
   * - ``gpu_rst_n``
     - north
     - active low, synchronous to ``gpu_clk``; may be one cycle long
   * - ``fabric_rst_n``
     - south
     - active low, synchronous to ``fabric_clk``; may be one cycle long

Each reset may be asserted alone; the block carries it into the other domain.
Both clocks must run while either reset is asserted.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
     - Driver and load
   * - command stream (``cmd_``)
     - north
     - 590 ps
     - 590 ps
     - BUFx4, 6 fF
   * - loader port (``ld_``)
     - east
     - 410 ps
     - 410 ps
     - BUFx4, 3 fF
   * - AXI read master (``axi_``)
     - south
     - 750 ps
     - 750 ps
     - BUFx4, 4 fF
   * - scan (``scan_``)
     - west
     - 4.0 ns at 10 ns in shift
     - 4.0 ns at 10 ns in shift
     - BUFx4, 4 fF

Every output is driven from a register, so the top can count the block's output delay from the clock arrival alone.
``axi_arvalid`` and ``axi_rready`` are the exception: each passes an AND gate with ``fabric_rst_n`` after its register, so they fall in the first cycle of a fabric reset.

Routing and power
-----------------

The block uses M1 to M7 for signals and keeps off every third M7 track, which the top level uses for the cross-core routes, and the LEF abstract leaves those tracks free.
M8 and M9 carry power, with the block's VDD and VSS pins on M9.
The static drop budget of the block is 3% of 0.63 V; the top's own drop adds to it.

Scan
----

Sixteen chains of 1,013 flip-flops run from ``scan_in[i]`` to ``scan_out[i]`` (run ``route_1``).
Each pair of scan pins lies in its own slot of the west edge, and chain ``i`` takes the band of flip-flops at the height of its slot.
The fabric_clk flip-flops come first in the chain order, and the one chain that passes to gpu_clk flip-flops does so through a lockup latch (``scan_lockup_*``).
Within its band a chain is first ordered by placement, and after the clock tree it is ordered again, with the same flip-flops, ends and lockup latch, so that more neighbours in the chain share a clock net and its hold slack.
The final chain order and the inversion of each element are written to ``build/tile_prefetch/scan_chains.txt``, since the kit's scan flip-flop has only an inverting output.
In shift mode both clocks run at 100 MHz and are timed together, ``scan_en`` is held at 1, and ``scan_out`` carries each chain's last flip-flop in every mode.
