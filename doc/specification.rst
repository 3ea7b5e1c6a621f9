Specification
=============

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. The chip has 64 of them, one for each tile. The tile writes activation stores of half a line (32 bytes) on the store port. The gateway merges them into 64-byte lines of 32 BF16 elements, drops the zero elements of each line when the line is evicted, and sends the compressed records to the router as 256-bit flits on a credit-based mesh port. The design is built in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C).

A store enters the top level, which decodes configuration beats into its register bank, looks up the destination of every other store in ``DEST_MAP`` and places the store on the distribution bus of the slice that owns its line. The slice matches the line address in its tag CAM and merges the store into a line of its write-combining buffer. A line is later evicted by a flush, by its age, by its written-byte count or as the victim for a store that finds no free entry. The evicted line is read, compressed and packed into flits, which return to the top. The top arbitrates among the four slices, stamps a sequence tag into the head flit of each packet and sends the flits through a staging FIFO to the mesh port.

The ports of both levels, the configuration registers, the record and packet formats, the reset behaviour seen at the ports and the outcome of requests that meet are specified in the Interface.

Levels and names
----------------

The design has two levels. The slice partition is hardened once and placed four times. The top level holds the shared logic and SRAMs in a spine between the slices.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``wcg_top``
   * - Partition (module and sign-off name)
     - ``wcg_slice``, instances ``u_slice0`` to ``u_slice3``
   * - Clock
     - ``clk``, port and SDC clock
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Modes
     - ``func`` and ``shift``
   * - Top port prefixes
     - ``st_`` store port, ``mesh_`` mesh port, ``scan_`` test
   * - Slice port prefixes
     - ``dist_`` store distribution, ``ret_`` flit return, ``cfg_`` settings, ``scan_`` test
   * - Package
     - ``wcg_pkg``, which holds ``LINE_ENTRIES``, ``RECORD_SLOTS``, ``DIST_CREDITS``, ``RET_CREDITS``, ``MESH_CREDITS`` (the reset value of the mesh credit pool register of that name) and the register indices
   * - SRAM wrappers
     - ``wcg_sram_64x64`` (``fakeregfile_64x64``), ``wcg_sram_128x64`` (``fakeregfile_128x64``)
   * - Clock gate wrapper
     - ``wcg_clock_gate`` (``ICGx1_ASAP7_75t_L``)

Lines are spread over the slices by the address interleave given in the Interface, section Lines, ages and eviction. Slice ``k`` receives ``k`` on its ``slice_id`` input, tied in the top, and uses it for the line address bits that its distribution bus does not carry. Slices 0 and 1 form the upper pair and are placed in R0. Slices 2 and 3 form the lower pair and are mirrored about the horizontal axis (MX).

Slice pipeline
--------------

Store path
~~~~~~~~~~

The store path takes one store per cycle in three stages.

1. Input queue. Beats from the slice edge register enter a queue of ``DIST_CREDITS`` entries. A slot is returned to the top on ``dist_credit`` when its beat leaves the queue.
2. Lookup. The line address is compared with every valid entry that is not closing and not in the eviction select register. On a hit the written-byte mask of the entry is updated and its age is cleared. On a miss the lowest free entry is taken together with the lowest free row. When no entry is free, the miss takes the entry in the select register, or with the select register empty the victim under the conditions of section Eviction path, and otherwise it waits. A store with an all-zero byte mask is dropped here. Lookup and update complete in one cycle, so the next store sees the updated CAM without a bypass.
3. Write. The registered row address, data and bit mask go to the four banks of the addressed half. An allocating store writes all eight banks under a full mask, with its unwritten bytes and the other half as zero, so a new line needs no separate clear.

The written-byte count follows the mask one cycle later and is recomputed from the mask of the entry just written, with the popcount split over the lookup and count cycles. This keeps a 32-bit popcount out of the lookup loop. The count and the fill request flag are registered at the end of the cycle after the store's lookup, so the eviction decision sees a filled line two cycles after that lookup.

Each entry holds the fields below. The entries sit behind clock gates whose enables include the local reset, so every entry is cleared by the synchronous reset.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - line address
     - 32
     - ``st_addr[39:8]``, compared at lookup
   * - destination
     - 8
     - From ``DEST_MAP`` when the line is opened
   * - age
     - 6
     - Age ticks since the last hit, saturating
   * - written-byte mask
     - 64
     - One bit per byte of the line
   * - written-byte count
     - 7
     - Set bits of the mask, one cycle behind it
   * - row
     - 6
     - Buffer row of the line
   * - valid, closing
     - 1 each
     - Open line, and line marked by a flush

A lookup stalls the queue in two cases: a miss that finds no free entry, no entry in the select register and no victim ready (see Eviction path), and a flush beat that arrives while an entry of an earlier flush is still closing. The banks have 64 rows. At most ``LINE_ENTRIES`` rows are held by entries, one by the read stage and one by the new line of a miss that takes the selected entry, so a free row is always available when an entry is. The free-row list is a 64-bit vector searched for its lowest set bit. A row taken at an edge leaves the vector one edge later, which keeps the take out of the vector's update path, and it is hidden from the search in between.

A flush beat marks every valid entry closing. A closing entry takes no further stores, so a later store to its address opens a new entry, and the closing line is evicted first. Because a flush waits while any entry of an earlier flush is closing, at most one flush is in progress in a slice. Lines of one address therefore leave in the order in which they were opened.

Eviction path
~~~~~~~~~~~~~

The eviction path can start one line per cycle. A line reaches the record path three cycles after its decision. A victim has no decision cycle and enters at the select stage, in the lookup cycle of the miss that takes it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - Decision
     - One entry is picked from the registered request flags and loaded into the one-hot select register
   * - 1
     - Select
     - The entry's row, mask, line address and destination are loaded into the read registers, and the entry is invalidated at the end of the cycle
   * - 2
     - Read
     - The eight banks are read at the end of the cycle, and the row is back on the free-row list from the next cycle
   * - 3
     - Line
     - Read data, mask, address and destination go to the record path (``line_valid``)

The decision applies the first three eviction rules of the Interface, section Lines, ages and eviction, in their order (closing, age, fill), and takes the lowest entry index among entries of one rule. The victim rule is applied at lookup, below.

The decision reads each entry's closing bit and its age and fill request flags, all of them flops, and masks the request flags with the entry's valid bit. The entry in the select register is left out of the decision, because its bits still show until the end of its select cycle. Its valid and closing bits are cleared at that edge, so an entry is never picked twice for one line. No entry is picked while the record path has no free slot (see Record path).

A store that hits the entry in the decision cycle or earlier writes its bank at the end of the select cycle at the latest, before the read edge, and its mask bits are in the line. A store whose lookup falls in the select cycle would write at the read edge itself, and its mask bits would miss the line, which is invalidated at the end of that cycle. The lookup therefore leaves the selected entry out, and such a store opens a new line (see Model checking, section Results). A waiting miss that finds no free entry takes the selected entry in its select cycle.

The victim is a valid entry of greatest age. The eviction side keeps a victim queue of three entries, oldest first, and a search that gives one result per cycle and takes two cycles for it. The first cycle finds the two oldest of each group of eight entries, among the valid entries outside the queue and the select register, and registers them. The second drops any of them that has joined the queue, been selected, been written or been freed since, takes the oldest of those left, the lower index among equal ages, and puts it in the first empty place of the queue at its end. When both entries of a group are dropped, the group's third is not known, so that cycle puts no entry in the queue. ``LINE_ENTRIES`` must be a multiple of 8 because the search works in groups of eight. An entry leaves the queue when it is written, because its age then starts again at zero, and when it is no longer valid. The queue is checked against the entry written at the last edge in every cycle, so an entry that the search puts in the queue at the same edge at which a store writes it leaves again before it can be taken. Ages grow together and saturate together, so no entry outside the queue is ever older than one inside it. At most one entry is written per cycle, and in a stream of misses a group loses at most the entry that joined the queue at the last edge, so the search refills the queue as fast as the misses take its head.

A store that misses with no free entry takes the head of the queue in its lookup cycle, when the select register is empty, no closing, age or fill request is waiting and a record slot is free. That cycle is the victim's decision and select cycle, and the victim spends a record slot in it. The victim's row, mask, line address and destination are loaded into the read registers at its end, while the entry loads the new line and a free row, and its age and fill request flags are cleared as at every take. The victim is therefore read in the next cycle and leaves the slice as any other line does. A victim is not taken while the select register holds an entry, because the miss takes that entry instead, and not while another rule matches, because that line is picked at the same decision and the miss takes it one cycle later. A free or selected entry loads every store and only its valid bit waits for the hit result, but the victim holds an open line, so its tag, mask and age load only a store that takes it.

The request flags reach the lookup too late to gate the take, so the victim waits on a flag registered at the last edge instead. The flag is computed from each entry's state before the lookup: it is set when an entry outside the select register is closing or being marked by a flush, when its next age reaches ``AGE_LIMIT``, when its next count reaches ``FILL_LIMIT``, and while either limit is 0. It is therefore set in every cycle in which a request is waiting, and sometimes also when a store that restarts the age has removed the request, so a victim can wait one cycle longer than it needs but never takes a line while another rule matches.

Closing lines come first because a flush must finish and because the closing line must leave ahead of the new line of its address. Age comes ahead of fill because a stream of full lines can keep the fill rule matching in every cycle. If fill came first, an aged line would wait as long as that stream lasts, with its stores held back from the destination. With age first, an aged line is taken at the next decision and the full lines are delayed by one cycle for each aged line. The victim rule comes last because it only serves a store that finds no entry. A stream of stores that each miss a full slice runs at one store per cycle, each taking the victim that the queue holds for it.

Record path
~~~~~~~~~~~

The record path holds ``RECORD_SLOTS`` (9) lines, in a line queue of ``RECORD_SLOTS`` - 4 entries and the four compression stages behind it. The eviction side holds one credit per slot and spends one at each decision and at each victim take, which never fall in one cycle. A credit comes back on a registered pulse in the cycle after a line leaves the last stage, so a line always finds room. When the queue is empty and the first stage can take the line, the line bypasses the queue. A stage moves on when the stage after it is empty or is emptying in that cycle, so lines close up behind a stall at the packer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - 1
     - Line, written-byte mask, address, destination and the 32-bit nonzero bitmap
   * - 2
     - For each element, the number of zero elements below it (5 bits), and the count ``n``
   * - 3
     - Elements compacted by 0 to 7 places
   * - 4
     - Elements compacted by 0, 8, 16 or 24 places, which with the header and bitmap lanes form the record

Bit ``i`` of the bitmap is set when element ``i`` has any bit set. Each nonzero element moves down by the number of zero elements below it. Stage 3 takes the low three bits of that number and stage 4 the high two. Both use one-hot selects. In stage 3 position ``i`` takes the element ``j`` places above it whose low shift bits equal ``j``, and in stage 4 the element ``8j`` places above it whose high shift bits equal ``j``. Elements keep their order, so at most one select of a position is set. A position that takes no element becomes all ones, which pads the record past its last element.

Packer
~~~~~~

The packer places one 16-lane chunk of the record per cycle, so a record of 10 + n lanes takes one to three cycles, and a line leaves the last compression stage with its last chunk. The chunk is rotated by the fill register, the number of lanes (0 to 16) waiting in the partial flit, and merged with those lanes. A full flit goes to the slice return register, at most one per cycle. The packer holds while the slice has no return credit.

The fill register updates in one cycle. After the last chunk of a record it holds the lanes that do not make a full flit, ((0 if the record opens a packet, else the fill) + 10 + n) mod 16, with a remainder of 0 kept as 16 while the full flit waits for its tail flag. It becomes 0 when the packet closes with that chunk or with no record placed. A packet starts at lane 0 of a new flit and closes under the rules of the Interface, section Packets. The rest of its last flit is filled with ones.

The last flit of a record is held until the next record shows whether the packet goes on. When no next record is in stage 3 as the last chunk is placed, the packet closes at once with that flit as its tail, so a record that arrives alone does not wait a cycle.

Top pipeline
------------

Store input and configuration decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store port is received by a two-entry skid buffer behind the registered ``st_ready``. Two entries are needed because ``st_ready`` falls one cycle after the buffer stops draining, and the beat taken in that cycle must still find room.

Configuration beats are decoded at the head of the buffer and written into the register bank. Every other store gets its destination from ``DEST_MAP`` and is registered on the distribution bus of its slice, which is placed beside that slice's ``dist_`` pins. Because decode and map lookup happen in port order, a store takes its destination from the map as written before it. ``AGE_LIMIT`` and ``FILL_LIMIT`` are sent to every slice as registered quasi-static ``cfg_`` signals. A prescaler counts ``TICK_PERIOD`` cycles and sends one ``cfg_age_tick`` pulse to all four slices in the same cycle. A ``FLUSH`` write becomes a flush beat for every slice.

Distribution and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a credit counter in the top, which starts at ``DIST_CREDITS``, is decremented for every beat sent and is incremented for every ``dist_credit`` pulse. A store whose slice has no credit waits at the head of the store input, which holds the store port. A flush beat is sent to all four slices in one cycle, so it waits until every slice has a credit and takes one from each.

Return queues
~~~~~~~~~~~~~

The top has one return queue of flops for each slice, placed beside that slice's ``ret_`` pins. Each queue has one entry for every return credit (``RET_CREDITS``), and its entries are written straight from the slice's return register, so the boundary has one register stage on the return side. Every flit taken from a queue sends a ``ret_credit`` pulse from a register.

Injection arbiter
~~~~~~~~~~~~~~~~~

The arbiter grants round robin among the slices whose return queue has a head flit at its front. It holds the grant until the tail flit and chooses the next grant in the tail cycle, so packets follow each other without a gap.

Header builder
~~~~~~~~~~~~~~

The tag SRAM has 64 rows of four 16-bit tags. The tag of destination ``d`` is lane ``d[1:0]`` of row ``d[7:2]``. A head flit reads its row, its tag is stamped into header bits [23:8] and the flit is registered, and the tag plus one is written back under a 16-bit mask. Other flits pass with the same delay. A valid bit for each destination (256 flops), cleared by reset, makes an unwritten tag read as zero, so the SRAM needs no clear.

A row is updated before its SRAM write has happened, and a read issued before that write returns the old row. A head whose row is written to the SRAM at its read edge skips the read, since a row is never read and written in one cycle. A head whose row matches any row that has been updated but is not yet readable from the SRAM takes the row from the newest matching holding register instead of the read data. Each holding register keeps its own row number and contents until its SRAM write has happened. With the write two edges after the read, at most two rows are pending at once, so two holding registers are provided.

A single write-back register is not enough. For heads to rows A, B and A in consecutive cycles (destinations 4, 8 and 4), the second head to row A arrives after the register has been loaded with row B but before the write of row A can be read back. Taking the register then gives destination 4 the tag of destination 8, which sits in the same lane of row B.

Staging FIFO
~~~~~~~~~~~~

The staging FIFO holds 128 flits in four 128x64 SRAMs, one 64-bit quarter of the flit in each, with the head and tail flags in flops. It absorbs flits while the mesh port has no credit, and the arbiter keeps draining the return queues until it is full. When the FIFO is empty and the output register can take a flit, the flit bypasses the FIFO into the output register. Without the bypass the write and the read would add two cycles. A row is read only after its write edge has passed and a full FIFO takes no write, so no row is read and written at one edge.

Mesh port
~~~~~~~~~

The mesh output registers sit at the east edge. A flit leaves when the credit counter is above zero. The counter starts at the reset pool of 8 and counts ``mesh_credit`` pulses after the input register. The router is reset with the gateway, so the counter and the router agree after reset.

The pool is the ``MESH_CREDITS`` register, which the register bank holds at the west end of the spine. Its reset value of 8 is ``MESH_CREDITS`` in ``wcg_pkg``. The mesh port registers the setting once at the east end, because the two ends are about 260 um apart, and keeps a second copy as the pool in force. In the cycle in which the two copies differ, the counter moves by their difference. The counter is five bits wide and signed, so a lowered pool can take it below zero, and a flit is committed only while it is above zero. A write therefore reaches the counter three edges after the register bank decodes it. The count lies between -14 (pool 15 with 15 flits outstanding, lowered to 1) and 15.

Credit pools
------------

No ready signal crosses the slice boundary, and every slice port is registered on both sides. Both boundary interfaces are therefore credit based, and each pool must cover the full loop from spending a credit to being able to spend it again.

.. list-table::
   :header-rows: 1

   * - Loop
     - Stages
     - Length
     - Pool
   * - Distribution
     - top bus register, slice edge register, input queue, lookup, ``dist_credit`` register, top counter
     - about 5 cycles
     - ``DIST_CREDITS``
   * - Return
     - slice return register, top edge register, return queue, arbiter, ``ret_credit`` register, slice counter
     - about 5 cycles
     - ``RET_CREDITS``
   * - Mesh
     - commit, FIFO read, output register, router, ``mesh_credit`` input register, counter
     - router return + 4 cycles, + 3 when the FIFO is bypassed
     - ``MESH_CREDITS`` register

A loop of about five cycles needs five credits to move one beat per cycle with no margin, so each pool has six slots. Every boundary stage that is added later lengthens its loop by one cycle and adds one slot to its pool.

The input queue of a slice has exactly as many entries as the top has distribution credits. When lookup stalls, every credit that the top holds can turn into a beat that is already on its way, and without a ready the slice cannot refuse it. A queue with fewer entries than credits would drop those beats. The return queues follow the same rule for the return credits.

The mesh loop must be no longer than the pool in ``MESH_CREDITS`` for the port to send a flit in every cycle. The gateway's part of it is four cycles for a flit read from the staging FIFO and three for a flit that bypasses it. The rule that relates the pool to the router's return time and buffer is given in the Integration notes, section Mesh credit loop.

Latency budget
--------------

The table follows one line from the eviction decision to its head flit on the mesh port, with no contention and with credits available.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Eviction decision
   * - 1
     - Select, read registers loaded
   * - 2
     - Banks read
   * - 3
     - ``line_valid``, line bypasses the line queue
   * - 4
     - Line and bitmap in stage 1
   * - 5
     - Zero counts in stage 2
   * - 6
     - Compaction by 0 to 7 in stage 3
   * - 7
     - Record in stage 4, first chunk placed
   * - 8
     - Head flit in the slice return register
   * - 9
     - Top return queue
   * - 10
     - Arbiter output
   * - 11
     - Tag SRAM read
   * - 12
     - Stamped head flit registered
   * - 13
     - Mesh output register, FIFO bypassed

The ``latency`` run of the testbench measures 13 cycles. The bound given in the Interface, section Timing seen at the ports, leaves two cycles after cycle 13 for boundary stages added later.

Throughput
----------

Two stores fill a line. At 50% density a line has 16 nonzero elements, so its record is 10 + 16 = 26 lanes and needs two flits of 16 lanes even alone in its packet. The store port brings at most one line every two cycles, so the mesh port must carry one flit per store cycle. Every stage from the packer to the mesh output register therefore passes one flit per cycle without a gap, and no credit loop is longer than its pool, the mesh loop included against the pool in ``MESH_CREDITS``. Coalescing records of one destination in the packer lowers the flit count during bursts.

A stream of whole lines that all fall in one slice (lines 256 bytes apart) puts the full store rate on one distribution loop and the full flit rate on one return loop, which the pool sizes above allow. The testbench measures the rate with one destination, with every line to a different destination, and with the one-slice stream.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Count
     - Size (um)
   * - Write-combining buffer, eight banks per slice
     - ``fakeregfile_64x64``
     - ``wcg_sram_64x64``
     - 32
     - 8.36 x 28.0
   * - Sequence tags, top
     - ``fakeregfile_64x64``
     - ``wcg_sram_64x64``
     - 1
     - 8.36 x 28.0
   * - Staging FIFO, top
     - ``fakeregfile_128x64``
     - ``wcg_sram_128x64``
     - 4
     - 8.36 x 33.6

The design has 37 SRAMs. Every SRAM is instantiated through its wrapper. A read is synchronous, and its data is valid in the cycle after the read edge and undefined otherwise. A read and a write of one row at one edge is illegal. The macros' shipped simulation models do not match their ports, so the project uses its own models, which return X for such a read, and the pipeline model checks that no buffer row or tag row is read and written at one edge (the staging FIFO is outside it, see Staging FIFO). The wrapper holds no assertion, because the sign-off gate simulation starts from random and all-ones states before reset, where any assertion on the macro pins can fire. The internal invariant assertions of the first RTL were taken out for the same reason.

The macros have a typical-only Liberty (218 ps read, 50 ps setup and hold), which is used at every corner with a 10% derate. Every figure that rests on it, such as SRAM path slack, SRAM hold repair and the SRAM clock offset, is an estimate. Every signal pin is on M4 at the macro's left edge, and the supply pins are M4 stripes across the macro. Contents are random at power-up. No function reads a row before writing it, because buffer rows are written in full on allocation, tags are guarded by their valid bits, and FIFO rows are written before they are read.

Clocks, resets and test
-----------------------

The design has one clock, ``clk``, and no divided or second clock. The gateway reset is therefore the only reset, and it acts on both levels together. A slice cannot be reset alone.

``rst_n`` comes from a register in the tile's reset controller. The top registers it once (the first reset stage) and drives its own logic and every slice's ``rst_n`` from that stage. Each level registers it once more (the logic reset), so both levels enter and leave reset in the same cycle. The port valid and ready registers are cleared from the first stage, one cycle ahead of the logic behind them. The timing of reset at the ports and its effect on lines, tags, credits and registers are specified in the Interface, section Reset. No flop has an asynchronous reset, and only flops that need a known value have a synchronous one.

Every flop is a mux-scan flop of the ``SDFHx`` class after synthesis. That flop has only a QN output, so every chain inverts at each flop and the scan shift simulation accounts for the inversion. Each slice has eight chains and the top has eight, stitched after global placement. The chains are ordered on the top's scan ports as given in the Interface, section Top ports.

Clock gating is done only through ``wcg_clock_gate``, on the CAM entries, the pipeline data registers and the return and staging data paths. ``scan_en`` drives the SE pin of every gate, so gated flops shift in ``shift``. The enable of every gate includes the local reset so that synchronous resets act behind it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock period
   * - ``func``
     - 0, by case analysis
     - 1.000 ns
   * - ``shift``
     - 1, by case analysis
     - 10.000 ns

Port timing
-----------

The compute tile and the router are neighbouring tiles, whose clock trees sit at 600 ps. Their registers are clocked 600 ps after the gateway's clock pin at SS, so in ``func`` the store port, ``rst_n`` and the mesh port are timed against the pin with that offset included. The test ports are timed against the mean clock arrival at the gateway's registers. Output hold is repaired with delay cells in the flow.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Setup delay
     - Hold delay at SS
     - Hold delay at TT
     - Hold delay at FF
   * - ``st_valid``, ``st_addr``, ``st_mask``, ``st_data``, ``rst_n`` (in)
     - clock pin
     - 950 ps
     - 600 ps
     - 460 ps
     - 390 ps
   * - ``st_ready`` (out)
     - clock pin
     - -250 ps
     - -600 ps
     - -480 ps
     - -410 ps
   * - ``mesh_credit`` (in)
     - clock pin
     - 1100 ps
     - 600 ps
     - 400 ps
     - 300 ps
   * - ``mesh_valid``, ``mesh_head``, ``mesh_tail``, ``mesh_data`` (out)
     - clock pin
     - -100 ps
     - -600 ps
     - -480 ps
     - -410 ps
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - mean clock arrival at the registers
     - 350 ps
     - 0 ps
     - 0 ps
     - 0 ps

The setup figures follow from each neighbour's share of the path. The compute tile abuts the west edge and takes 350 ps, and the router is farther away and takes 500 ps. A store input launched 600 ps after the pin arrives 350 ps later, at 950 ps, and a credit 500 ps later, at 1100 ps. ``st_ready`` is captured by the tile at 1.6 ns and must arrive 350 ps before that, which is an output delay of -250 ps against the next edge. A flit captured by the router at 1.6 ns must arrive 500 ps before, which gives -100 ps. For hold, an input launched at the neighbour's earliest edge arrives no sooner than that edge, and an output must not change before the neighbour's capture edge of the same cycle.

The neighbouring trees are given at SS only. At TT and FF they are taken to scale as this block's own tree scales between corners. The mean clock arrival at the top's registers in top run 10 is 488.9 ps at SS, 384.3 ps at TT and 326.6 ps at FF, so the tree shrinks to 0.786 of its SS figure at TT and to 0.668 at FF, and the neighbours' edge to 471.6 ps and 400.8 ps. Output hold needs the latest capture edge, so the scaled figure is rounded up to the next multiple of 10 ps, 480 ps at TT and 410 ps at FF. The earliest store launch is rounded down to a multiple of 10 ps and then by 10 ps more, to 460 ps at TT and 390 ps at FF. Both roundings leave room for a later layout whose tree scales a little differently. The credit's earliest launch of 400 ps at TT and 300 ps at FF lies further below the scaled edge. These are assumptions about the neighbouring tiles that chip integration must confirm. In ``shift`` every port has 20% of the period each way, against the mean clock arrival.

Slice port budgets started at 500 ps each way for inputs and outputs, with a minimum of 0. One set is used unchanged for all four instances, so it must cover the worst context of the mirrored slices. It was revised exactly once, from the first flat timing with extracted parasitics, to the set below. The figures before and after are kept in the Slice budget record.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Latest (``func``)
     - Earliest (both modes)
     - ``shift``
   * - Inputs
     - 450 ps
     - -80 ps
     - 25% of the period
   * - Outputs
     - 600 ps
     - -100 ps
     - 25% of the period

A negative earliest figure is time past the instance's mean register clock for which the slice holds a port path, because the top's registers at the other end are clocked apart from the slice's. The scan ports (``scan_en``, ``scan_in``, ``scan_out``) keep an earliest figure of 0, since the top holds ``scan_en`` constant in each mode.

Size
----

The requirements estimate a slice at about 27,000 cells and the top's own logic at about 15,000, which gives about 123,000 cells for the placed design. The limit of each level, its planned count, is twice its estimate. The measured sizes below are those of the released layouts, slice run 6 and top run 10, and are well above the estimates for the reasons given in this section. The current RTL takes the victim at lookup, which gives the slice 47,376 cells at synthesis (slice run 8), 3,886 more than slice run 6: the eviction select grows from 2,001 to 3,721 cells with the victim queue and its search, and each CAM entry from 482 to 567 cells with the hold of its tag and mask. The tables below stay those of the released layouts until the new layouts are measured. Counts are of standard cells. Macros are left out, and so are taps, tie cells and fill in the layout counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Limit
     - Synthesized
     - Placed and routed
   * - Slice
     - 27,000
     - 54,000
     - 43,490
     - 58,380
   * - Top, own cells
     - 15,000
     - 30,000
     - 26,343
     - 41,110
   * - Design, four slices and the top
     - 123,000
     - 246,000
     - 200,303
     - 274,630

Sign-off holds each synthesized netlist, without its buffers, inverters and tie cells, to 1.5 times its limit, which is 81,000 cells for the slice and 45,000 for the top. The two netlists hold 35,986 and 21,090 such cells, and at synthesis both levels are also below the limit itself. No limit applies to the cells that layout adds, so the top's 41,110 placed cells break no limit.

``LINE_ENTRIES`` may be 24 to 48. The first synthesis gave 55,843 slice cells at 32 entries, so ``LINE_ENTRIES`` is 24, the value in that range nearest to the estimate. With the frozen RTL a slice has 48,916 cells at 32 entries, 5,426 more than at 24.

Cells at synthesis
~~~~~~~~~~~~~~~~~~

Each level is synthesized with its hierarchy kept down to the clock gate wrappers, so the synthesis statistics give every unit its own count, and the units add up to the level's total. The figures are from synthesis with the flow's settings (Size count, run 1). Flip-flops are counted before scan replacement, which rebuilds each one as the scan flop of the same drive and adds no cell.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Instance
     - Cells
     - Flip-flops
   * - Edge registers and reset
     - ``wcg_slice``
     - 715
     - 350
   * - Input queue
     - ``u_in_queue``
     - 3,837
     - 2,040
   * - Tag CAM entries (24)
     - ``u_tag_cam/g_entry``
     - 11,570
     - 3,048
   * - Tag CAM match, pick and field selection
     - ``u_tag_cam``
     - 3,829
     - 75
   * - Free-row list
     - ``u_free_rows``
     - 615
     - 71
   * - Eviction select
     - ``u_evict_select``
     - 2,001
     - 299
   * - Line buffer write and read path
     - ``u_line_buffer``
     - 1,171
     - 297
   * - Line queue (five record slots)
     - ``u_record_path/u_queue``
     - 6,130
     - 3,106
   * - Compressor
     - ``u_record_path/u_compress``
     - 8,907
     - 2,866
   * - Packer
     - ``u_record_path/u_pack``
     - 4,707
     - 566
   * - Record path control
     - ``u_record_path``
     - 8
     - 1
   * - Slice
     -
     - 43,490
     - 12,719

.. list-table::
   :header-rows: 1

   * - Top unit
     - Instance
     - Cells
     - Flip-flops
   * - Store input
     - ``u_store_in``
     - 2,892
     - 649
   * - Register bank
     - ``u_reg_bank``
     - 1,577
     - 564
   * - Distribution ports (four)
     - ``u_dist_port0`` to ``u_dist_port3``
     - 2,756
     - 1,336
   * - Return queues (four)
     - ``u_ret_queue0`` to ``u_ret_queue3``
     - 11,356
     - 6,256
   * - Injection arbiter
     - ``u_inject_arb``
     - 1,308
     - 272
   * - Header builder
     - ``u_header_builder``
     - 3,642
     - 918
   * - Staging FIFO
     - ``u_stage_fifo``
     - 2,246
     - 281
   * - Mesh port
     - ``u_mesh_port``
     - 552
     - 264
   * - Reset and tie cells
     - ``wcg_top``
     - 14
     - 2
   * - Top
     -
     - 26,343
     - 10,542

Synthesized flat, the top has 26,110 cells, 233 fewer, because the mapper can then merge inverters on flip-flop outputs into the logic of the next module. No flat figure exists for the slice (Size count, run 1).

Cells added in layout
~~~~~~~~~~~~~~~~~~~~~

The slice's timing-driven global placement removes the buffers of synthesis and buffers the design again, and the clock tree, the port delay cells and hold repair follow. The slice's figures are from its databases rebuilt from an empty build folder at commit 593f305, which match every count that slice run 6 records (43,490 synthesized, 1,218 port delay cells on the tree, 1,477 hold cells at global route and 58,380 in all). They are detailed in Size count, run 1.

.. list-table::
   :header-rows: 1

   * - Slice cells added or removed
     - Instance names
     - Cells
   * - Synthesis buffers, removed
     - synthesis names
     - -2,651
   * - Tie cells, counted at synthesis only
     - synthesis names
     - -2
   * - Port buffers
     - ``input*``, ``output*``
     - 610
   * - Design repair (slew, capacitance, fanout, long wires)
     - ``place*``, ``wire*``, ``load_slew*``, ``rebuffer*``
     - 1,340
   * - Scan enable tree and scan output buffers
     - ``scan_enable_*``, ``scan_out_buffer_*``
     - 473
   * - Clock tree buffers
     - ``clkbuf_*``, ``delaybuf_*``, ``bank_clkbuf_*``
     - 1,571
   * - Clock tree dummy loads
     - ``clkload*``
     - 1,072
   * - Port delay cells
     - ``port_delay_*``
     - 1,213
   * - Hold repair, after the tree and at global route
     - ``hold*``
     - 11,264
   * - Change in all
     -
     - 14,890

The final slice also holds 1,679 taps, 27 tie cells and 50,690 fill and decap cells, none of which is counted. Of the hold cells, 8,383 lie on paths that end at a scan input, because a scan shift path runs from one flip-flop's output straight to the next one's scan input.

The top keeps the buffers of its synthesis, because its global placement is not timing driven. Its figures are from its databases rebuilt in ``build/top`` after the slice, whose count at global route equals that of top run 10's final database. The routed top's count was not taken, since its route had not ended (Size count, run 1).

.. list-table::
   :header-rows: 1

   * - Top cells added or removed
     - Instance names
     - Cells
   * - Tie cells, counted at synthesis only
     - synthesis names
     - -3
   * - Port buffers
     - ``input*``, ``output*``
     - 651
   * - Design repair (slew, capacitance, fanout, long wires)
     - ``wire*``, ``load_slew*``, ``rebuffer*``
     - 2,110
   * - Clock tree buffers of the stock builder
     - ``clkbuf_*``, ``delaybuf_*``
     - 1,305
   * - Clock tree dummy loads
     - ``clkload*``
     - 762
   * - Clock tree hooks (balance, trunk, slice pins, SRAM taps)
     - ``clock_*``, ``slice_clock_*``, ``spine_clock_root``, ``sram_clock_buffer_*``
     - 654
   * - Hold repair, after the tree and at global route
     - ``hold*``
     - 9,288
   * - Change in all
     -
     - 14,767

The top also holds 2,885 taps and 264 tie cells, which are not counted. Of its hold cells, 6,637 lie on paths that end at a scan input.

Why the sizes exceed the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesized slice is 1.61 times its estimate. It holds 12,719 flip-flops, 4,056 inverters on flip-flop outputs, 2,651 buffers, 85 clock gates, 2 tie cells and 23,977 other logic cells. The flip-flops and their inverters alone come to 16,775 cells, 62% of the estimate.

- CAM entries. The estimate took 350 cells for an entry. An entry stores 127 bits (line address, destination, age, written-byte mask, count, row and four state bits), and its own module has 483 cells, of which 127 are flip-flops and 134 inverters. The CAM's match, pick and field selection adds 126 cells for each entry and the eviction select 73, so an entry costs about 680 cells. The 24 entries with their CAM logic come to 15,399 cells, against 8,400 at the estimate's rate.
- Wide registers. 9,225 flip-flops hold beats, lines and flits: six 331-bit beats in the input queue (2,040), five 618-bit lines in the line queue (3,106), the compressor's stage registers (2,866), the packer's registers (566), the edge registers (350) and the line buffer's registers (297). The line queue holds the record slots beyond the compressor's four stages, and takes 6,130 cells with its selection.
- Inverted flip-flop outputs. ASAP7's scan flop has only an inverted output, so synthesis maps every register to the flip-flop that has the same output (``DFFHQNx1``), and 4,056 inverters restore a true output on 4,030 flip-flops.
- Datapath logic. The compressor takes 6,037 cells besides its flip-flops and clock gates for the zero test, the prefix sums and the five compaction stages of a 512-bit line, about 2.4 cells for each bit and stage. The packer takes 4,124 to pick a 256-bit chunk of the record, rotate it by 0 to 15 lanes in two four-way stages and merge it with the partial flit, about 16 cells for each flit bit.
- Synthesis buffers. Synthesis places 2,651 buffers, which layout removes again.

The top is 1.76 times its estimate. Its 10,542 flip-flops and the 3,584 or more inverters on their outputs come to 94% of the estimate. The four return queues hold six 258-bit flits each in flip-flops and take 11,356 cells, 43% of the top, and the distribution and mesh ports are registers with an inverter on almost every output.

In layout the slice grows by 34% and the top by 56%, in both cases mostly through hold repair, of which about three quarters lies on scan shift paths. Both placed counts are above the limits, which bound synthesis only.

Floorplan
---------

Slice
~~~~~

The slice is sized at 50% utilization, counted as standard cells after scan plus macros over the slice core. The low figure leaves room for the wiring of the compaction network and the packer rotator. At 24 line entries the cells after scan and global placement and the banks come to 9,519 um2, so the core is 145.152 x 131.22 um and the die 147.312 x 133.38 um, on whole sites and double rows, at 49.9% (the floorplan check in CI).

The first estimate of 5,000 um2 of cells gave about 125 x 112 um, but the first synthesis gave 7,877 um2 of cells. With 956 um2 more for the scan flops (a scan flop is 1.35 um wide against 1.08 um for a plain one) and 1,873 um2 of banks, the slice held 10,706 um2 at 32 line entries, which filled half of a 153.36 x 138.24 um core (die 155.52 x 140.40 um). The first routed run used that earlier die.

The eight banks form one row along the north edge. They stand in four pairs, each pair placed FN then N so that the pins of both macros face a shared channel. The input queue and the CAM sit at the west part of the south edge, the compressor under the banks, and the packer and return register at the east part of the south edge. Every slice port is on the south edge, which faces the spine, with the ``dist_`` pins in the west half, the ``ret_`` pins in the east half and ``clk`` in the middle. Slices route on M1 to M6 and have their supply pins on M6.

Top
~~~

The slices sit in a 2x2 with the spine between the upper and the lower pair. The lower pair is mirrored, so the south edge of every slice faces the spine. The plain channel between the left and right slices is 12 um wide and holds no cells. The spine is 70 um high across the full width. It was first planned at 50 um, which fits the 33.6 um FIFO macros with their halos, but global routing then left about 660 horizontal tracks short at the SRAM row, where the distribution buses of the east slices, the return flits of the west slices and the staging traffic cross between macros that block M1 to M4 and slice abstracts that block every layer below M7. At 70 um it converged with no overflow (Top route, run 1). The die width is twice the slice width plus the channel, and the die height is twice the slice height plus the spine, on whole sites and rows. With the slice die for 24 line entries (147.312 x 133.38 um) this gives about 306.6 x 336.8 um, which is close to 1:1. The first top runs used the earlier slice die for 32 line entries (155.52 x 140.40 um), which gave:

- W = 2 x 155.52 + 12 = 323.08 um,
- H = 2 x 140.40 + 70 = 350.80 um, rounded up to 351.00 um on whole rows,

also close to 1:1 (113,402 um2).

From the west, the spine holds the store input and the register bank, and then, beside each slice's pins, that slice's distribution register and return queue. The four FIFO macros stand as two facing pairs astride the channel column, with the tag SRAM, the arbiter and the header builder beside them. The mesh output registers sit at the east edge. The store and scan ports are on the west edge and the mesh ports on the east edge, within the spine height where they fit and spread along the edge where they do not. ``clk`` enters the west edge on the spine centre line. The top routes signals on M1 to M7 over the whole die and carries power on M8 and M9.

Power grid
----------

The slice grid has M1 and M2 rails, M5 and M6 straps and M4 to M5 connections over each bank. The top grid repeats the rails and the M5 and M6 straps in the spine, joins them and the slices' M6 pins to M7 straps over the whole die, and has M8 and M9 meshes above. The static IR drop limit is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - IR drop share per rail
   * - Slice
     - its M6 supply pins
     - 1.0%
   * - Top
     - bump points on M9, each rail on a 40 um grid offset 20 um from the other
     - 2.0%

Analysis takes 3 mW for each 64x64 macro and 5 mW for each 128x64 macro. The sign-off adds them to each macro's own Liberty power at the workload (about 5.5 mW), so a staging FIFO SRAM draws 10.5 mW and the tag SRAM 8.5 mW. A slice draws 76.6 mW (slice route 2 sign-off), of which its eight banks draw 68.2 mW, and the top draws 70.4 mW of its own (top route 2 sign-off), 19.8 mW in its cells and the rest in its five SRAMs. The top therefore carries 376.8 mW, or 538 mA on each rail at the 0.7 V of the typical corner at which the drop is analysed. The top's share is then 14.0 mV per rail. These figures are estimates.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width
     - Pitch of each rail
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on the spine's rows
   * - M5
     - 0.12 um
     - 5.4 um, and 1.35 um over each SRAM
     - spine
   * - M6
     - 0.288 um
     - 5.4 um
     - spine
   * - M7
     - 0.544 um
     - 2.6552 um
     - whole die, in VSS and VDD pairs 0.48 um apart, and over the slices a further VDD strap midway between the pairs
   * - M8
     - 2.0 um
     - 6.0 um
     - whole die, VSS and VDD alternating every 3.0 um
   * - M9
     - 2.0 um
     - 8.0 um
     - whole die, VSS on 2 + 8k um and VDD on 6 + 8k um, ending on the die edge

Vias join every crossing of straps of one rail. The M6 to M7 arrays, over the spine's straps and over every M6 pin rail of the slices, have a cut pitch of 0.078 um (4 by 7 cuts at each crossing, 0.293 ohm), and the M7 to M8 and M8 to M9 arrays 0.114 um, because the default arrays break the deck's via spacing. Over each SRAM, six M5 pairs cross its M4 rails with a two-cut via at every crossing and join the M6 straps above. The 64x64 macro has 19 VDD and 20 VSS rails, the 128x64 macro 45 of each. The SRAM grid keeps the core grid only 0.5 um away, so that the core's M5 straps still reach the rails of the rows beside the macros. The M9 straps are the top's supply pins and end on the die edge.

The sign-off's IR check draws each slice at the middle of each of its 25 M6 pin rails of each supply (0.288 um wide, 1.32 ohm/um), so its 109 mA on each rail gathers on its vertical centre line. This is called the even model below. Every strap that feeds a slice must reach that line. The M7 pairs therefore repeat exactly 60 times across one slice and the channel ((147.312 + 12) / 60 = 2.6552 um), and one pair stands astride the centre line of every slice, VSS 0.512 um to its west and VDD 0.512 um to its east. A VSS pin rail is then fed from 0.512 um on one side and 2.143 um on the other, each path through a V6 array, which is 0.74 ohm in parallel, so its 4.4 mA drops about 3.2 mV there. A VDD pin rail also has the further VDD strap 1.328 um to its west, which gives 0.66 ohm and about 2.9 mV.

In the slice itself the current is not drawn evenly. The banks stand in a 28 um row along the slice's die-edge side, which is the north edge of the die for ``u_slice0`` and ``u_slice1`` and the south edge for the mirrored ``u_slice2`` and ``u_slice3``. The nearest rows of VDD bumps lie at y = 30 um and y = 310 um. The south bank rows (y = 1.7 to 29.7 um) are therefore fed from the north only, and the banks beyond the outer VDD bump columns (x = 30 and 270 um) from further away still. An analysis that lays each slice out in the top from its own placed database, so that every bank and cell draws where it stands, is called the placed model below. With the pairs alone it dropped 22.9 mV (3.27%) of VDD at the pin rails over ``u_slice3``'s east banks, against 12.1 mV at the same slice in the even model. The further VDD strap in each period over the slices brings the placed model within the top's share. It is laid by a macro grid, which covers the whole slice, so it runs over the whole slice and not only over the bank row. The slices' signal pins are on their spine edges, so the top has little reason to lay a wire over a slice. With the strap, about 80% of the M7 tracks over the slices are blocked and 54% in the spine and the channel, because a signal wire must keep 0.072 um from a strap. By area the pairs cover 41% of M7 and the three straps over the slices 60%. In top route 2 the top's signals used about 3% of the M7 tracks, and with the further VDD strap global routing in top runs 3e and 4 used 3.9% and 3.8% of M7 with no overflow. Detailed routing has not yet ended on that grid (Top run 4).

M8 and M9 carry the current from the bumps to the slices and to the spine. The deck allows at most 2.0 um of width on either layer and asks 1.0 um between long edges, so both are meshes of 2.0 um straps. On M8 each rail holds a third of the layer (1.2 ohm/sq across the die). On M9 the pitch of 8 um for each rail divides the 40 um bump pitch an odd number of times, so that every bump of each rail lies on a strap of its own rail. In the even model the VDD bumps lie 3.0 to 3.7 um from the slices' centre lines, but the VSS bumps 16.3 to 23.7 um, so VSS is the worse rail there. Its line current of 0.82 mA per um of centre line crosses about 9.6 um of M8 in effect (the two sides in parallel), which gives about 9.5 mV. In the placed model the VSS bumps at y = 10 um and y = 330 um lie inside the bank rows, and VDD is the worse rail.

Each bump is fed in the analysis as a 1.6 um square on its M9 strap, as in the sign-off. A bump's landing is wider than that, so the point model overstates the spreading around each bump. The top meets its share with the point model, so the bump sources are kept as they are. With the pairs alone and the even model, fed over a 10 um landing, the grid dropped 8.2 mV (1.17%) on VDD and 11.6 mV (1.66%) on VSS.

Expected drop
~~~~~~~~~~~~~

The figures below rest on the estimated macro power and are estimates. They are from OpenROAD's analyze_power_grid on the placed top with the sign-off's layer resistances and bump points, the slices and SRAMs at the power above, and the top's cells at 19.8 mW spread over them by area (``make ir-top`` and ``make ir-top-even``). M8 and M9, to which the platform's RC file gives no resistance, take M7's 0.40 ohm/sq. With this the even model repeats the earlier analysis of the pairs alone (12.1 mV on VDD, 13.3 mV on VSS) to within 0.1 mV. In the placed model each bank draws 8.525 mW and the rest of a slice's power is spread over its cells by area. Both levels are taken at placement (``3_place.odb`` of the runs that followed commit 5f5914b), so neither has its clock tree or hold buffers yet. The top route 2 figures are from its sign-off run (top's own power only) and from the same analysis of its database with the slices' power added.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top route 2, sign-off
     - Top route 2, slices counted
     - Pairs alone, even model
     - Pairs alone, placed model
     - This grid, even model
     - This grid, placed model
   * - VDD
     - 43.4 mV (6.20%)
     - 45.8 mV (6.55%)
     - 12.1 mV (1.73%)
     - 22.9 mV (3.27%)
     - 9.4 mV (1.34%)
     - 12.3 mV (1.75%)
   * - VSS
     - 40.4 mV (5.77%)
     - 48.4 mV (6.92%)
     - 13.4 mV (1.91%)
     - 9.3 mV (1.32%)
     - 13.4 mV (1.92%)
     - 9.3 mV (1.32%)

With this grid the worst point of the placed model is on VDD at the M6 pin rails over ``u_slice3``'s south-east bank (295.4, 7.2 um), and that of the even model is on VSS at ``u_slice0``'s pins. In the placed model the pin rails over the other slices drop 10.3 to 11.2 mV of VDD, the staging FIFO SRAMs at most 9.2 mV and the top's cells 7.1 mV. In the even model the slices' pins drop 8.6 to 9.0 mV of VDD. ``make ir-top-bad`` runs the placed model on VDD with the pairs alone and must fail at ``u_slice3``.

The sign-off's IR check is the even model, so it does not see the bank rows. The placed model is the project's own check of them. The placed model also gives the drop of both levels at the slices' cells and banks directly, with the slice's grid fed from the top's straps rather than at the middle of its pin rails. With this grid that drop is at most 16.4 mV (2.35%) of VDD, at ``u_slice3``'s south-east bank, and 13.6 mV (1.94%) of VSS, against 3%.

In top route 2 the drop to the lane 2 FIFO SRAM built up on every level. Along its worst VDD path it was 10.8 mV on M8, 10.9 mV on M7, 11.3 mV on M6 and 7.8 mV in the vias and rails from M6 down to its M4 pins. With the pairs alone, about 9 mV of its 11 mV lay between the bumps and the M9 straps over it, and the rest was shared by the levels below.

``make ir-instances`` adds each slice's own worst drop from its sign-off run to the top's drop at its pins in the top's sign-off run, and holds every slice, SRAM and the top's cells to 3% on each rail. It fails when the power that the top's sign-off configuration gives each slice differs by more than 0.05 mW from the power in the slice's own sign-off report, or when that report is missing or its power check has not passed. With this grid the worst in the even model is ``u_slice0`` on VSS, 5.1 mV inside the slice (slice route 2 sign-off) and 13.4 mV at the top, 2.65% in all.

Clock tree
----------

The top's tree starts with a trunk of buffers from the west clock port along the spine to a centre tap midway between the two slice columns, and the port's net has no other load. From the centre tap the slice tree runs to one buffer on the spine's centre line in each column, and from there to one buffer beside each slice clock pin, so that every slice pin is reached through the same three buffers and wires of the same length. The spine's flops and clock gates are on a register tree of their own, which leaves the trunk at the station nearest to its roots. Groups of that tree, behind one clock gate or on one leaf net, whose registers come more than half a buffer after the 98th percentile of the spine's register arrivals move to an earlier tap of the tree behind the same clock gate (or behind none, for a free-running group), and groups whose latest register comes more than half a buffer before it get a buffer each, a round at a time (four rounds on the gates and four on the leaf nets). Every buffer of the tree is BUFx12 in SLVT, as in the slice. On the same global routes of top run 6, SLVT buffers in place of LVT ones put the slice pins 44 ps earlier and the spine's registers 70 to 81 ps earlier, and the insertion limit could not be met with LVT.

A slice's registers are clocked at its clock pin's arrival plus the slice's own insertion. The top takes that insertion from the slice's own clock report, as the earliest and the latest late arrival of its registers at SS: the report of the routed slice, or, before it is routed, the report from its global route or its clock tree with estimated parasitics. The reports before routing put the slice's registers later than the routed one (slice run 6: 13 ps on the tree and 22 ps on global routes), so the top is built for sign-off only on the routed slice's report. The top's clock tree stops with an error when no such report exists. The slice's timing view gives its earliest and latest clock tree path only for the other corners' reports, and these lie about 25 ps early against flat timing. Delay buffers in front of the spine's branch, or in front of the slice tree, bring the middle of the spine flops' spread to the middle of the slice registers' spread, and the slices are never delayed past 585 ps. Every clock net that feeds only buffers and spans 40 um or more, which covers the trunk, the slice tree and the upper levels of the spine's register tree, is routed at double spacing on the clock layers (M4 to M7), ahead of the signal nets. Its width stays the default, because M2 to M7 take rectangles only and a wider wire meets the default vias in a shape that the rule forbids (Top run 5). The slice pins and the two branches are balanced again on the first global route, because placement estimates cannot show how far the router carries a net around the spine's buses. That balance stops once the early pin has overtaken the late one. The flow's own global route, which routes every net again after that, moved the slice pins 12.4 ps apart in top run 6, so the pins are balanced once more after it, inside an incremental route, on the routes that detailed routing follows.

The SRAM clock pins are taken off the macro tree and hung on the register tree about 25 ps ahead of its mean (Design review, row R13). This removes most of the hold buffers that the 50 ps SRAM hold would need on the roughly 1,100 SRAM inputs of each slice. Hold buffers are still expected at FF. The mesh and store port registers are kept within 50 ps of the mean arrival.

Inside a slice, the stock builder's tree is balanced again by the slice's tree hook, before the banks are hung on it and the constraints are read. The builder's delay chains lose one buffer for each 20 ps by which their registers' mean stands after the mean of all registers. Then each clock gate, and each leaf buffer of the free-running register tree, whose registers stand more than 6 ps from the mean moves to the tap of the free-running tree that brings it nearest the mean, the furthest first. A pass of moves is kept only if the registers' spread narrows, and a leaf buffer moves only between taps of the free-running tree, so no register changes its clock gate. Units still more than a buffer early get a buffer in front of them. Each bank then gets a clock buffer of its own, hung on the tap that brings it 25 ps ahead of the register mean, and a bank that the taps leave more than 8 ps before that target gets a buffer in front of its own. A free-running register whose input has less than 20 ps of setup at SS before repair gets up to two clock buffers of its own (useful skew), as long as the paths that it starts keep that slack plus a buffer and its clock stays before the latest register's. In slice run 8, with an earlier balance of the clock gates alone, the slice's skew was 85.4 ps on global routes; slice run 9 is given in its run record.

The measured clock figures in this section include SRAM clock pins timed with the typical-only SRAM Liberty (see Memories), so they are estimates. Skew across levels is the spread of the late arrivals at the slow corner over every flop and SRAM clock pin of both levels, and its 100 ps are shared out as in the table. The slice's own tree is taken at its limit of 80 ps, since slice route 2 measured 72.0 to 79.6 ps, and the four slice clock pins may differ by 10 ps, so the registers of all four slices lie in a window of 90 ps. The spine's flops and SRAMs must lie inside that window. With a spread of at most 55 ps on global routes, the middle of the spine's spread may then stand up to 10 ps from the middle of the window. An SRAM is hung 25 ps ahead of the spine registers' mean but never before the earliest spine register, so the SRAMs widen nothing and the offset of design review R13 is kept. Routing then moves each end of the spine's spread by about 9 ps (top route 2, from global routes to extracted wires), which gives 91.8 ps in all. A slice faster than its limit gives margin back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan
   * - Port to each slice clock pin
     -
     - set by the centring, about 270 ps
   * - Spread of the four slice clock pins
     -
     - 10 ps
   * - Slice clock pin to its sinks
     - 350 ps
     - 280 ps
   * - Skew inside a slice
     - 80 ps
     - 80 ps
   * - Spread of the spine's flops, on global routes
     -
     - 55 ps
   * - Middle of the spine's flops from the middle of the slice registers
     -
     - 10 ps
   * - SRAM clock pins ahead of the spine registers' mean
     -
     - 25 ps, never before the earliest spine register
   * - Port to every flop and SRAM clock pin
     - 600 ps
     - about 550 ps
   * - Skew across levels
     - 100 ps
     - 92 ps

Verification plan
-----------------

Line ownership and the sequence tags are checked with two Murphi models, a line protocol model and a pipeline model, before the lookup and eviction RTL is written. ``make model`` runs both outside CI. Their sizes, properties and limits, and the testbench case made from each counterexample, are given in Model checking.

The reference model is a SystemVerilog package, ``wcg_ref_pkg``, written from this document and the Interface. The self-checking testbench drives ``wcg_top``, parses every packet to its end with a receiver model, checks every record against the reference model and fails on any handshake during reset. It is written independently of the RTL. Its runs are selected by ``+test`` and take less than 40 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Sustained whole-line stores at 50% density, with one destination and with every line to a different one, with each mesh credit returned five cycles after its flit. Measures the store rate and gives the activity for power.
   * - ``latency``
     - A line completed to ``FILL_LIMIT`` in a quiet gateway, in every slice at 0, 16 and 32 nonzero elements. Measures the eviction latency.
   * - ``merge``
     - Partial masks, stores to one line in consecutive cycles, a zero over a nonzero, negative zero, all-zero-mask stores, configuration beats among stores, and in every slice a store in each of the four cycles after the filling store, one of them in the line's select cycle, with both records of the line checked.
   * - ``split``
     - A line split by age, victim, flush and fill between its two halves, and victims taken strictly oldest first over all 24 entries of every slice. Lines opened one tick apart, taken by a stream of misses with stores to the next victims among them, and stores just before and after a take.
   * - ``flush``
     - Flushes among stores, flushes with stores between them while the mesh is stalled, a second flush waiting behind full input queues, mesh credit starvation and recovery, and in every slice a flush of 24 short lines to different destinations whose 24 one-flit packets must leave in 24 consecutive cycles.
   * - ``evict``
     - Age windows checked at both ends in every entry of every slice, ages held at 63, fill limits, victims, and aged lines under a stream of full lines. 32 victims behind a held mesh port, and a tick that brings the oldest line to ``AGE_LIMIT`` in the cycle before a miss takes it.
   * - ``config``
     - Writes to every register, byte enables, ``DEST_MAP`` and ``MAP_SHIFT`` changes between stores, fill limits on both sides of the line's byte count.
   * - ``reset``
     - Resets of one, three and nine cycles in mid traffic and in mid packet, a store in the first cycle after reset, credits during reset, tags starting at 0 after reset.
   * - ``packets``
     - Back-to-back packets to one destination, to the four destinations of one tag row and to rows A, B and A, records to destinations 1, 2 and 2 in consecutive cycles, long records of 23 to 32 nonzero elements, records of every slice, and whole lines of 16 nonzero elements to destinations 1, 1 and 2 stored back to back in each slice.
   * - ``stride``
     - A one-slice stream of whole lines 256 bytes apart at one store per cycle, with the five-cycle credit return. Then a stream with a six-cycle credit return, whose mesh rate must be within 0.005 of the rate given in the Interface, section Timing seen at the ports. Then the victim phases, with a three-cycle credit return: stores that each open a new line on a full slice, for one slice, for two slices alternating and with a hit between misses, each at one store per cycle, and victims of 6 and 8 nonzero elements at 1.000 and 0.500 stores per cycle. The phases also run alone as ``victims`` outside sign-off.
   * - ``random``
     - Random stores, configuration writes and flushes over all slices with random credit delays, in two runs with seeds 1 and 2.

The reference model holds the ``MESH_CREDITS`` register, and four of the runs end with the pool phases below. The router model checks in every run that no flit arrives with more flits outstanding than the pool in force (Interface, section Mesh port).

.. list-table::
   :header-rows: 1

   * - Run
     - Pool phases
   * - ``config``
     - The reset pool of 8 against a router that holds its credits, writes of 1, 15, 0 and 0x10, and a write with ``st_mask[0]`` clear.
   * - ``reset``
     - A ``MESH_CREDITS`` write in the first cycle after reset, and a reset in the middle of a pool change, which restores 8.
   * - ``stride``
     - A six-cycle router with flits waiting in the staging FIFO: pool 10 must give one flit per cycle, pool 9 0.900 and the store rate 1.000 with pool 10. A router of eight cycles with pools 12 and 11, a pool of 1 and a pool of 15.
   * - ``random``
     - Pool writes in mid traffic, raising and lowering, one in a cycle with a flit committed and a credit counted.

The sign-off command draws mutants over the RTL and requires the bench to catch them. Six mutants that survive the current draws cannot be reached from the ports, and no test is written for them:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no port-level test reaches it
   * - ``wcg_header_builder``, ``written_valid``
     - Reset value stuck at 1
     - The register is reloaded from ``pending_valid``, which the same reset clears, at the first edge after reset, before any head can reach the lookup stage.
   * - ``wcg_slice``, ``u_beat_gate``
     - Enable stuck at 1
     - The top's distribution registers change only when a beat is sent, so reloading the slice's edge registers in every cycle gives the same values whenever a beat is taken.
   * - ``wcg_pack``, last chunk compare
     - ``record_last_chunk == 2`` stuck at 1
     - The packer reaches chunk 2 only for a record of 33 to 42 lanes, whose last chunk is 2, so the compare is true wherever it is read.
   * - ``wcg_tag_cam``, write request of the line buffer
     - ``allocate_ok`` stuck at 1 in ``hit_any || allocate_ok``
     - A miss that finds no entry then writes its store into the lowest free row, which no entry holds and no read reaches, and the allocation that later takes the row writes it in full.
   * - ``wcg_tag_cam``, queue pop
     - ``!head_flush`` stuck at 1
     - A flush beat carries the ``FLUSH`` write's mask, whose bit 0 is always set, so a flush beat never has the empty mask that the term guards against.
   * - ``wcg_line_buffer``, ``write_valid_q``
     - Reset lost
     - A write in flight at reset lands one cycle later in a row that reset has just freed, no read happens in that cycle, and every row is written in full when it is next allocated.

The design is signed off by the ``signoff`` command at both levels, configured for each hardened partition and the top. The project's own scripts cover the rest: a scan shift simulation through every chain, a four-state run in Icarus in which no control output is unknown after reset, flat timing across both levels with extracted parasitics, a check of the placed floorplan against the floorplan and scan targets, and a clock report of insertion delay and skew per instance and at the top. The gate-level bench runs the testbench on the netlists from random and all-ones starting states.
