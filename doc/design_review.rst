Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
A second set of cases was worked later against the plan and the requirements.
Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument; the Murphi models are described in the chapter on protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Access Y hits the old tag of way w in A1 while access X, one ahead, has chosen w as victim in A2 and will write tag L. Y counts a reference to L and is answered with L's data.
     - serious
     - A hit in A1 whose set and way equal the A2 victim or the A3 tag write is a miss.
     - lookup-pipeline model; ``set_conflict``
   * - R2
     - A tag read in A0/A1 and the A3 tag write meet on the single-port tag memory: a stale tag gives a duplicate line, or the write is lost.
     - serious
     - The A3 tag write takes the port and holds A0 for one cycle.
     - lookup-pipeline model; ``set_conflict`` (five misses to one set)
   * - R3
     - Hits at one per cycle read the fast-clear memory and one bank every cycle while fills write them; about a quarter of cycles collide.
     - serious
     - Loader reads have priority; each memory has a one-beat write holding register; a long hit burst may fill the return buffer and lower ``axi_rready``.
     - ``hit_burst`` (rate 100%, all data checked)
   * - R4
     - The walk lags tile entry by up to about 57 tiles, so a header is parsed before its tile is allocated; the parser cancels a reference that does not exist and the walk then allocates it for good.
     - serious
     - The parser records overwritten flags per slot, the walk skips surfaces already known overwritten, and the parser cancels only references that A2 recorded.
     - line-protocol model; ``overwrite``
   * - R5
     - Surface bases aligned to 256 KB with equal pitch put all five surfaces of a tile in one set under a ``line[11:6] ^ line[17:12]`` index; fill falls to about 1 GB/s.
     - serious
     - The set index folds all of ``line[39:6]`` into 6 bits; forward progress rests on the ordering rule.
     - ``set_conflict`` (aligned bases)
   * - R6
     - A reset of one domain clears its Gray pointers at once; the other side can settle on a mixed value and pop a stale beat, and a one-cycle gpu reset can be missed by the fabric side.
     - serious
     - Crossing resets use a held request and acknowledge, and both halves clear together.
     - ``gpu_reset``, ``fabric_reset``; crossing unit tests (``make units``)
   * - R7
     - A hit is consumed about 8 cycles after its tile enters; later the header marks the surface overwritten and the cancel wraps the count to 127, pinning the line.
     - serious
     - A loader request waits in L1 until its tile's header is parsed, so a cancel never follows a consume.
     - line-protocol model; ``overwrite``
   * - R8
     - The lookahead memory has no write mask; with one ID per slot the fabric may interleave header beats and a single holding register deadlocks the return path.
     - serious
     - Every primitive-list read uses one ID, returned in issue order and never interleaved.
     - fabric model of every run (interleaves IDs, keeps per-ID order)
   * - R9
     - All five surfaces of a tile fall in one set; colors 0 to 3 take the ways, and the loader asks for depth first, so no way is freed.
     - serious
     - Surface order is a port rule; any other request is answered REQUEST_ERROR and consumes nothing.
     - ``port_rule``; ``set_conflict``
   * - R10
     - A primitive-list header read returns SLVERR with undefined data; the parser cancels surfaces by garbage flags and the loader skips needed loads.
     - serious
     - A header error marks the slot, cancels nothing, and every surface of the tile is answered READ_ERROR.
     - ``errors``
   * - R11
     - At a flat 6.8 GB/s, every tracker size from 16 to 31 entries fails, and 32 leaves 0.4% margin with a first beat at 270 ns.
     - serious
     - ``TRACKER_ENTRIES`` is chosen between 32 and 48; the fabric model answers after 260 ns. The goal stays 6.8 GB/s.
     - ``workload`` (fill bandwidth)
   * - R12
     - Four 84 um banks and the fast-clear memory cannot stack in a 151 um tall landscape core.
     - serious
     - Portrait 3:2 core, about 151 by 226 um, two columns of two banks with the fast-clear memory above one.
     - floorplan run and the floorplan check
   * - R13
     - An SRAM input needs 50 ps of hold plus 8 ps of uncertainty against about 42 ps of flip-flop clock-to-output at FF; with late SRAM clocks each of about 1,190 inputs needs two to four hold buffers.
     - serious
     - SRAM clock pins arrive about 50 ps ahead of the flip-flops' mean.
     - first clock-tree run (hold at FF, hold buffer count)
   * - R14
     - The locked cell limit of 100,000 allows 150,000 synthesized cells, three times the planned 50,000.
     - serious as reported
     - Not changed: it is a ceiling. The planned size is met through ``TRACKER_ENTRIES`` and reported from the project's own count.
     - trial synthesis cell count in the run records
   * - R15
     - ``cmd_valid`` to ``cmd_ready`` has 1,176 - 590 - 590 - 35 = -39 ps before any gate.
     - minor
     - Every output, the ready signals included, is driven from a register.
     - placement timing of port paths
   * - R16
     - With a synchronous reset ``axi_arvalid`` can stay high in the first fabric cycle of reset.
     - minor
     - ``axi_arvalid`` and ``axi_rready`` are gated by the reset input itself.
     - fabric model assertion in every run; ``fabric_reset``
   * - R17
     - The lookahead memory is written by the fill unit and read by the parser on one port.
     - minor
     - Fill writes go first; the parser waits.
     - ``workload``
   * - S1
     - Tile 0 holds the only reference to line L; its header-line read is issued and its fast-clear read queued. The header cancels the reference and the queued read is dropped. Tile 1 then hits L, which never completes or returns old fast-clear bits.
     - serious
     - A cancel never drops a read: the fill completes and the line stays valid. Overwritten surfaces are mostly known before the walk reaches them, so little bandwidth is lost.
     - line-protocol model; ``overwrite`` (shared lines)
   * - S2
     - A cancel arrives while the allocation is between A0 and A2; nothing is counted yet, then A2 counts a reference that nothing consumes. Four such leaks in one set hang the block.
     - serious
     - A2 re-reads the slot's overwritten flag, including one set in the same cycle, and takes no reference if it is set; the slot stays until its allocations have left the pipeline.
     - lookup-pipeline model; ``overwrite`` (A2 re-check, and twelve rounds of a slot-release window that fail at the ports on an RTL whose slot is released while its allocation is in A0 to A2)
   * - S3
     - L, M, L: the second L misses in A1 before L's tag write, M holds in A2 for want of a way, L's fill completes and its tracker entry is released, and the second L then allocates L again in another way.
     - serious
     - After any hold of A2 the accesses behind it replay from A0 and read the tags again.
     - lookup-pipeline model; ``stall_replay``
   * - S4
     - A CONFIG packet arrives while accepted tiles wait for the throttle outside an empty address pipeline; their addresses are then formed from the new bases.
     - serious
     - CONFIG waits until the walk has finished every tile accepted before it and the address pipeline is empty; each slot keeps its BIND mask.
     - ``config``
   * - S5
     - After a gpu reset the fabric side clears its read pointer and resumes before the gpu side's cleared write pointer has reached it; it sees five stale entries and issues old reads.
     - serious
     - Each side resumes only after its halves are cleared and the other side's cleared pointers have passed its synchronizers (four-phase handshake).
     - crossing unit tests (``make units``); ``gpu_reset``
   * - F1
     - Found by the lookup-pipeline model. An access hits line L in A1 while L, whose fill ended in an error, loses its last reference; the errored line is invalidated at the edge where the access enters A2, and A2 counts a reference on an empty way that can be given to another line.
     - serious
     - An errored line is not invalidated while an access of its set is in A1 or A2, so a hit taken in A1 still finds its line in A2.
     - lookup-pipeline model (variant without the check gives the counterexample); ``errors`` sweeps the hit across the cycle where the line is dropped, and a later tile on the errored line must not read it again, so an RTL without the check fails at the ports with its assertions removed
