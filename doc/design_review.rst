Design review
=============

The architecture was read against the requirements by engineers who had no part in writing it. They worked concrete cases through it step by step and recomputed its budgets, and each fault below is shown by its failing case. Rows R1 to R14 come from the first reading and rows S1 to S4 from a second reading of the architecture. Testbench runs are named by their ``+test`` name, and the runs and checks are described in the Specification, section Verification plan.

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
     - ``packets``, wrapper assertion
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
