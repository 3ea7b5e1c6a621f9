Design review
=============

The architecture was read against the requirements by engineers who had no part in writing it. They worked concrete cases through it step by step and recomputed its budgets, and each fault below is shown by its failing case. Rows R1 to R14 come from the first reading and rows S1 to S4 from a second reading of the architecture. Rows T1 to T6 come from a reading of the changed architecture (registered eviction pick, 24 line entries, record path and packer, larger dies) by engineers who had no part in the change. Testbench runs are named by their ``+test`` name, and the runs and checks are described in the Specification, section Verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A line at 0x40 goes to slice 1, which receives only ``st_addr[39:8]`` and cannot fill header bits [31:30]. Three slices of four send wrong line addresses.
     - serious
     - ``slice_id`` input on the slice, tied per instance in the top.
     - Scoreboard line address check in every run, ``random``
   * - R2
     - Packets to destinations 4 and 5 share tag row 1, and the second head reads the row while the first writes it back. A bypass by destination misses this, and the SRAM model gives X.
     - serious
     - Forward by tag row and skip the SRAM read on a match, so a row is never read and written at one edge (refined by S1).
     - ``packets``, pipeline model, X from the SRAM model
   * - R3
     - A flush closes line X, a store opens a new X, and a second flush closes it too. The newer X can leave first and is then overwritten at the destination by the older one.
     - serious
     - A flush waits at lookup while a line of an earlier flush is still closing.
     - Murphi line model, ``flush``
   * - R4
     - An entry powers up valid and closing behind a clock gate whose enable is low during reset, so the synchronous reset never acts and a random row is evicted.
     - serious
     - The local reset is part of every clock gate enable.
     - Icarus four-state run, gate-level bench
   * - R5
     - Half 0 of a line is stored, the line is evicted by age, and half 1 opens a new line. Without a byte mask the destination loses half 0.
     - serious
     - 128-bit header with the written-byte mask, records of 10 + n lanes, all-zero-mask stores dropped.
     - ``split``, ``merge``
   * - R6
     - A one-slice stream at a 256-byte stride meets a distribution loop of about five cycles with four slots, so the store rate falls to 0.8. The return loop has the same margin.
     - serious
     - Both loops derived, with one slot more than each loop is long and one more per added boundary stage.
     - ``stride``, ``workload``
   * - R7
     - With the reset two stages deep in the top and three in the slices, a return flit lands in a top already in reset, and ``st_ready`` takes a store in the first reset cycle.
     - minor
     - Both levels reset from the top's first stage, and the port valid and ready registers clear one cycle ahead.
     - ``reset``
   * - R8
     - The register index used address bits that the store port ignores, so only every fourth register could be written.
     - minor
     - Index is ``st_addr[11:5]``.
     - ``config``
   * - R9
     - Top sinks early and slice sinks late give 280 ps of skew across the levels and 39 ps of slack on the mesh credit path.
     - serious
     - Slice clock pins early and top sinks late (Specification, section Clock tree).
     - Own clock report, flat timing
   * - R10
     - Records to destinations 1, 2 and 2 in consecutive cycles. Clearing the offset when the first packet closes makes the third record overwrite the second.
     - serious
     - The offset after a record is ((0 if closing, else offset) + 10 + n) mod 16.
     - ``packets``, receiver model in every run
   * - R11
     - Zero padding in a tail flit decodes as a record for destination 0 at address 0.
     - minor
     - Pad with ones, since a count field of all ones is illegal.
     - Receiver model in every run, ``random``
   * - R12
     - Two return queues and the FIFO macros at the east end need 109% of the free area there.
     - serious
     - FIFO macros as two facing pairs astride the channel column, 50 um spine, die 262 x 274 um.
     - Placed floorplan check
   * - R13
     - SRAM clock pins 40 ps early use most of the slice skew limit, and the margin shrinks at FF.
     - minor
     - Offset of about 25 ps, with hold buffers planned at FF.
     - Own clock report, flat timing
   * - R14
     - A 32-bit popcount in the one-cycle lookup loop takes about 1.3 ns at SS, and a CAM entry costs about 350 cells, not 250.
     - serious
     - Count one cycle behind the mask, 350 cells per entry, ``LINE_ENTRIES`` set at first synthesis.
     - Flat timing, placed floorplan check
   * - S1
     - Heads to tag rows A, B and A in consecutive cycles (destinations 4, 8 and 4). A single write-back register holds row B when the second head to row A needs it, and destination 4 gets the tag of destination 8.
     - serious
     - Holding registers that each keep their own row number and contents until their SRAM write has happened, the newest match taken.
     - ``packets``
   * - S2
     - Six distribution credits against a four-entry input queue. When lookup stalls, the two beats in flight find no room and are lost, since no ready crosses the boundary.
     - serious
     - The input queue depth equals the distribution credit count.
     - ``flush``, ``stride``
   * - S3
     - Mesh output hold was checked at -0.3 ns, but the router captures 600 ps after the clock pin at SS, so a fast flit path breaks the router's hold.
     - serious
     - Output hold constrained at -0.6 ns at SS and -0.4 ns at FF, the FF figure an assumed bound that the chip integration must confirm.
     - Flat timing, sign-off timing of the top
   * - S4
     - With fill ahead of age in the select, a stream of full lines keeps the fill rule matching and an aged line is never taken.
     - serious
     - Age ahead of fill.
     - ``evict``
   * - T1
     - A flush over open lines in entries 0 and 1. Entry 0 is picked in cycle ``d`` and entry 1 in ``d+1``. The flags registered at the end of ``d+1`` were taken while entry 0 was still valid and closing, so in ``d+2``, with entry 1 in the select register, entry 0 is picked again. Its record leaves twice, and its second read at the end of ``d+4`` meets row 0, which a miss took from the free list in ``d+3`` and writes at that edge. If a waiting miss took entry 0 in ``d+1``, the new line is evicted in ``d+2`` under the old line's flag instead.
     - serious
     - none needed in the design: the decision reads each entry's closing bit and masks its age and fill flags with its valid bit, and both bits clear at the end of the select cycle, so no entry is picked twice. The review had taken the flags as registered one edge behind. The Specification, section Eviction path, now states it.
     - ``flush`` with two and with 24 open lines and a miss behind the flush, ``evict`` with a waiting miss that takes a line selected by fill, pipeline model
   * - T2
     - One destination at 50% density in one slice (``stride``). Four records of 26 lanes fill 104 lanes and a fifth would pass eight flits, so the fourth record's last chunk closes the packet with 24 lanes in the packer. A full flit and an 8-lane tail are then both due, but the return register takes one flit per cycle and the fill becomes 0 at the close, so the next record's first chunk overwrites the tail. Sending the tail in an extra cycle instead takes 9 packer cycles for every 4 lines, which arrive every 8 cycles, and the store rate falls to 0.89. Records to destinations 1, 1 and 2 in consecutive lines fail the same way.
     - serious
     - none needed in the design: the packer keeps a complete flit until the next chunk shows whether the packet goes on, and the one-destination phase of ``workload`` and the ``stride`` run carry this stream at 1.000 stores per cycle with every record parsed and checked. The Specification, section Packer, states the rule.
     - ``workload`` with one destination, ``stride``, ``tags`` with records of 16 nonzero elements to destinations 1, 1 and 2
   * - T3
     - A store accepted at edge 0 completes a line to ``FILL_LIMIT`` in a quiet gateway, and a store to the same line is accepted at edge 2. Its lookup falls in cycle 6, the decision cycle, so the Specification merges it and the line leaves as one record. The Interface (section Lines, ages and eviction, and the table of requests that meet) says that a store reaching its line in the cycle in which the line is selected opens a new line, which gives two records.
     - minor
     - made: the Interface, section Lines, ages and eviction, gives the merge rule by the decision cycle with the port timing.
     - ``merge`` and ``split`` with the second store at edges 2 and 3
   * - T4
     - The head flit is in the slice return register in cycle 8. The return queue is written from the top edge register, so the flit is in that register in cycle 9, in the queue in cycle 10, at the arbiter output in cycle 11 and in the mesh output register in cycle 14. The latency table leaves out the top edge register, so one cycle is spare below 15, not two.
     - minor
     - none needed: the return queue is written straight from the slice's return register, with no top edge register, and ``latency`` measures 13 cycles. The Specification, section Return queues, now states it.
     - ``latency``
   * - T5
     - A flush of 24 lines in one slice whose records have at most 16 lanes. A one-chunk record leaves stage 4 at the end of cycle 7 after its decision, its credit pulse follows in cycle 8 and the counter takes it at the end of that cycle, so a credit is spent again nine cycles after it was spent. With eight credits the slice decides eight lines in nine cycles, and the 24 lines take 26 cycles, short of one line per cycle at peak.
     - minor
     - made: ``RECORD_SLOTS`` of 9 (a line queue of five entries), with the last RTL changes before RTL freeze.
     - ``flush`` with 24 lines of at most six nonzero elements to different destinations, whose 24 single-flit packets must leave in consecutive cycles
   * - T6
     - The Specification, section Floorplan, still sizes the slice at 125 x 112 um from 5,000 um2 of cells, but the slice now has 42,300 cells. At the plan's own 0.185 um2 per cell that is 7,830 um2, and with 1,870 um2 of banks the 125 x 112 um slice would start at 69% instead of 50%. The larger dies (about 155.5 x 140.4 um and 323 x 331 um) are not derived, and the clock figures were drawn for slice clock pins up to 200 um along the spine from the clock port, where they now stand up to about 245 um.
     - minor
     - made: the Floorplan section derives both dies from the first synthesis. The clock insertion figures for the new distances come from the own clock report of the routed levels.
     - Placed floorplan check, own clock report
