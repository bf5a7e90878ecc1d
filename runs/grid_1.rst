Supply grid: M8 at the M6 pitch
===============================

Run ``route_3`` failed the sign-off drop check at the tag macros, with 3.75% on VDD (23.6 mV at ``u_tag_way1.macro``) and 4.31% on VSS (27.1 mV at ``u_tag_way2.macro``) against the specification's 3%.
This run studied the grid on a placed database (``3_place.odb``) of a rebuild of commit ffb9cc4, whose detailed placement kept one free site beside every cell, a setting that is not in this commit.

Method
------

Sign-off's drop check cannot judge a placed database, because it takes its power from extracted parasitics::

  ERROR ir           0 of 1 items passed, 242 s
          error run: extraction found no routed net; see .../parasitics/SS.log

The drop was therefore computed by hand with OpenROAD's ``analyze_power_grid``, set up as sign-off sets it up.
The sheet and cut resistances are the ones that sign-off uses for ASAP7 (0.401 ohm a square on M7 to M9, 8.2 ohm a cut on V6 and V7).
VDD and VSS are fed over their M9 pins at 0.63 V.
Each instance draws its power at SS from the activity of sign-off's workload run on this netlist, with placement parasitics and ideal clocks, and each macro draws the specification's power on top of that.
On the old grid this gives 3.70% (23.3 mV at ``u_tag_way1.macro``) and 4.26% (26.8 mV at ``u_tag_way2.macro``), within 0.05 points of the sign-off figures of ``route_3``.
The figures below are estimates of that kind.

Cause
-----

In this estimate the block draws 65.6 mW, of which 55.0 mW is in the macros.
Sign-off adds the stated macro power to the power that the macro's Liberty gives at the workload's activity, which is about 2.4 mW for every fakeram of this design, mostly on its clock pin.
Each tag macro therefore counts 3.2 mW on 88 um2, nearly ten times the density of a header bank.
The standard cells add about 0.3 mV of the drop at the tag macros.

The current of the tag stack reaches M8 through the narrow straps below it, on M5 (0.12 um), M6 (0.288 um) and M7 (one track), while M8 had one strap of each net every 21.6 um.
With the resistance of one layer at a time made negligible, the VSS drop at ``u_tag_way2.macro`` reads:

.. list-table::
   :header-rows: 1

   * - Layer made negligible
     - Drop
   * - none
     - 26.8 mV
   * - M5
     - 5.5 mV
   * - M7
     - 10.8 mV
   * - M6
     - 10.9 mV
   * - V4 and V5
     - 21.2 mV
   * - M4 (macro pins)
     - 21.8 mV
   * - M8
     - 24.8 mV
   * - V6 and V7
     - 25.8 mV
   * - V8 and M9
     - 26.6 mV

Fix
---

M8 now repeats at 5.4 um, the pitch of M5 and M6, with 1.1 um between the VDD and VSS straps (M8 needs 1.0 um beside a wide wire).
Every tag macro then has a strap of each net directly above it.
M8 carries no signals, so no routing track is given up on M1 to M7.
The M5, M6 and M7 straps, the reserved M7 tracks and the cut pitches are unchanged.
The M7 to M8 via arrays grow from 900 to 3,525 a net and the M8 to M9 arrays from 96 to 376.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - old grid, ``route_3`` sign-off (routed)
     - 3.75%, 23.6 mV at ``u_tag_way1``
     - 4.31%, 27.1 mV at ``u_tag_way2``
   * - old grid, placed
     - 3.70%, 23.3 mV at ``u_tag_way1``
     - 4.26%, 26.8 mV at ``u_tag_way2``
   * - M8 at 10.8 um, placed
     - 2.66%, 16.7 mV at ``u_tag_way2``
     - 2.69%, 17.0 mV at ``u_tag_way1``
   * - M8 at 5.4 um, placed
     - 2.38%, 15.0 mV at ``u_tag_way2``
     - 1.97%, 12.4 mV at ``u_tag_way2``

With M8 at 5.4 um the worst drop is still on the tag macros, now mostly in M5 and M6 over them (VDD at ``u_tag_way2.macro`` falls to 4.5 mV with M5 negligible and to 8.4 mV with M6 negligible).
More margin would need local M5 or M6 straps over the tag stack, which take signal tracks.
The return buffer macros come next, at 13.7 mV on VDD.

The grid stage (``flow/pdn.tcl`` on ``2_1_floorplan.odb``, 4 threads) took 95.7 s, against 99.6 s for the old grid on the same machine.
Its grid equals, shape for shape, the grid that was rebuilt on a copy of the placed database for the figures above (supply wires, supply pins and reserved-track blockages removed, then the grid commands run again).

Checks
------

On the placed copy with the new grid, the grid's own connectivity check passed on both nets, and ``scripts/check_layout.tcl`` passed as for a placed database::

  pass: supply-layers: straps VDD M8 47, VDD M9 8, VSS M8 47, VSS M9 8, supply pins on M9, planned a mesh on M8 and M9
  pass: reserved-tracks: 921 of 921 reserved M7 tracks blocked, 0 of 14400 M7 shapes on a reserved track, limit 0

``signoff run --only grid,macros,placement`` passed on it (grid 7 of 7, macros 23 of 23).

Not checked: the sign-off drop check itself, which needs a routed and extracted layout, and routing, DRC and LVS with the new grid.
The grid adds no wire or via of a new kind.
