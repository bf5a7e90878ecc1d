Tile-metadata prefetcher specification
======================================

``tile_prefetch`` works ahead of the tile loader of one GPU core.
It reads the tile order from the command stream, fetches each tile's 256-bit primitive-list header over AXI, and prefetches the compression headers and fast-clear bits of every surface that the tile loads into a 4-way header cache.
The loader then reads each tile-surface from the cache, one per cycle on hits.
The GPU has six cores with one block in each.
The block is built flat on ASAP7 as one level and signed off at the slow corner (SS, 0.63 V, 100 C) at 850 MHz.
What is seen at the ports and registers is specified in the Interface specification; this document covers the design behind it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Clocks
   * - ``gpu_clk``
     - 850 MHz
     - 1.176 ns
     - everything but the AXI master
   * - ``fabric_clk``
     - 600 MHz
     - 1.666 ns
     - AXI master and the fabric halves of the crossings

The clocks are asynchronous in functional mode (``func``, ``scan_en`` at 0).
In scan shift mode (``shift``, ``scan_en`` at 1) both run at 10 ns and are timed together.
The shift constraints hold the scan flip-flops' scan enables at 1 and leave ``scan_en`` itself free, because a clock gate whose test enable is held at 1 passes no rising clock edge in OpenSTA and would leave the registers behind it untimed.
The clock gates' test enables are then timed from the ``scan_en`` port.
Every register and latch must receive its active clock edges in both modes.
Both resets are active low and synchronous to their own clock.

Data layout
-----------

A cache line holds the header bytes of four horizontally adjacent tiles of one surface and their fast-clear bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
   * - header line address
     - ``HDR_BASE[s] + (y * PITCH[s] + (x & ~3)) * 16``
   * - fast-clear word address
     - ``CLR_BASE[s] + (y * PITCH[s] + (x & ~3)) * 2``
   * - primitive-list header address
     - ``PLIST_BASE + (y * PLIST_PITCH + x) * 32``
   * - line number
     - header line address bits 39:6 (34 bits)
   * - set index
     - the 34-bit line number folded by XOR into 6 bits: bits 5:0 ^ 11:6 ^ ... ^ 33:30 (the last group is 4 bits, zero-extended)
   * - tag
     - header line address bits 39:12 (28 bits)
   * - header bank, and tile within the line
     - ``x[1:0]``
   * - line class
     - the lowest surface number whose HDR_BASE and CLR_BASE both equal those of surface s

The tag and the set index together give the header line address, because address bits 11:6 equal the set index XOR the fold of the tag bits.
A line also holds the fast-clear word of the surface that filled it, so a lookup hits only a way of its own line class, and surfaces share lines only when both of their bases are equal.
A CONFIG packet that writes a HDR_BASE or CLR_BASE retires every cached line: the line keeps its data for the tiles that refer to it, and no later tile hits it.
Folding every address bit spreads the five surfaces of one tile over several sets when the surface bases are aligned to large boundaries, which a plain ``line[11:6]`` index would put in one set.
It does not guarantee distinct sets, so forward progress rests on the ordering rule under Allocation order.

Units
-----

Every unit is one module in its own file.
SRAMs, clock gates and synchronizers are reached only through the wrappers ``sram_*``, ``clock_gate`` and ``sync_bit``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``cmd_decode``
     - command input register, packet decode, configuration registers, CONFIG and INVALIDATE hold
     - gpu
   * - ``tile_sequencer``
     - 64-slot lookahead ring, primitive-list header requests, in-order allocation walk, throttle, cancel
     - gpu
   * - ``header_parser``
     - reads headers back in tile order and records the per-surface overwritten flags
     - gpu
   * - ``line_address``
     - header line and fast-clear word addresses, pipelined multiply-add
     - gpu
   * - ``cache_lookup``
     - tag read, compare and way select, victim choice
     - gpu
   * - ``miss_tracker``
     - ``TRACKER_ENTRIES`` entries, single-cycle match of a new line against every entry, read requests
     - gpu
   * - ``line_state``
     - valid, filling and error bits, line classes, pseudo-LRU, 9-bit reference counts in flip-flops, free-line count
     - gpu
   * - ``fill_unit``
     - returned beats into the header banks, fast-clear memory and lookahead memory, entry release, wake-up of waiting loader requests
     - gpu
   * - ``loader_port``
     - request and response registers, hit path, status
     - gpu
   * - ``axi_read_master``
     - AR and R channels, outstanding reads, drain after a gpu reset
     - fabric
   * - ``ar_crossing``
     - 8-entry flip-flop FIFO from gpu to fabric, Gray pointers
     - both
   * - ``return_crossing``
     - R beats through the two 64x64 two-clock memories, ID, last and response in flip-flops
     - both
   * - ``reset_bridge``
     - each domain's reset carried into the other as a held request and acknowledge
     - both

``TRACKER_ENTRIES`` in ``tile_prefetch_pkg`` sets the size of the miss tracker, between 32 and 48.

Tile flow
---------

A tile enters when its TILE packet is accepted and a slot is free.
The sequencer records x, y and the BIND mask in the slot and issues its primitive-list header read at once.
The header returns in ring order, because every header read uses one ID, and the fill unit writes both beats into the slot's word of the lookahead memory in one cycle.
The header parser reads the headers back in ring order and records the slot's five overwritten flags, or its error flag if the read returned an error.

An allocation walk visits the slots in tile order and, within a tile, the bound surfaces in surface order.
For each it sends an allocation through ``line_address`` into the lookup pipeline, unless the slot's header is already parsed and marks the surface overwritten, in which case it skips the surface.
The walk advances only while at least five lines are free, where a free line has a zero reference count and is not filling.
Otherwise it waits only for a free way of the set or a free tracker entry, so with no consume it holds 252 lines.
This is the throttle against free cache lines.
A skip takes no line, so it does not wait for the throttle.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - line address and set index registered at the tag memory pins
   * - A1
     - tag memories read; compare of four ways by tag and line class, valid and way select complete in this cycle and are registered
   * - A2
     - on a miss, the line is matched against every tracker entry; merge, or allocate an entry and a victim way; reference count incremented; the slot records the set and way of the surface
   * - A3
     - tag and line class written for a new line; line marked filling

The tag memories are single-port, so a tag write in A3 takes the port and holds A0 for one cycle.
A lookup in A1 can miss the tag of a line that was allocated one or two cycles earlier and not yet written.
The tracker match in A2, on the line number and line class, covers that window, so back-to-back misses to one line merge.
A lookup can also hit the old tag of a way that the access ahead of it has just chosen as victim, so a hit in A1 whose set and way equal the victim in A2 or the tag write in A3 is taken as a miss.
A line whose fill returned an error is invalidated once its count reaches zero, but never in a cycle in which an access of its set is in A1 or A2, so a hit found in A1 still finds its line in the cache when its reference is counted.

A victim must have a zero reference count and must not be filling; among those, an invalid way goes first, then the pseudo-LRU choice.
Victim choice reads registered state, and an allocation updates that state at the same edge, so the next access sees it.
When no way of the set is free, or no tracker entry is free, A2 holds.
The tracker window above holds only without such a hold: while A2 holds, the line of the access in A1 can finish its fill and release its entry.
So after any hold of A2, the accesses behind it are replayed from A0, which reads the tags again.

A2 also reads the slot's overwritten flag for the surface, including a flag that the parser sets in the same cycle.
If it is set, the allocation takes no reference and the surface is recorded as skipped.
The parser cancels only references that A2 has recorded, so every reference is counted and released exactly once.
A slot stays in the ring until its allocations have left the pipeline.

Reference counts
~~~~~~~~~~~~~~~~

Each line has a 9-bit reference count in flip-flops.
A line can see an allocation (A2), a consume (loader port) and a cancel (parser) in the same cycle.
The update adds the three events, and the new count and the line's free state are registered in that cycle.
This loop, and the fanout of the new line to every tracker comparator, are the two paths that cannot be pipelined; the RTL is shaped for them.
Surfaces on one buffer share its lines, so each of the 64 slots can refer to one line with all five surfaces, and 320 references fit in 9 bits.

A cancelled reference never drops a read.
A fill that was requested completes and leaves the line valid with its count, where a later tile can hit it.
Because the walk lags tile entry by many tiles in sustained traffic, most overwritten surfaces are known before the walk reaches them and are never allocated.

Miss tracker and fill
~~~~~~~~~~~~~~~~~~~~~

A tracker entry holds the line number, the fast-clear word address, the set and way, and the state of its two reads (header line of four beats, fast-clear word of one beat).
It issues the header-line read first and the fast-clear read after it, each with the entry number in ``arid[5:0]``.
A header-line beat k goes to header bank k at address {set, way}; the fast-clear word goes to the fast-clear memory at {set, way}.
An error response on any beat marks the line as errored.
When both reads have completed and every beat is written into its memory, the entry is released, the line's filling bit clears, and waiting loader requests wake.

The header banks and the fast-clear memory are single-port, and loader reads have priority.
Each has a one-beat write holding register, so a fill beat waits only while its own memory is read, and the others drain.
A long burst of hits therefore stops fast-clear writes, fills the return buffer after about 90 cycles and lowers ``axi_rready``.
The lookahead memory is shared in the same way, with the fill unit's header writes ahead of the parser's reads.
The lookahead memory has no write mask, so the fill unit holds the first beat of a header in a register until the second arrives.

Hit path
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - request accepted into the east-strip input register
   * - L1
     - head slot and surface record read (set, way, line state); waits here until the tile's header is parsed and the line is filled
   * - L2
     - bank and fast-clear memory address registered at the memory pins
   * - L3
     - memories read; the sector buses cross the bank field eastward and are registered in the east strip
   * - L4
     - sector and fast-clear bits selected, response registered, ``ld_rsp_valid`` high

A hit answers five cycles after the handshake, against the limit of six.
A request waits in L1 until its tile's header is parsed, so that a cancel can never follow a consume.
Requests are answered in order.

Allocation order
~~~~~~~~~~~~~~~~

Allocation is strictly in tile order and, within a tile, in surface order.
A blocked allocation blocks every younger one.
The loader asks for the surfaces in the same order (a port rule of the Interface specification), so when the five surfaces of one tile need more ways of one set than are free, the loader can still consume the earlier surfaces of that tile and of older tiles, and that frees the ways.

CONFIG and INVALIDATE
~~~~~~~~~~~~~~~~~~~~~

A CONFIG packet waits in ``cmd_decode`` until the walk has finished every tile accepted before it and the address pipeline (``line_address`` and A0 to A3) is empty.
An empty pipeline alone is not enough, since accepted tiles can wait for the throttle outside it.
Each slot keeps its own BIND mask, so the loader port answers older tiles with the mask they were accepted with.
An INVALIDATE packet waits until every slot is consumed and no fill is outstanding, then clears every valid bit in one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Wrapper
     - Use
     - Clock
   * - 1
     - ``fakeram7_64x256``
     - ``sram_64x256``
     - lookahead, one primitive-list header per slot
     - gpu
   * - 4
     - ``fakeram7_64x28``
     - ``sram_64x28``
     - tags, one memory per way, indexed by set
     - gpu
   * - 4
     - ``fakeram_256x128``
     - ``sram_256x128``
     - header banks, bank k holds tile k of every line, addressed by {set, way}
     - gpu
   * - 1
     - ``fakeram_256x64``
     - ``sram_256x64``
     - fast-clear bits of every line, addressed by {set, way}
     - gpu
   * - 2
     - ``fakeregfile_64x64``
     - ``sram_64x64_2clk``
     - return buffer, 64 beats of 128 bits, written on fabric_clk and read on gpu_clk
     - both

The kit ships no usable simulation model for ``fakeram7_64x256``, ``fakeram7_64x28`` and ``fakeregfile_64x64``, and its ``fakeram`` models OR a write into the old word, so the project has its own models of all five.
Every macro has a typical timing view only, so its timing carries a 10% derate, and every figure that depends on it is an estimate.

Crossings and resets
--------------------

Every crossing is a Gray pointer or a single control bit through a two-flop ``sync_bit``, or data qualified by such a pointer.
The AR crossing carries read requests from gpu_clk to fabric_clk in an 8-entry FIFO.
The return crossing carries R beats from fabric_clk to gpu_clk through the return buffer.
Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of 1.176 ns, with its hold check removed.

A reset of one domain never clears a crossing's pointers on its own, because the other side's synchronizer could then settle on a mixed value and pop a stale entry.
``reset_bridge`` carries each reset into the other domain as a four-phase handshake:

#. The domain in reset raises its request flip-flop, which its own reset sets and which stays set until acknowledged, so a reset of one cycle is not lost.
#. The other side sees the request through ``sync_bit``, stops pushing and popping, does its own drain, clears its halves of every crossing, and raises its acknowledge.
#. The requesting side sees the acknowledge, waits until the other side's cleared pointers have passed its synchronizers, clears its own halves, and drops the request.
#. The other side sees the request fall, waits until the cleared pointers have passed its synchronizers, and drops the acknowledge. Each side resumes pushing and popping only at the end of its part of the handshake.

Until the acknowledge returns, the side in reset keeps its crossing halves frozen.
When both domains are reset at once, both handshakes run and complete.

In a gpu_clk reset the fabric side's drain keeps ``axi_rready`` high and discards the beats of every read that was outstanding, counted by bursts, before it acknowledges.
An AR that is on the bus when the reset is seen stays there until accepted, as AXI requires, and its beats are discarded too.

In a fabric_clk reset the gpu side's drain is a single cycle: it drops partly received lines and headers and marks every read that had not completed for reissue.
The reads are issued again once the handshake is over.
Primitive-list headers are issued again in ring order from the oldest tile whose header read had not completed on the R channel, so they still return in ring order.

Internal interfaces
-------------------

The gpu-side units meet the fabric side at the crossings.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``gpu_xing_run``, ``fab_xing_run``
     - the crossing halves of that domain may push and pop
   * - ``gpu_xing_clear``, ``fab_xing_clear``
     - synchronous clear of that domain's halves of every crossing
   * - ``gpu_fabric_flush``
     - one gpu_clk pulse: a fabric reset was seen; the gpu side drops partial fills and marks reads for reissue in that cycle
   * - ``fab_gpu_flush``
     - level in fabric_clk: a gpu reset was seen; the AXI master stops issuing and discards beats
   * - ``fab_drain_done``
     - no read outstanding and no AR on the bus
   * - ``ar_req_t``
     - address (40 bits), ID (8), arlen (8), arsize (3)
   * - ``ret_beat_t``
     - data (128 bits), ID (8), response (2), last (1)

Throughput budget
-----------------

The tracker holds ``TRACKER_ENTRIES`` header lines of 64 bytes for one round trip of at most 300 ns, which is 6.83 GB/s at 32 entries.
The testbench's fabric model returns the first beat of a burst 260 ns after its AR handshake and one beat per fabric_clk cycle, and interleaves IDs.
The last header beat then arrives 265 ns after the AR, which leaves the block about 35 ns for both crossings, the bank writes, the entry's release and R-channel queueing.

The sustained workload gives every tile-surface a new line, so a tile costs 20 header-line beats, 5 fast-clear beats and 2 primitive-list beats.
At 6.83 GB/s that is 574 M beats/s, or 96% of the R channel at 600 MHz.
The R channel, not the tracker, therefore limits fill bandwidth above about 33 entries, at 7.1 GB/s.
Below 32 entries the tracker cannot reach 6.8 GB/s, so ``TRACKER_ENTRIES`` is chosen between 32 and 48.
When tiles share lines in row order a line costs 6.6 beats, and the R channel then caps header fill at about 5.8 GB/s.

Fill bandwidth is counted as header-line bytes written into the cache per second, over the window of the sustained workload.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Unit group
     - Flip-flops
     - Cells
   * - command decode and configuration
     - 600
     - 2,000
   * - sequencer slots and parser
     - 4,900
     - 12,500
   * - address unit and lookup
     - 700
     - 4,500
   * - tracker at 32 entries
     - 2,700
     - 7,000
   * - line state and reference counts
     - 2,800
     - 9,000
   * - fill unit and loader port
     - 1,100
     - 4,500
   * - AXI master and crossings
     - 1,800
     - 5,000
   * - total before tree and repair
     - 14,600
     - 44,500

With scan flip-flops (0.36 um2 each), about 30,000 other cells of 0.09 um2 and 10% for the clock tree and repair, standard cells take about 9,000 um2.
The macros take 8,695 um2.
At 52% utilization (standard cells and taps plus macros, over the core) the core is about 34,000 um2.
It is a portrait 3:2 rectangle, about 151 um wide and 226 um tall.
A landscape core would be only 151 um tall, too short for two 84 um banks stacked, and four bank columns side by side would take half its width.
The outline is fixed at RTL freeze from the first routed database.

Floorplan
---------

The macro field is an L along the south and east edges, so that the four sector buses and the fill path cross it on M5 to M7.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - command decode, configuration, sequencer slots, next to the ``cmd_`` pins
   * - centre
     - parser, address unit, the four tag memories stacked beside the lookup and tracker logic, line state
   * - east field
     - two columns of header banks, two banks stacked in each (168 um), with the fast-clear memory above one column, every macro in R0 with its pins facing west into a pin channel of at least 6 um
   * - east strip
     - loader port registers and the sector select, next to the ``ld_`` pins, about 10 um wide
   * - south row
     - lookahead memory and the two return memories above the south strip, pins facing a channel beside them
   * - south strip
     - fabric_clk logic (AXI master, crossing halves), next to the ``axi_`` pins

The sector buses of the west column run east on M6 over both columns, about 40 um.
Over one 84 um bank row there are about 1,300 M6 tracks, and the two banks of that row, the fast-clear bits and the addresses need about 320 of them.
Macros are placed by script from queries on their masters, in R0 or MY only, on the manufacturing grid, with halos of at least 2 um and soft blockages in narrow channels.

Signals use M1 to M7.
Every third M7 track is reserved for the GPU's cross-core routing, so routing blockages cover those tracks and nothing of the block lies on them.
Power is an M8 and M9 mesh with the block's supply pins on M9, connected down to the M1 and M2 rails and the macro M4 pins through straps and vias that keep off the reserved M7 tracks.
Static drop stays within 3% of 0.63 V at the slow corner with the stated macro power (3.0 mW for each 256x128 and 64x256 memory, 1.5 mW for each 256x64 and 64x64, 0.8 mW for each 64x28).

Test, scan and clock structure
------------------------------

Scan uses 16 chains balanced within one flip-flop, stitched by placement, with a lockup latch where a chain passes from one clock's tree to the other's, and no chain ending on a synchronizer's first stage.
Clock gates carry ``scan_en`` on their test enable.
Flip-flops, latches, clock gates and clock buffers use LVT.
SLVT is kept under 35% of cells.

The SRAM clock pins are taken off the macro tree and hung on the register tree after clock tree synthesis, with an arrival about 50 ps ahead of the flip-flops' mean.
Their inputs need 50 ps of hold, which a flip-flop's clock-to-output at the fast corner does not give, while their read paths have several hundred picoseconds to spare.
Early SRAM clocks save about two hold buffers on each of the 1,190 macro inputs.

Implementation choices
----------------------

These choices were made in the RTL where the plan is silent.

.. list-table::
   :header-rows: 1

   * - Unit
     - Choice
   * - ``cmd_decode``
     - One packet register with a registered ready, so at most one packet is accepted every second cycle. A CONFIG or INVALIDATE packet is taken into the register by the port handshake at once and waits there for its condition, so the conditions under CONFIG and INVALIDATE hold for the effect of the packet and not for the handshake. A CONFIG packet also waits until every primitive-list header has returned, so that headers issued again after a fabric reset keep the old base and pitch. Only the named fields of a packet are registered.
   * - ``tile_sequencer``
     - A slot leaves the ring only when the walk, the parser and the loader port have passed it and every bound surface is resolved, that is skipped by the walk or recorded by A3. The loader port can answer NO_LOAD for a surface whose allocation is still in the address pipeline, so the resolved mask, not the loader, keeps the slot until the allocation has left A3.
   * - ``loader_port``
     - Every answer, REQUEST_ERROR included, waits until the tile is present and its header is parsed; a tile with no bound surface is passed over. The consume is registered, so the count falls one cycle after the answer. The sector is selected ahead of the L3 register, so 192 bits cross rather than all four banks; a hit still answers in cycle n + 5.
   * - ``line_state``
     - A line with a read error stays present and hits; requests get READ_ERROR until its count reaches zero and it is invalidated. The invalidation waits while an access of the line's set is in A1 or A2, because a hit found there is counted only in A3. The line state takes its reset from a register, so it clears one cycle after the rest of the block, before any tile can reach it, and the reset tree of its 3,000 flip-flops does not start from the port's input delay. The free-line count is pipelined and shows an allocation four cycles after its A3 record. The walk subtracts every allocation that it has issued and that the count does not show yet, so it never passes the five-line throttle.
   * - ``cache_lookup``
     - The reference of an A2 decision is counted in A3, one cycle later, and the victim choice in A2 leaves out the ways that the two accesses ahead have just referenced. An allocation found overwritten in A2 takes no victim and no tracker entry. The victim is the lowest invalid free way, else the pseudo-LRU choice among free ways. A four-entry replay queue restarts issue from the oldest uncommitted access after a hold, the held access included.
   * - ``miss_tracker``
     - Reads go out primitive-list headers first, then tracker entries lowest first, the header line of an entry ahead of its fast-clear word. Entries are released one per cycle through a register. A match returns only the way of the entry, since the set is that of the access.
   * - ``fill_unit``
     - A primitive-list header is marked in error if either of its beats returned an error. In the cycle of a fabric reset, a bank holding register that holds a beat of a header-line read which the reset ends is emptied without a write, so that the entry counts its banks again from the beats of the reissued read.
   * - ``reset_bridge``
     - The answering side clears its crossing halves one cycle before it raises the acknowledge, and the requesting side one cycle before it drops the request. Both synchronizer paths have two stages, so the cleared pointers pass the other side's synchronizers with the control bit. A side resumes pushing and popping only after its handshake state has been idle for four cycles, which covers the register behind the return crossing's read-pointer synchronizer. The answering side drops its acknowledge as soon as it sees the request fall and waits out these cycles before it resumes.
   * - flip-flop arrays
     - The slot records, tracker entries, crossing entries, holding registers and configuration registers are loaded through one clock gate per record or field, and read by one-hot AND-OR selects from decoded pointers. This keeps hold and read multiplexers out of the arrays.

The RTL carries concurrent assertions of the invariants that the review cases rest on. Each one stops a simulation that breaks it.
Shift loads every register with scan data, so the invariants hold again only after a reset: each assertion is off while ``scan_en`` is 1 and then until the next reset of its clock.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Invariant
   * - ``record_in_ring``
     - an A3 record lands on a bound, unresolved surface of a slot that the walk has reached
   * - ``one_way_per_line``
     - at most one present way of a set matches the tag and line class in A1
   * - ``single_entry_per_line``
     - at most one tracker entry matches a lookup's line and line class
   * - ``beat_for_outstanding_read``
     - a returned beat belongs to a read that its entry has outstanding
   * - ``beat_last_agrees``
     - the R channel's last flag agrees with the beat count of the read
   * - ``reference_count_in_range``
     - no reference count wraps in either direction
   * - ``hit_on_present_line``
     - a counted hit refers to a line that is valid or filling
   * - ``no_read_while_stopped``
     - no read is taken for the AR channel during a reset handshake or a drain
   * - ``gpu_runs_when_quiet``, ``fabric_runs_when_quiet``
     - a crossing half runs only when its side of the reset handshake is idle and its halves are not being cleared

Verilator (5.046) checks them in every bench run without further options. Each is written as one sampled expression, without implication or ``disable iff``, so that Icarus Verilog can read the RTL with ``-gno-assertions``. Synthesis reads the RTL with ``--ignore-assertions``, because the Yosys front end does not support concurrent assertions.
