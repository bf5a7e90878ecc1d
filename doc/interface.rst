Interface specification
=======================

The block has four interfaces: the command stream from the front end on the north edge, the loader port on the east edge, an AXI4 read master on the south edge, and the scan port on the west edge.
Two clocks run it.
``gpu_clk`` (850 MHz) clocks everything except the AXI master, which runs on ``fabric_clk`` (600 MHz).
The two clocks are asynchronous.
Every output is driven from a register, except ``axi_arvalid`` and ``axi_rready``, which also pass an AND with ``fabric_rst_n``, and every input is registered before any decision is taken on it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``gpu_clk``
     - in
     -
     - Core clock, 850 MHz (1.176 ns)
   * - ``gpu_rst_n``
     - in
     - gpu_clk
     - Reset of the gpu_clk domain, active low, synchronous
   * - ``fabric_clk``
     - in
     -
     - AXI clock, 600 MHz (1.666 ns)
   * - ``fabric_rst_n``
     - in
     - fabric_clk
     - Reset of the fabric_clk domain, active low, synchronous
   * - ``cmd_valid``
     - in
     - gpu_clk
     - Command packet valid
   * - ``cmd_ready``
     - out
     - gpu_clk
     - Command packet accepted when ``cmd_valid`` and ``cmd_ready`` are both high
   * - ``cmd_data[63:0]``
     - in
     - gpu_clk
     - Command packet
   * - ``ld_req_valid``
     - in
     - gpu_clk
     - Loader request valid
   * - ``ld_req_ready``
     - out
     - gpu_clk
     - Loader request accepted when ``ld_req_valid`` and ``ld_req_ready`` are both high
   * - ``ld_req_surface[2:0]``
     - in
     - gpu_clk
     - Surface asked for: 0 to 3 are color surfaces 0 to 3, 4 is depth
   * - ``ld_rsp_valid``
     - out
     - gpu_clk
     - Response valid for one cycle; there is no ready
   * - ``ld_rsp_data[143:0]``
     - out
     - gpu_clk
     - Header bytes in bits 127:0 and fast-clear bits in bits 143:128
   * - ``ld_rsp_status[1:0]``
     - out
     - gpu_clk
     - Response status
   * - ``axi_ar*``
     - out/in
     - fabric_clk
     - AXI4 read address channel: ``arvalid``, ``arready`` (in), ``araddr[39:0]``, ``arid[7:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``
   * - ``axi_r*``
     - in/out
     - fabric_clk
     - AXI4 read data channel: ``rvalid``, ``rready`` (out), ``rdata[127:0]``, ``rid[7:0]``, ``rresp[1:0]``, ``rlast``
   * - ``scan_en``
     - in
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

The loader response has no ready signal, so the loader must take every response in the cycle in which ``ld_rsp_valid`` is high.
``ld_rsp_data`` and ``ld_rsp_status`` are zero in every cycle in which ``ld_rsp_valid`` is low.

Surfaces and tiles
------------------

A tile is 32 by 32 pixels and is named by its tile coordinates x and y (12 bits each).
Each tile loads up to five surfaces, numbered in surface order: color 0 to color 3 are surfaces 0 to 3, and depth is surface 4.
Each surface of a tile is 16 blocks of 256 bytes.
Its metadata is 16 compression-header bytes (one byte per block) and 16 fast-clear bits (one bit per block).

The metadata lies in memory row-major by tile, with the pitch in tiles of each surface a multiple of four:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Byte address
   * - header bytes of tile (x, y), surface s
     - ``HDR_BASE[s] + (y * PITCH[s] + x) * 16``, 16 bytes, byte b for block b
   * - fast-clear bits of tile (x, y), surface s
     - ``CLR_BASE[s] + (y * PITCH[s] + x) * 2``, 16 bits little-endian, bit b for block b
   * - primitive-list header of tile (x, y)
     - ``PLIST_BASE + (y * PLIST_PITCH + x) * 32``, 32 bytes

All arithmetic is modulo 2^40.
One cache line holds the header bytes of four horizontally adjacent tiles of one surface (x rounded down to a multiple of four, 64 bytes) and their 64 fast-clear bits (8 bytes).

Command stream
--------------

A packet is one 64-bit word.
Bits 63:60 give its type.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Type
     - Name
     - Fields
   * - 0x1
     - TILE
     - x in bits 11:0, y in bits 23:12. Enters the tile into the lookahead.
   * - 0x2
     - CONFIG
     - register in bits 59:56, surface in bits 54:52, value in bits 39:0. Writes one configuration register.
   * - 0x3
     - INVALIDATE
     - no fields. Clears every line of the header cache.
   * - others
     - reserved
     - Accepted and ignored.

Bits that no field names are ignored.

A TILE packet is accepted when a lookahead slot is free; up to 64 tiles can be held.
The block then fetches the tile's primitive-list header and, in tile order, allocates a cache line reference for every surface that is bound for loading.
Tiles leave the lookahead in the order in which they were accepted, each up to two cycles before the response to its last bound surface.

A CONFIG packet is accepted only after every tile accepted before it has been walked by the allocation and every address in flight has left the lookup pipeline.
It then takes effect, and it applies to every tile accepted after it.
Tiles accepted before it keep their addresses and their set of bound surfaces, including tiles that wait for the loader.
A TILE packet behind a CONFIG packet waits for it.

An INVALIDATE packet is accepted only when the lookahead is empty and no line fill is outstanding; responses to the last tiles before it can follow up to two cycles after it takes effect.
It then clears every line of the header cache in one cycle, so the next tile fetches its lines again from memory.
Software uses it after changing metadata in memory.

The command port takes a packet into a register at its handshake, so "accepted" above means that the packet takes effect.
A held CONFIG, TILE or INVALIDATE packet keeps ``cmd_ready`` low until it has taken effect, and the handshake of the next packet waits for that.

Configuration registers
-----------------------

Every register resets to zero.
Value bits outside a register's field are ignored.
A CONFIG packet for register numbers 6 to 15, or for surface numbers 5 to 7 where the register is per surface, is accepted and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - Reg
     - Name
     - Per surface
     - Value
   * - 0
     - HDR_BASE
     - yes
     - Header base address, bits 39:6; bits 5:0 are ignored (64-byte aligned)
   * - 1
     - CLR_BASE
     - yes
     - Fast-clear base address, bits 39:3; bits 2:0 are ignored (8-byte aligned)
   * - 2
     - PITCH
     - yes
     - Surface pitch in tiles, bits 11:2; bits 1:0 are ignored (a multiple of four)
   * - 3
     - PLIST_BASE
     - no
     - Primitive-list header base address, bits 39:5; bits 4:0 are ignored (32-byte aligned)
   * - 4
     - PLIST_PITCH
     - no
     - Primitive-list pitch in tiles, bits 11:0
   * - 5
     - BIND
     - no
     - Bit s set binds surface s for loading, bits 4:0

Primitive-list header
---------------------

The primitive-list header of a tile is 256 bits.
The block reads one field of it: bit s of bits 4:0 is set when surface s is fully overwritten by the tile's primitives, so the loader need not load it.
The other 251 bits are stored with the tile and not otherwise used.

Loader port
-----------

The loader asks for the bound surfaces of every tile, tile by tile in the order in which the TILE packets were accepted, and within a tile in increasing surface number.
A tile whose BIND mask was zero when it was accepted has no requests; it leaves the lookahead in turn once its primitive-list header has returned.
The block matches each request against the oldest tile that still has an unanswered bound surface, and against the lowest such surface.
A request for any other surface number is a port-rule violation: it is answered with status REQUEST_ERROR, consumes nothing, and the next request is matched against the same surface.
If no tile is in the lookahead, the request waits for the next tile.
The number of requests in flight is free; ``ld_req_ready`` limits it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - DATA
     - ``ld_rsp_data`` holds the 16 header bytes (byte b in bits 8b+7:8b) and the 16 fast-clear bits (bit b in bit 128+b) of the tile-surface
   * - 1
     - NO_LOAD
     - The primitive-list header marks the surface fully overwritten; data is zero
   * - 2
     - READ_ERROR
     - The read of the tile's primitive-list header, or of the line's header bytes or fast-clear word, returned SLVERR or DECERR; data is zero
   * - 3
     - REQUEST_ERROR
     - The request broke the port rule above; data is zero and nothing is consumed

A request is answered only when the tile's primitive-list header has returned.
A request answered with DATA or READ_ERROR for a line also waits until the line has been filled.
Responses come in request order.
On a hit, that is when the header has returned and the line is already filled, the response comes five cycles after the request handshake: with the handshake in cycle n, ``ld_rsp_valid`` is high in cycle n + 5.
A header has returned, and a line is filled, within 11 gpu_clk cycles after the R channel takes the last beat of its reads, unless loader reads hold the line's memory writes.
The limit is six cycles.
Back-to-back hits are answered one per cycle, and ``ld_req_ready`` stays high through a burst of hits.

A header that returns an error cancels nothing: every bound surface of that tile is answered READ_ERROR, after its line has been filled.
A line whose header-line or fast-clear read returned an error is answered READ_ERROR to every request for it, and is invalidated once nothing refers to it.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Read
     - ``arid[7:6]``
     - ``arlen``
     - ``arsize``
     - ``arid[5:0]``
   * - header line, 64 bytes
     - 0
     - 3
     - 4 (16 bytes)
     - tracker entry
   * - fast-clear word, 8 bytes
     - 1
     - 0
     - 3 (8 bytes)
     - tracker entry
   * - primitive-list header, 32 bytes
     - 2
     - 1
     - 4 (16 bytes)
     - 0 for every header

``arburst`` is INCR (1), ``arcache`` is 0b0011 and ``arprot`` is 0b000.
Every primitive-list header read uses the same ID, so the fabric returns them in issue order and never interleaves their beats.
The fabric may interleave beats of different IDs and must keep the order within one ID.
A fast-clear word is read as one 8-byte beat, and its data is taken from ``rdata[63:0]`` when address bit 3 is 0 and from ``rdata[127:64]`` when it is 1.

The fill bandwidth goal assumes a fabric that returns each burst whole, oldest first, with its first beat 260 ns after the AR handshake.
Interleaving beats of different IDs lowers it: the ``workload`` run at 32 tracker entries gave 6,668 MB/s with whole bursts and 6,539, 6,325 and 5,969 MB/s with 20%, 50% and 100% of beats interleaved.

``axi_rready`` is low only while the block's 64-beat return buffer is full, and during the reset handshake, when no read is outstanding, up to 21 fabric_clk cycles after either reset ends or, after a gpu_clk reset, after the last read from before it has ended.
The block does not reserve buffer space before issuing a read, so a long burst of loader hits, which has priority on the cache memories, can fill the buffer and hold ``axi_rready`` low.
``axi_arvalid`` and ``axi_rready`` are low in every cycle in which ``fabric_rst_n`` is low, the first cycle of a reset included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two tile-surfaces need the same line
     - One line fill; both are answered from it. Back-to-back misses to one line are merged in the miss tracker. Surfaces share a line only when their HDR_BASE and CLR_BASE are both equal; otherwise each reads its own copy of the header line with its own fast-clear word.
   * - CONFIG that writes a HDR_BASE or CLR_BASE
     - Tiles accepted after it hit no line cached before it, and read their lines again.
   * - Allocation, consume and cancel of one line in one cycle
     - All three take effect in that cycle; the reference count changes by their sum.
   * - Primitive-list header marks a surface overwritten after the walk allocated it
     - The reference is cancelled; the line fill, if already requested, completes and the line stays in the cache. The loader gets NO_LOAD.
   * - Header marks a surface overwritten before the walk reaches it
     - The walk skips the surface; no line is allocated.
   * - Header marks a surface overwritten while its allocation is in the lookup pipeline
     - The allocation is dropped at the reference-count stage; no reference remains.
   * - Loader read and fill write on one cache memory
     - The loader read goes first; the fill beat waits in a one-beat holding register of that memory. Both complete.
   * - Fill of the lookahead memory and the header parser's read
     - The fill write goes first; the parser waits.
   * - CONFIG behind tiles in flight
     - Waits as stated under Command stream; older tiles keep their configuration.
   * - INVALIDATE behind tiles in flight
     - Waits until the lookahead is empty and no fill is outstanding.
   * - Request for a surface out of order
     - REQUEST_ERROR, nothing consumed, the expected surface unchanged.
   * - More surfaces of one tile fall in one set than it has free ways
     - The allocation waits for a way; the loader can still consume earlier surfaces and tiles, which frees ways.

Resets
------

Both resets are synchronous to their own clock and may be as short as one cycle of that clock.
No port accepts a transfer while the logic behind it is in reset.

A reset of gpu_clk alone clears the lookahead, the header cache state, the miss tracker and the configuration registers.
While it lasts, ``cmd_ready``, ``ld_req_ready`` and ``ld_rsp_valid`` are low from the first rising edge of gpu_clk that samples ``gpu_rst_n`` low.
Nothing read from memory before the reset is used after it.
A loader request that was accepted before the reset is not answered.
The fabric side keeps ``axi_rready`` high and discards the beats of every read that was outstanding.
It learns of the reset through a synchronizer, so reads that it presents within 10 fabric_clk cycles after ``gpu_rst_n`` falls can still be reads from before the reset, and their beats are discarded too.
``cmd_ready`` and ``ld_req_ready`` are high in the first cycle after a gpu_clk reset ends, but the first read of a new command waits until those reads have ended.

A reset of fabric_clk alone ends every outstanding AXI read, since the fabric's port resets with it.
``axi_arvalid`` and ``axi_rready`` stay low while it lasts.
The gpu side drops partly received lines and headers and, after the reset, issues again every read whose beats had not all reached the gpu side, including reads whose last beat the R channel had already taken, so every request is still answered with the data of memory.
Primitive-list header reads restart in ring order, and the first of them may be for any tile from the one after the youngest tile already answered on the loader port up to the oldest tile whose header read had not completed on the R channel.
Loader hits continue during the reset.

After either reset, the two domains exchange a request and an acknowledge, and every clock-domain crossing clears both of its halves before either side uses it again.
A request that arrives in the first cycle after a reset ends is accepted and answered normally.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.
The 16 chains shift from ``scan_in[i]`` to ``scan_out[i]`` and are balanced within one flip-flop.
Flip-flops with an inverting scan output shift the inverted value; the chain order and polarities are written by the flow with the netlist.
