Design review
=============

The architecture was reviewed against the requirements by working concrete cases through it step by step and recomputing its budgets. Each fault below is shown by its failing case. Every review was made from the requirements and the architecture only, independently of the work under review. Rows R1 to R14 come from the first review of the architecture and rows S1 to S4 from a second. Rows T1 to T6 come from a review of the changed architecture (registered eviction pick, 24 line entries, record path and packer, larger dies). Rows G1 to G6 come from a review of the redesigned top power grid, and rows C1 to C7 from a review of the redesigned clock structure. Rows E1 to E9 come from a review of the ``MESH_CREDITS`` register, which worked cases at reset, in mid traffic and at the field's limits through the changed Interface, Specification and Integration notes. Rows V1 to V7 come from a review of the victim path that takes its victim at lookup, and of the store port timed against the clock pin with the compute tile's registers at 600 ps. The review of the port timing recomputed every figure from the neighbours' shares and the tree's arrivals at SS, TT and FF, for setup and hold, and found no fault.

Testbench runs are named by their ``+test`` name, and the runs and checks are described in the Specification, section Verification plan. Clock arrivals, SRAM timing and IR drops in the table rest on the typical-only SRAM models or the estimated macro power and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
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
     - Clock report per instance and top, flat timing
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
     - Clock report per instance and top, flat timing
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
     - None needed in the design. The decision reads each entry's closing bit and masks its age and fill flags with its valid bit, and both bits clear at the end of the select cycle, so no entry is picked twice. The review had taken the flags as registered one edge behind. The Specification, section Eviction path, now states it.
     - ``flush`` with two and with 24 open lines and a miss behind the flush, ``evict`` with a waiting miss that takes a line selected by fill, pipeline model
   * - T2
     - One destination at 50% density in one slice (``stride``). Four records of 26 lanes fill 104 lanes and a fifth would pass eight flits, so the fourth record's last chunk closes the packet with 24 lanes in the packer. A full flit and an 8-lane tail are then both due, but the return register takes one flit per cycle and the fill becomes 0 at the close, so the next record's first chunk overwrites the tail. Sending the tail in an extra cycle instead takes 9 packer cycles for every 4 lines, which arrive every 8 cycles, and the store rate falls to 0.89. Records to destinations 1, 1 and 2 in consecutive lines fail the same way.
     - serious
     - None needed in the design. The packer keeps a complete flit until the next chunk shows whether the packet goes on, and the one-destination phase of ``workload`` and the ``stride`` run carry this stream at 1.000 stores per cycle with every record parsed and checked. The Specification, section Packer, states the rule.
     - ``workload`` with one destination, ``stride``. ``packets`` with whole lines of 16 nonzero elements to destinations 1, 1 and 2 stored back to back in every slice, each line checked as one record.
   * - T3
     - A store accepted at edge 0 completes a line to ``FILL_LIMIT`` in a quiet gateway, and a store to the same line is accepted at edge 2. Its lookup falls in cycle 6, the decision cycle, so the Specification merges it and the line leaves as one record. The Interface (section Lines, ages and eviction, and the table of requests that meet) says that a store reaching its line in the cycle in which the line is selected opens a new line, which gives two records.
     - minor
     - Made. The Interface, section Lines, ages and eviction, gives the merge rule by the decision cycle with the port timing.
     - ``merge`` and ``split`` with the second store at edges 2 and 3
   * - T4
     - The head flit is in the slice return register in cycle 8. The return queue is written from the top edge register, so the flit is in that register in cycle 9, in the queue in cycle 10, at the arbiter output in cycle 11 and in the mesh output register in cycle 14. The latency table leaves out the top edge register, so one cycle is spare below 15, not two.
     - minor
     - None needed. The return queue is written straight from the slice's return register, with no top edge register, and ``latency`` measures 13 cycles. The Specification, section Return queues, now states it.
     - ``latency``
   * - T5
     - A flush of 24 lines in one slice whose records have at most 16 lanes. A one-chunk record leaves stage 4 at the end of cycle 7 after its decision, its credit pulse follows in cycle 8 and the counter takes it at the end of that cycle, so a credit is spent again nine cycles after it was spent. With eight credits the slice decides eight lines in nine cycles, and the 24 lines take 26 cycles, short of one line per cycle at peak.
     - minor
     - Made. ``RECORD_SLOTS`` is 9 (a line queue of five entries), with the last RTL changes before RTL freeze.
     - ``flush`` with 24 lines of at most six nonzero elements to different destinations, whose 24 single-flit packets must leave in consecutive cycles
   * - T6
     - The Specification, section Floorplan, still sizes the slice at 125 x 112 um from 5,000 um2 of cells, but the slice now has 42,300 cells. At the plan's own 0.185 um2 per cell that is 7,830 um2, and with 1,870 um2 of banks the 125 x 112 um slice would start at 69% instead of 50%. The larger dies (about 155.5 x 140.4 um and 323 x 331 um) are not derived, and the clock figures were drawn for slice clock pins up to 200 um along the spine from the clock port, where they now stand up to about 245 um.
     - minor
     - Made. The Specification, section Floorplan, derives both dies from the first synthesis. The clock insertion figures for the new distances come from the clock report of the routed levels.
     - Placed floorplan check, clock report per instance and top
   * - C1
     - The slice's own tree is taken at 60 ps, but nothing in the slice flow aims below its 80 ps limit, and slice route 2 came out at 72.0 ps in flat timing, 74.7 ps on global-route estimates and 79.6 ps over flops and banks in its own clock report. With a slice at 75 ps and the four pins within 10 ps, the slice registers fill 85 ps, and a spine spread of 70 ps whose middle stands 15 ps late makes 92.5 ps in all. In Top route, run 2 detailed routing moved the spine's earliest sinks 8.3 ps earlier and its latest 9.3 ps later against the slice pins (its spread grew from 79.5 ps on global routes to 97.2 ps, Flat timing, run 1). That gives 101.8 ps, and 104.3 ps with a slice at 80 ps. The 15 ps held for routing covers a slice at 60 ps only (94.3 ps).
     - serious
     - Made in part. The share-out in the Specification, section Clock tree, takes the slice at 80 ps, the four pins within 10 ps, the spine within 55 ps on global routes and centred within 10 ps, which gives 91.8 ps with the routing change of Top route, run 2. The subtree balance does not yet run again on global routes, so the 55 ps rests on the tree's balance alone.
     - Top's clock report at global route (spine spread and offset), flat timing at SS
   * - C2
     - The tree hook and the global-route hook look for the slice's clock report beside the slice views they are given. The top's back end is given its own views (``top-views``), which hold no clock report, so both hooks always centre on the view's clock-tree paths, which the Specification gives as about 25 ps early. In Top route, run 2 the view put the middle of the slice tree 231.7 ps after the pin (registers at 492.4 ps with the pins at 260.7 ps), where flat timing found 216.4 to 288.4 ps, a middle of 252.4 ps. The spine then stands 20.7 ps early. With a slice at 60 ps, exact centring and the routing change of C1, the levels span 99.0 ps, and 109.0 ps at the loop's half-buffer tolerance. The clock report run on the same views at clock tree or global route falls back in the same way, so it agrees with the hooks and shows nothing.
     - serious
     - Made. The slice's own clock report is passed to the top under its own setting (``SLICE_CLOCK_REPORT``). It is the routed slice's report, or before the slice is routed the report of its global route or tree with estimated parasitics (``make slice-clock-cts``, ``slice-clock-grt``). Both hooks stop with an error when it is missing or has no register line, and the report is an input of the top's tree and global route stages, so they are built again when the routed slice's report appears. The view's clock-tree paths stand in only for the TT and FF reports, marked so.
     - Tree hook's log line of the slice window and its source, top's clock report at clock tree and global route, flat timing
   * - C3
     - The SRAMs are hung ``SRAM_CLOCK_LEAD`` ahead of the spine flops' mean, but the subtree balance delays only groups below the 90th percentile, which leaves the mean near the early end. In Top route, run 2 the flops ran from 443.2 to 494.3 ps after the balance, with the percentile at 452.7 ps and the mean at 456.7 ps, 13.5 ps above the earliest. An SRAM 25 ps ahead of the mean is then 11.5 ps before every spine flop, and 21.5 ps at the 35 ps limit. Both centrings take the spine's spread from its flops alone and do not see this. With the slice registers in 70 ps and the spine's middle 15 ps early, the levels span 96.5 ps at 25 ps and 106.5 ps at 35 ps before any routing change.
     - serious
     - Made at the tree. Each SRAM is hung at the later of the mean less ``SRAM_CLOCK_LEAD`` and the spine's earliest flop, so that it never opens the window. On global routes the SRAMs are only reported, since retapping them there left the router's estimator inconsistent for the flow's repair (``EST-0104``, top run 3).
     - Top's clock report at clock tree and global route (SRAM lines and all sinks), flat timing at SS
   * - C4
     - Nothing builds the spine's 70 ps or the port registers' bound. The subtree balance raises early groups to within 9 ps of the 90th percentile and leaves the late tail, which in Top route, run 2 reached 41.6 ps past the percentile at the tree. Routed, the spine spread over 97.2 ps with its mean 36.7 ps above the earliest flop, and ``u_header_builder/pending_tags[4]`` stood 39.0 ps from the mean. With the tree's shape at the share-out's 70 ps, the latest spine flops stand 56.5 ps after the mean, past the 50 ps that the Specification gives the mesh and store port registers and the 30 ps that the top's clock report holds them to.
     - serious
     - Made in part. Groups more than half a buffer after the 98th percentile of the spine's arrivals move to earlier taps, early groups are raised by their latest register, and the Specification and the clock report give the port registers one bound, 50 ps, which is the sign-off's 5% of the period. A leaf net that also feeds the tree gets no buffer, since in top run 3b such buffers delayed whole late subtrees to 621.5 ps. Top run 3 shows that the spine still exceeds its 55 ps share: the stock tree's spread varies with placement (88 ps in run 3a, 140 ps in run 3b on the same netlist), and run 3e balanced it to 70.1 ps with insertion at 592.4 ps on the tree. Building the register tree below the spine's own root (``clock_tree_synthesis -clk_nets``), so that the builder balances from there, is the next step.
     - Top's clock report at clock tree and global route (top registers and port registers), sign-off clock check
   * - C5
     - The pin balance on global routes never takes its step below 10 ps and has no test for a change of side, so after a buffer that moved the gap by 10 ps or less it stops only with the pins within 5 ps. Columns 12 ps apart with a buffer of 18 ps: a buffer before the west column leaves it 6 ps late, the next before the east column gives 12 ps again, and so on to the cap of six. The pins end 12 ps apart and 54 ps later, the branch balance puts three buffers before the spine to follow them, and the plan's insertion of about 550 ps becomes about 604 ps. Neither hook checks insertion against 600 ps.
     - serious
     - Made. The pin balance stops once the early pin has overtaken the late one, and neither hook delays the slices past 585 ps. The clock report judges insertion against 600 ps, but the hooks do not stop above it.
     - Global-route hook's log, top's clock report at global route
   * - C6
     - An SRAM's tap is chosen with each micron of new wire counted as 0.2 ps, so 100 um of wire outweighs 20 ps of miss, and no report judges the SRAM clock lead. In Top route, run 2 the same choice hung the SRAMs at 451.4 to 462.7 ps against a target of 434.1 ps at the tree, and routed they came 12 to 28 ps after the mean instead of 25 ps before it. The global-route hook's own note gives up to 40 ps ahead of the mean on global routes, 5 ps past the 35 ps limit.
     - minor
     - Not made before the rebuild. The SRAM lines of the top's clock report show the lead at the tree and on global routes.
     - Top's clock report at clock tree, global route and final (SRAM lines)
   * - C7
     - The wide clock nets are said to run on M4 to M7, but the router gets that range from the same setting as in Top route, run 2, where the 110 um trunk segment to the east tap ran about 67 um on M2 and 32 um on M3 and cost 51.5 ps of wire with a 156 ps slew (Flat timing, run 1). The double-width rule carries no layer range, and the router has dropped it on a net before (GRT-0273).
     - minor
     - Not made. The layers of the wide clock nets are read from the global route when the top is rebuilt. Since Top run 5 the rule doubles the spacing only, since double width on the rectangle-only layers slowed detailed routing.
     - Global-route hook's log, flat timing
   * - G1
     - Each slice draws its 109 mA per rail evenly at the middle of its 25 M6 pin rails, in the top's IR analysis as in the sign-off, but its eight banks draw 68.2 of its 76.6 mW in a 28 um row along its die-edge side. The south bank rows are fed by VDD bumps from the north only, so the top's VDD drop at the banks is understated, against a margin of 2.6 mV for both levels.
     - serious
     - Made. The project's own IR analysis lays each slice out in the top from its placed database, so that every bank draws where it stands. On the placed databases of the runs that followed commit 5f5914b (before clock tree and hold buffers), with the pairs alone it gave 22.9 mV (3.27%) of VDD at ``u_slice3``'s bank row. A further VDD M7 strap in each period over the slices brings the worst to 12.3 mV (1.75%) in that analysis, and the even model gives 9.4 mV (1.34%) on VDD and 13.4 mV (1.92%) on VSS. The Specification, section Power grid, names the model behind each figure and states that the sign-off's model is the even one.
     - ``make ir-top``, ``make ir-top-even``, ``make ir-top-bad``
   * - G2
     - The slice's power in the top's sign-off configuration (76.6 mW) is typed by hand and goes stale when the slice changes.
     - minor
     - Made. ``make ir-instances`` fails when it differs by more than 0.05 mW from the power check of the slice's own sign-off report, or when that report is missing or its power check has not passed.
     - ``make ir-instances``, ``make ir-instances-bad``
   * - G3
     - The pin-rail drop of 2.4 mV leaves out the V6 array (0.293 ohm) at each feed of the rail.
     - minor
     - Made. The Specification, section Power grid, gives 0.74 ohm in parallel and about 3.2 mV on VSS, and 2.9 mV on VDD with the further strap.
     - ``make ir-top-even``
   * - G4
     - The M7 pairs were said to cover 41% of M7, but a signal wire must keep 0.072 um from a strap, so they block about 53% of its tracks.
     - minor
     - Made. The Specification gives 54% of the tracks in the spine and the channel and about 80% over the slices with the further VDD strap, and 41% and 60% by area.
     - Global route of top runs 3e and 4, no overflow, M7 at 3.9% and 3.8%
   * - G5
     - The SRAM grid was said to cross 44 M4 rails of each supply, but the 64x64 macro has 19 VDD and 20 VSS rails and the 128x64 macro 45 of each.
     - minor
     - Made. The counts from the macros' LEF are in the Specification, section Power grid.
     - Sign-off ``macros`` check (every supply pin reaches the grid)
   * - G6
     - The M9 straps, which are the top's supply pins, reach 9 nm past the die at both edges.
     - minor
     - Made. The M9 straps end on the die edge (``-extend_to_boundary``). The grid of the top's floorplan has no supply pin box outside the die.
     - Floorplan of the top, sign-off ``routing`` check
   * - E1
     - A six-cycle router with the reset pool of 8, by the Mesh port rules as first written (count down per flit sent, pulse counted at the next edge), sends its ninth flit in cycle 8 and runs at 1.000, where the documents and the ``stride`` run give 0.800. The rules left out the commit a cycle before the port and the FIFO read that a waiting flit needs.
     - serious
     - Made. The Interface, section Mesh port, gives the commit, the bypass and the FIFO read with their cycles, and the Integration notes give the loop as R + 4 cycles for a flit read from the FIFO and R + 3 for one that bypasses it.
     - ``stride`` (pool phases)
   * - E2
     - Pool 8, R = 5, a busy port and a write of 4 accepted at edge 50: the count moves at edge 53, while the flits of cycles 49 to 53 still have no pulse, so 5 flits are outstanding against a pool of 4. A router that cut its buffer for the gateway to the new pool at the write would overflow.
     - serious
     - Made. A lowered pool comes into force when the flits outstanding fall below it, and the gateway sends nothing until then. The router keeps room for the old pool until the gateway sends again, which a buffer of the largest pool set since reset gives.
     - ``random`` (pool phases) with the router model's overrun check in every run
   * - E3
     - A write of 0x10 has a field of 0 by the rule that bits beyond a register's width are ignored, but "a write of 0 is ignored" could be read on the whole byte. A stored pool of 0 stops the mesh port, and then the store port, until reset.
     - minor
     - Made. The Interface gives the value as ``st_data[3:0]`` and ignores a write whose ``st_data[3:0]`` is 0, whatever bits [7:4] hold.
     - ``config`` (pool phases)
   * - E4
     - A write behind a store that waits for a slice credit takes effect later than three edges after its acceptance, and the testbench cannot see the head of the store input.
     - minor
     - Made. The Interface says when the count moves, and lets a testbench accept either pool until the first cycle after the write in which ``st_ready`` is high with no beat waiting.
     - ``random`` (pool phases), the router model's window for a write
   * - E5
     - A router with R = 6 and a buffer of 8 flits: one passage asked for a pool of at least R + 3 and another for a pool of at most the buffer, so the router could meet neither.
     - minor
     - Made. The Neighbours table asks for a pool no larger than the router's buffer and, for one flit per cycle, at least R + 4.
     - Document change
   * - E6
     - With R = 5 and the pool of 8 the loop through the bypass equals the pool, which the Throughput section's "shorter than its pool" excludes and the Credit pools section's "no longer than" allows.
     - minor
     - Made. Both say "no longer than".
     - Document change
   * - E7
     - The README and the pending row still said that the pool was not changed and that a five-cycle router was required, and the Specification listed ``MESH_CREDITS`` as a package constant only.
     - minor
     - Made. The Specification gives the constant as the register's reset value.
     - Document change
   * - E8
     - No run covered the register: pool 10 with R = 6, a lowering under traffic with the count below zero, the edge at which a write takes effect, writes of 0 and 0x10, and a reset during a change.
     - minor
     - Made. The bench adds pool phases to four of its runs (Specification, section Verification plan).
     - ``config``, ``reset``, ``stride``, ``random``
   * - E9
     - The pool of 8 with a five-cycle router, which the integration notes then accepted, runs at 1.000 only while no flit waits in the staging FIFO. After a stall that leaves flits in it, each credit goes round in R + 4 = 9 cycles, and a probe with credits held for 150 cycles and then returned after 5 measured 0.890 flits per cycle.
     - serious
     - Made. The Integration notes give R + 4 as the least pool for one flit per cycle.
     - ``stride`` (R = 6 with flits waiting, pools 10 and 9)
   * - V1
     - The queue holds A, B and C, and A is picked by age. In its select cycle a store hits D while the search puts D, the oldest entry outside the queue, in the queue's empty place. D enters at age 0 while E, older, stays outside, and a later miss takes D before E.
     - serious
     - Made. The queue is checked in every cycle against the entry written at the last edge, the entry that has just joined it included, so D leaves the queue before a miss can take it (Specification, section Eviction path).
     - ``split`` (lines one tick apart, stores to the next victims among the misses)
   * - V2
     - The model checking section still described the victim picked at the decision after two quiet edges, so the take at lookup and the victim's single-cycle select were not modelled.
     - serious
     - Made. The pipeline model takes the victim at lookup under the new conditions. It counts no ages and takes any valid entry, so oldest-first order rests on the bench (Model checking).
     - ``make model`` (pipeline and victim runs)
   * - V3
     - The Record path spent a credit only at each decision, which a victim does not have. Read as written, ten victims behind a held mesh port overrun the nine record slots.
     - minor
     - Made. A credit is spent at each decision and at each victim take, which never fall in one cycle.
     - ``evict`` (32 victims behind a held mesh port)
   * - V4
     - The Tag CAM's lookup step said that a miss with an empty select register waits.
     - minor
     - Made. The step names the victim under the conditions of the Eviction path.
     - Document change
   * - V5
     - A tick brings the queue's head to ``AGE_LIMIT`` in the cycle before a miss takes it. If the age request were kept, the new line would be evicted by age at once.
     - minor
     - Made. The Specification says that a take clears the age and fill request flags, as at every take.
     - ``evict`` (a tick racing the take)
   * - V6
     - A stream of misses whose victims have 8 nonzero elements needs two packer cycles per record, so it runs at 0.500 stores per cycle, where the Interface promised one.
     - minor
     - Made. The Interface gives the packer's limit, one store per cycle for victims of at most 6 nonzero elements and 0.500 for 7 to 22.
     - ``stride`` (victim phases at 6 and 8 nonzero elements)
   * - V7
     - The rule that a store merges when its lookup falls in its line's decision cycle or earlier has no decision cycle for a victim.
     - minor
     - Made. The Interface gives a victim's decision cycle as the lookup cycle of the store that takes it.
     - ``split`` (stores just before and after a take)
