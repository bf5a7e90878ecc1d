Runs
====

No synthesis, placement or routing run has been made yet, because the RTL does not elaborate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS gpu_clk
     - WNS fabric_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
