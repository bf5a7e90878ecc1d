tile_prefetch reference manual
==============================

``tile_prefetch`` is the tile-metadata prefetcher of a mobile GPU's resolve and load unit, one per GPU core.
It is a flat hard block on ASAP7, clocked at 850 MHz by ``gpu_clk`` and at 600 MHz by ``fabric_clk``.
The chapters below describe the block from its function to its hand-off.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration

The specification gives the units, memories, clocking, floorplan and the derivation of the main sizes and margins.
The interface specification gives every port with its protocol and timing budget.
The protocol models chapter gives the Murphi models of the header cache protocol and what they prove.
The design review lists the faults found in the plan and how each was fixed.
The integration notes give the hand-off views of each level and the rules by which the top level accepts them.
