First placement: the design at twice its planned size
=====================================================

The first ORFS synthesis of the whole design (slow corner, ``TRACKER_ENTRIES`` 32) was taken through the project's floorplan, grid, scan flop replacement and placement stages.
The RTL was that of the first passing bench, before commit 14342a8, and was not committed on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (flat)
     - 103,054, of which 15,670 flip-flops and 12 macros
   * - synthesized cells at 48 tracker entries (trial)
     - 108,915 with 17,243 flip-flops, about 366 cells and 98 flip-flops an entry
   * - placed standard cells (no taps, fill or decap)
     - 101,044, with 7,854 taps
   * - utilization
     - 50.7% on a 44,995 um2 core
   * - gpu_clk WNS and TNS
     - -3.0 ps and -4.7 ps, two failing endpoints
   * - fabric_clk WNS
     - +107.3 ps
   * - SLVT share
     - 8.8%
   * - global placement time
     - 2,223 s on 8 threads

The worst gpu_clk paths ran from ``gpu_rst_n`` into the line-state flops::

  path gpu_clk slack -3.0 depth 7 from gpu_rst_n to u_line_state.free[124]$_SDFF_PN1_/D
  path gpu_clk slack -1.7 depth 7 from gpu_rst_n to u_line_state.free[114]$_SDFF_PN1_/D
  path gpu_clk slack 1.3 depth 28 from gpu_clk to u_loader_port.loader_pointer[6]$_SDFFE_PN0P_/D

Timing was inside the 5% bar, but the size was not.
A hierarchical synthesis gave the cause: ``tile_sequencer`` had 42,666 cells against 12,500 planned, ``line_state`` 27,026 against 9,000 and ``miss_tracker`` 13,003 against 7,000, while their flip-flop counts were close to plan.
The excess was 64:1 read multiplexers on flop arrays indexed by binary pointers, about 150 cells a bit because the library has no multiplexer cell.
Speed or area scripts for ABC changed the total by under 5%.

The fix was in the RTL: one-hot pointers with AND-OR read trees, and clock gates on groups of fields in place of hold multiplexers, in ``tile_sequencer``, ``line_state``, ``return_crossing``, ``ar_crossing``, ``fill_unit``, ``cmd_decode`` and ``loader_port``.
An ORFS synthesis of the changed RTL at 32 entries gave 71,818 cells with 15,686 flip-flops (10,437 um2).
The floorplan check passed on this placement, and failed as intended on a copy of its DEF with header bank 0 mirrored and ``ld_req_valid`` moved to the west edge.

The first synthesis of this RTL had stopped in ``check -assert`` with eleven unmapped memories::

  Warning: Cell tile_prefetch.u_tile_sequencer.slot_x is an unmapped internal cell of type $mem_v2.
  ERROR: Found 11 problems in 'check -assert'.

slang had inferred a memory for each flip-flop array, and ``memory_map`` leaves a memory whose write ports sit on different gated clocks (one per slot).
``SYNTH_SLANG_ARGS = --no-implicit-memories`` keeps unpacked arrays as registers, since every SRAM of the design is a macro behind a wrapper.
