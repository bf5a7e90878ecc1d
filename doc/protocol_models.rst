Protocol models
===============

The header cache is shared by the allocation walk, the header parser, the loader port and the fill path, and the lookup pipeline reads the cache state in A1 and writes it in A2 and A3.
Two Murphi models check this protocol at the smallest size at which requests collide: one set of two ways, two tracker entries and a few tile-surfaces.
``model/line_protocol.m`` describes the line protocol as messages between the units.
``model/lookup_pipeline.m`` describes the lookup pipeline cycle by cycle.
Both are checked exhaustively with rumur by ``make model``, which is not part of CI.

Line protocol model
-------------------

The model has a lookahead ring of three tile slots, the line state of one set, the miss tracker, the fabric and the loader.
Each unit handles the messages below in one atomic step.
A message that arrives in a state that does not expect it stops the check with an error, so a protocol fault shows as an unexpected message rather than as a wrong value later.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Message
     - From, to
     - Expected by the receiver
   * - TILE
     - command stream, sequencer
     - a free slot, after which the primitive-list header read goes out at once unless a reset holds reads back
   * - hit, or merge with a line being filled
     - walk, line state
     - a present way that holds the tile-surface's line
   * - miss
     - walk, line state and tracker
     - a victim with a zero count that is not filling and has no reference, and an idle tracker entry, after which both reads of the line go out at once unless a reset holds them back
   * - read request
     - tracker, fabric
     - no read outstanding on that ID
   * - fill data, OKAY or error
     - fabric, fill unit
     - a busy tracker entry for the same line, its way filling with that line, and that read outstanding
   * - primitive-list header, with overwritten flags or error
     - fabric, parser
     - a header read outstanding, which belongs to the oldest slot whose header was issued
   * - cancel
     - parser, line state
     - a reference that is held, that is, counted and neither consumed nor cancelled
   * - consume
     - loader port, line state
     - a held reference on a filled line
   * - fabric reset
     - fabric side, gpu side
     - every outstanding read ends, and every read that had not completed is issued again after the reset
   * - gpu reset
     - gpu side, fabric side
     - the gpu side is cleared, and the fabric side discards the data of every read outstanding before the reset before any new read goes out

The walk visits the slots in tile order and the surfaces in surface order, and it skips a surface that the parsed header marks overwritten.
The lookup is one step in this model, so a walked surface is also recorded by A2.
The pipeline between the walk and A2 is the subject of the second model.

The loader asks for the tile-surfaces in order and answers NO_LOAD, READ_ERROR or DATA as the Interface specification states.
It waits until the tile's header has been parsed and, for a line, until the fill is complete.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - tile slots
     - 3, with an unbounded stream of tiles
   * - surfaces per tile
     - 2, both bound
   * - lines
     - 4, two groups of tiles times two surfaces, all in the one set
   * - ways, tracker entries
     - 2, 2
   * - error responses, fabric resets, gpu resets
     - at most one of each, and one kind per run

With all three budgets at one, the verifier had explored 7.25 million states after 300 s with two threads and had not finished, so ``make model`` runs the model three times, with one budget raised in each run.

Lookup pipeline model
---------------------

One rule of this model is one gpu_clk edge.
It holds A0 to A3, the single-port tag memory of one set (one tag per way), the valid, filling and error bits, the reference counts, the miss tracker and the walk queue, which keeps every access from issue until A2 commits it.
A separate rule stands for each other event that reaches the pipeline: the walk queues an access to one of three lines, a fill completes with or without error, the parser parses the header of an access and the loader consumes a reference.

At each edge the model does what the specification states:

* A0 reads the tags unless A3 writes the tag port at that edge.
* The A1 compare uses the tags read at the A0 edge and the present bits of the current cycle, and a hit on the way of the A2 victim or of the A3 tag write is a miss.
* A2 skips an access whose surface is marked overwritten, takes a hit, merges with a tracker entry of the same line, or allocates a free way and a free entry. Otherwise A2 holds, and A1 and A0 are emptied, so the accesses behind it are issued again from A0.
* A3 writes the tag and marks the line filling.
* A consume or cancel decided in a cycle changes the count at the next edge, together with any A2 increment of that edge, and a line with an error is invalidated at the edge where its count reaches zero.

A fill can complete at any time from the second edge after its allocation.
The real round trip is several hundred cycles, so the model covers it.
At most one parse and one consume happen per cycle.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - sets, ways, tracker entries
     - 1, 2, 2
   * - lines
     - 3
   * - accesses between the walk and their release
     - 3
   * - fill time
     - 2 edges or more after allocation

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Property
     - Line protocol model
     - Lookup pipeline model
   * - ownership
     - No victim with a reference, a count or a fill. No line invalidated while referenced. The count of every way equals the references held on it. No line in two ways. A filling line has its tracker entry, and an entry points at a way that fills its line. Fill data goes only to the entry and way of its own line.
     - No victim with a reference, a count or a fill. No line invalidated while referenced. The count equals the references held. No line in two ways or two tracker entries. An entry's way belongs to its line. A fill goes only into the line that it was allocated for.
   * - data
     - A hit is taken only on the way that holds the tile-surface's line, and DATA comes from a line of that surface whose fill completed.
     - A reference is counted only on the way that belongs to the access's line, every held reference stays on such a way, a valid way holds the tag of its line, and an overwritten surface keeps no reference.
   * - order
     - Every response is the one that the loader expects next. Primitive-list headers are issued in ring order.
     - A2 commits the accesses in walk order.
   * - deadlock
     - From every reachable state, a state with no tile, no tracker entry and no read outstanding can be reached. A state with no move out of it is an error.
     - From every reachable state, a state with the pipeline and the walk queue empty and every reference released can be reached.

Two checks of the line model are weak.
The order holds by construction, because the modelled loader port serves only the oldest tile.
The data check of an answer compares only the surface, because a slot drops its tile's line group once the walk has passed it, which keeps the state space small.
The line itself is checked when the reference is taken, and the ownership checks keep it in place while the reference is held.

Results
-------

The figures below come from one ``make model`` run of the model files as they stand, with rumur 2025.02.02, two checker threads and a limit of 300 s per run.
Each line of the run's output is kept in ``build/model/NAME.result``, and the counterexample trace in ``build/model/NAME.log``.
The state counts of the runs that pass are exact. For a counterexample, the number of states and steps differs from run to run with two threads, and so can the error found first.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``lookup_pipeline``
     - pass
     - 341,724
     - 26 s
   * - ``line_errors``
     - pass
     - 1,094,622
     - 145 s
   * - ``line_fabric_reset``
     - pass
     - 1,509,282
     - 195 s
   * - ``line_gpu_reset``
     - pass
     - 613,147
     - 68 s

The whole ``make model`` run, which also generates and compiles the 14 verifiers, took 613 s.

Variants
--------

Each protection of the design is a switch at the top of its model.
A variant in ``model/variants/`` clears one switch, and ``make model`` expects a counterexample from each, and fails if it gets none or if the edit changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 34

   * - Variant
     - Protection removed
     - Finding
     - Counterexample
   * - ``lookup_hit_on_victim``
     - a hit on the A2 victim or the A3 tag write is a miss
     - R1
     - reference counted on another line
   * - ``lookup_read_during_tag_write``
     - the A3 tag write holds A0
     - R2
     - the tag write is lost and a valid way holds a foreign tag
   * - ``lookup_no_replay``
     - replay from A0 after an A2 hold
     - S3
     - line held in two ways
   * - ``lookup_no_overwritten_check``
     - A2 reads the overwritten flag
     - S2
     - overwritten surface keeps its reference
   * - ``lookup_no_hit_way_check``
     - A2 checks that its hit way is still present
     - F1
     - reference counted on another line
   * - ``line_cancel_unrecorded``
     - the parser cancels only recorded references, and the walk skips known overwritten surfaces
     - R4
     - cancel of a reference that was never counted
   * - ``line_consume_before_header``
     - the loader waits for the tile's header
     - R7
     - cancel after consume
   * - ``line_cancel_drops_reads``
     - a cancel never drops a read (run with one fabric reset)
     - S1
     - DATA answered from a line whose fill was cut short
   * - ``line_no_drain``
     - the fabric side drains after a gpu reset (run with one gpu reset)
     - R6
     - fill data for an idle tracker entry, or a primitive-list header with no read outstanding
   * - ``line_no_reissue``
     - reads are issued again after a fabric reset (run with one fabric reset)
     - none
     - deadlock

Finding F1
----------

The lookup pipeline as the specification states it gives a counterexample, which the variant ``lookup_no_hit_way_check`` keeps.
The trace of the ``make model`` run above, 12 steps, shortened:

#. Access X misses line L in an empty set and allocates way 0 and a tracker entry.
#. Access Z to L is queued later and reads the tags after L's tag write.
#. The fill of L completes with an error response.
#. Z hits way 0 in A1. In the same cycle the parser cancels X's reference, so the count of way 0 reaches zero at the edge where Z moves to A2, and the errored line is invalidated.
#. Z in A2 counts a reference on way 0, which no longer holds a line. The way can then be given to another line while Z holds it.

The window is the cycle between the A1 compare and the A2 count, and it opens only for a line with an error, because nothing else invalidates a line while accesses are in flight.
The model takes the fix as its decision D1 below.
No testbench run covers it yet. It needs a hit on a line whose fill returned an error, timed so that its A1 cycle meets the consume or cancel of the line's last reference.

Decisions
---------

The models had to fix these points, which the specification does not yet state.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Id
     - Decision
   * - D1
     - A2 takes a hit only if the hit way is still present (valid or filling) at its edge. Otherwise the access is handled as a miss.
   * - D2
     - The tracker window needs a fill to release its entry no earlier than the second edge after its A2 allocation.
   * - D3
     - A holding A2 keeps its access and evaluates the tracker match and the free ways again in every cycle, while A1 and A0 are emptied at every hold edge and issue restarts behind the held access. The RTL replays the held access too, which the model does not check.
   * - D4
     - A consume and a cancel change the count at the edge after they are decided, and victim choice at that edge still reads the old count.
   * - D5
     - The victim's old line stays valid until A3, where the tag is written, the valid bit cleared and the filling bit set. R1 covers the cycle between.
   * - D6
     - Victim choice may take any free way. Correctness does not depend on invalid ways going first or on the pseudo-LRU state.
   * - D7
     - After a fabric reset, reads that completed before it are kept, and only reads that had not completed are issued again, all together once the reset is over, primitive-list headers in ring order. A tile accepted during the reset or a drain queues its header behind the older ones.
   * - D8
     - After a gpu reset, no read on any ID goes out until every read outstanding before the reset has been drained.
   * - D9
     - A line with an error stays present, so new references hit it and are answered READ_ERROR until its count reaches zero. A steady stream of hits can therefore keep an error alive for later tiles.

What the models leave out
-------------------------

The line protocol model leaves out the lookup pipeline timing, the five-line throttle, CONFIG and INVALIDATE packets, BIND masks (both surfaces are bound), REQUEST_ERROR, more than one set, the beats of a burst (a read is one fill message), the two beats of a primitive-list header and their holding register, the return buffer and ``axi_rready``, the crossings and the four-phase reset handshake (each reset is one step), and runs with more than one error or reset or with two kinds together.
The lookup pipeline model leaves out four ways and the pseudo-LRU choice, the ring and the loader order (references are consumed in any order), ``line_address``, the throttle, more than one set, resets, CONFIG and INVALIDATE, and the read requests of the tracker.
These are covered, if at all, by the testbench runs named in the Design review.

Neither model is derived from the RTL.
The RTL counts a reference one edge after A2 and keeps the ways of the two allocations ahead of A2 out of the victim choice instead, and it replays the held access too, so the models check the specified protocol and not that implementation.

Running the models
------------------

``make model`` writes a run's model after the edits, the generated C, the verifier and its log under ``build/model/``.
It compiles the C with ``-O2 -mcx16``, runs one verifier at a time with two threads and 300 s, and fails on a time-out, a crash or any result other than the expected one.
One run is made with ``make build/model/NAME.done``.
