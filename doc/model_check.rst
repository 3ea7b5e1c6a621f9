Model checking
==============

Line ownership in a slice and the sequence tags of the header builder are checked with two Murphi models before their RTL is written. Both are compiled with rumur and run by ``make -C model``. Each model is cut to the smallest size at which requests collide: two line entries, three buffer rows and two line addresses, and three addresses where a miss must find every entry open.

Line protocol model
-------------------

``model/line_protocol.m`` treats the slice as three parties that exchange messages. The store side sends stores and flush beats into the input queue and receives its credits back. The lookup side owns the tag CAM and the free-row list. The eviction side selects entries, reads their rows and returns each row to the free list. The messages are the queued beats, the credit returns, the victim request and victim grant, the read requests and the row returns. A message that arrives in a state that does not expect it is an error: a credit beyond the queue depth, a store at lookup that is not queued, a victim grant while no miss waits or one that names a valid entry, and a returned row that is already free or still held by an entry.

Each store carries an identity, a line address, a half (``dist_half``) and either a nonzero or an all-zero byte mask. A store hits a valid, non-closing entry of its address, allocates the lowest free entry with the row at the head of the free list, or is dropped when its mask is all zero. A miss with no free entry sends a victim request and waits. The age limit is reached by any open entry at any time. Select takes closing entries first, then aged ones, then full ones (``FILL_LIMIT`` is the whole line), each by lowest index, and then any open entry as the victim of a waiting miss. The first entry that select frees after a victim request is granted to that miss. In the RTL the miss takes the victim in its own lookup cycle, so the request, the selection and the grant fall in one cycle. That is one of the orders the model explores, and the model also lets other messages arrive between them.

.. list-table:: Line protocol model size
   :header-rows: 1

   * - item
     - value
   * - line entries, rows, addresses
     - 2, 3, 2
   * - stores, flush beats
     - 5, 2, in any order and with any address, half and mask
   * - input queue and read queue depth
     - 2, 2
   * - state size
     - 192 bits

The model checks the following:

* Every store that was taken is held by exactly one line, and a record holds only stores of its own address.
* No later store of an address leaves before an earlier one, and the lines of one address leave in the order in which they were allocated.
* Every row has exactly one owner (free list, return path, read queue or entry), so no row is held by two lines.
* At most one open line exists per address, and input queue credits are conserved.
* From every reachable state, a state can be reached in which every store and flush taken so far has been handled and every line has left (checked as a rumur liveness property, which also rules out deadlock).

Pipeline model
--------------

``model/pipeline.m`` advances the slice and the tag path of the header builder one clock cycle per rule. A cycle takes the input beat, whether the record path has no free slot (a stall of the eviction decision and of the victim), which open entries reach ``AGE_LIMIT`` and, when a miss takes a victim, which entry it is. The model holds every table that the stages share: the CAM entries with their request flags and written-byte count, the one-hot select register, the free-row vector with its hidden row, the buffer rows, the write and read stage registers, the tag SRAM, the per-destination valid bits and the tag holding registers.

The stages work as follows within one cycle:

#. Decision. Unless the eviction path stalls, an entry is picked from the registered flags by priority (closing, age at ``AGE_LIMIT``, count at ``FILL_LIMIT``, lowest index first within each rule), leaving out the entry in the select register. The pick is loaded into the select register.
#. Select. The read registers take the line of the entry in the select register, or of the victim taken at lookup, as it stands at the start of the cycle. The selected entry leaves the CAM at the end of the cycle unless a miss takes it.
#. Lookup takes the queue head. A flush beat waits while any entry is closing and otherwise marks every valid entry closing except the selected one. A store never hits the selected entry. A miss takes the lowest free entry, or the selected entry when no entry is free, and the first available row. With neither, it takes a victim when every entry is valid, the select register is empty, no closing, age or fill request is waiting and a record slot is free. The victim's entry loads the new line at the end of the cycle, at the same edge at which its old line goes to the read registers. A miss that finds a request waiting stays blocked until the decision has picked that line and takes it from the select register in the next cycle.
#. The write stage writes the store of the previous cycle, and an allocating store writes its other half as zero.
#. The read stage reads the row of the line selected in the previous cycle, and the row is back on the free list from the next cycle. A row taken at lookup stays in the free-row vector until the next edge and is hidden from the search until then.
#. The record becomes a head at the header builder in the next cycle. In a cycle without such a head, a head of another slice can be passed instead. The head reads its tag row, one cycle later stamps the tag and loads the updated row into a holding register, and the row is written to the tag SRAM one cycle after that.

The only stalls are those of the RTL. Lookup waits for a flush, for a free entry, the selected entry or a victim, or for a free row, and the decision and the victim wait for a record slot. The only bypasses are the reuse of the selected entry by a waiting miss, the victim that enters at the select stage and the tag forwarding described below.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - value
   * - line entries, rows
     - 2, 3
   * - addresses, flush beats
     - 2 and 2, or 3 and 1 in the victim run
   * - beats
     - 3, each a store, an all-zero-mask store or a head of another slice, in any order and cycle
   * - destinations
     - 3, in two tag rows of two lanes
   * - tag width
     - modulo 4
   * - input queue depth
     - 1
   * - state size
     - 250 bits, 256 bits in the victim run

With two addresses and two entries, a store can miss only while one entry is closing, and a closing entry is always taken before a victim. The victim run (``make -C model victim``) therefore uses three addresses, and one flush beat to stay within the time limit.

The model checks the same ownership and order properties as the line protocol model, and the following in addition:

* A record carries exactly the newest store of each written half and zero in every unwritten half, and never unwritten buffer contents.
* A buffer row and a tag row are never read and written in one cycle.
* A row returned by the read stage is not already on the free list, and a hidden row is still in the free-row vector and held by its entry.
* Fill selection only takes a line whose written bytes have reached ``FILL_LIMIT``.
* A victim is refilled by the miss that takes it, in the cycle in which its line goes to the read registers, and never beside an entry in the select register.
* A victim and a decision pick never fall in one cycle, so they never spend one record slot.
* The tags stamped for one destination are consecutive, starting at zero.
* After the input stops, with no stall and every open entry at its age limit, the pipeline is empty within 12 cycles.

Selected entry
~~~~~~~~~~~~~~

The lookup leaves the entry in the select register out, because a store whose lookup falls in the select cycle would write its bank at the read edge itself and miss the captured line (Specification, section Eviction path). The switch ``LOOKUP_EXCLUDES_SELECT`` in ``model/pipeline.m`` lets such a store hit, and ``make -C model select-hit`` builds that variant and prints its trace.

Tag forwarding
~~~~~~~~~~~~~~

A row written to the tag SRAM in a cycle cannot be read in that cycle and is not in the read data of a head that read the SRAM before the write. The header builder therefore keeps two holding registers, each with its own row number, destination lane and row contents. The first holds the row that is written to the SRAM in the current cycle. The second holds the row that was written in the previous cycle. A head whose row is being written in its read cycle skips the SRAM read. In the stamp cycle the head takes its row from the newest holding register with a matching row number, and from the SRAM read data only when neither matches.

The switch ``SINGLE_WRITE_BACK`` in ``model/pipeline.m`` selects the design with one write-back register. In it, a head that skips its read takes the row from the register one cycle later, by which time the register holds the next head's row. ``make -C model single-write-back`` builds that variant and prints its trace.

Modelling decisions
-------------------

The models rest on the following rules of the design:

* The decision uses the registered flags of the entries and leaves out the entry in the select register, whose flags still show until the end of its select cycle.
* A miss with no free entry takes the entry in the select register, for any rule that picked it. A store that meets its own entry in the select cycle can therefore reopen the same entry as a new line.
* A miss takes a victim only under the conditions of the lookup above. The RTL takes the oldest entry from its victim queue. The model counts no ages, so any valid entry can be the victim. The victim's entry does not reach ``AGE_LIMIT`` in the cycle in which it loads the new line, because that line starts at age zero.
* A free entry is taken at the lowest index. Among entries of one priority, the decision takes the lowest index. Rows are searched lowest first in the RTL. In the model every available row holds no data and no reference, so the first one found stands for any of them.
* The written-byte count of an entry is cleared when the entry is taken by a store. Otherwise a refilled entry would carry the old line's count into one fill selection.
* A hit clears the entry's age. A flush marks every valid entry closing except the selected one, and it waits while any entry is closing, because every closing entry belongs to an earlier flush.
* A row is back on the free list from the cycle after its read cycle, with no bypass into the read cycle itself. A row taken at an edge is hidden from the search until it leaves the free-row vector at the next edge.
* A line keeps the destination of the store that allocated it, whatever the destination of a later store that hits it.
* The tag SRAM write of a row happens two cycles after the head's read cycle, under a mask for the head's lane, and sets that destination's valid bit. The valid bits are read with the SRAM row, and lanes whose bit is clear read as zero. Rows taken from a holding register are used as held.

Limits of the models
--------------------

The line protocol model leaves out cycle timing, the buffer data, destinations, tags and reset. Byte masks are kept at half-line granularity, ``FILL_LIMIT`` is the whole line, and the input queue has two entries instead of six, because the depth does not change the order in which lookup takes beats. It takes rows from the head of a first-in first-out free list, not the lowest free row as the RTL does, and the pipeline model covers every choice of row. The select register and the victim timing are cycle-level rules and are covered by the pipeline model only.

The pipeline model leaves out the record path, the return queues, the staging FIFO, the mesh credit counter, the victim queue with its age search, and reset. The RTL holds a victim for one more cycle when its registered request flag was set by a request that a store at the same edge removed (Specification, section Eviction path), and the model takes the victim at once, so those one-cycle waits are not explored. The record slots appear only as a stall of the decision and of the victim. Every record is a packet of its own and reaches the header builder in the cycle after its read. Ages are not counted, so any open entry can reach ``AGE_LIMIT`` in any cycle and any valid entry can be the victim. A head of another slice is allowed in any cycle without a head of this slice, and it takes one of the three beats. Heads in three consecutive cycles, such as tag rows A, B, A, are reached through heads of other slices. One slice can read lines in three consecutive cycles in the RTL (two selected lines, each taken by a miss, and then a victim), but that needs at least five stores, more than the model's three beats. The input queue is one entry deep, and the run is limited to three beats to stay within five minutes. The rumur liveness pass does not finish on this model within the limit, so deadlock is checked instead by a drain rule. From every reachable state it runs the cycles of the drain check above and fails unless the pipeline is then empty. Each of those cycles is also an ordinary cycle rule, so the drain rule adds no behaviour of its own.

Both models check at most two flush beats. Neither model covers configuration writes other than the choice of destination per store, nor the written-byte count at limits other than a full line.

Results
-------

Both models were run with four threads on a shared machine. Figures are from ``make -C model`` and its three counterexample targets. The state count at which a failing variant stops, and which of its errors it reports first, change from run to run, because the threads share the search.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - run time
   * - line protocol
     - no error
     - 2,576,954
     - 9,174,472
     - 48 s
   * - pipeline
     - no error
     - 1,086,275
     - 5,103,598
     - 96 s
   * - pipeline, victim run
     - no error
     - 721,635
     - 3,161,209
     - 79 s
   * - line protocol, ``FLUSH_WAITS`` false
     - order error
     - 171,345
     - 463,963
     - 2 s
   * - pipeline, ``SINGLE_WRITE_BACK`` true
     - tag error
     - 1,641
     - 2,619
     - under 1 s
   * - pipeline, ``LOOKUP_EXCLUDES_SELECT`` false
     - row read and written at one edge
     - 37,925
     - 92,424
     - 1 s

The design as built, with the flush wait, the two holding registers, the selected entry left out of the lookup and the victim taken at lookup, passes both models. Three faults were found in the alternatives:

* Without the flush wait, a second flush marks a newer line of an address closing while an older line of that address is still closing, and select sends the newer line first because it sits at the lower entry index.
* With a single write-back register, heads in tag rows A, B, A in consecutive cycles stamp the third head from row B, so that destination's tag is wrong and row B's contents are written into row A.
* When the lookup can hit the selected entry, a store whose lookup falls in the select cycle merges into a line whose mask and held stores have already gone to the read registers, and its bank write meets the read of that row at one edge. The entry is then invalidated, so the store is in no line and never reaches the destination. Either error can be reported first.

Testbench cases
---------------

Each counterexample is a directed testbench case, in the ``flush``, ``packets`` and ``merge`` runs in that order. The third runs in every slice and checks the byte content and mask of both records of line X. With the lookup allowed to hit the selected entry, it fails in every slice on the lost bytes of the store in the select cycle. All stores of a case go to one slice unless stated, and every store has a nonzero byte mask.

.. list-table:: Counterexamples as directed runs
   :header-rows: 1

   * - case
     - sequence
     - expected outcome
   * - two flushes with a store between them
     - After reset, store half 0 of line Y and then one half of line X, so Y takes entry 0 and X entry 1. Send FLUSH. Stall the eviction path (``mesh_credit`` withheld and the return path full) right after Y's entry is selected, so that X stays closing. Store to line X again, which allocates entry 0. Send FLUSH, then return the credits.
     - The old X record leaves before the new one, and the second FLUSH waits at lookup until the old X line has left.
   * - tag rows A, B, A
     - Map lines in slices 0, 1 and 2 to destinations 4, 1 and 4 (tag rows 1, 0, 1). Store one line in each slice with at most six nonzero elements, so that each record is a one-flit packet, and send FLUSH. The arbiter sends the three heads in consecutive cycles.
     - Destination 4 gets tags 0 and 1 and destination 1 gets tag 0, and no tag comes from the SRAM model's undefined read data.
   * - store in the select cycle
     - With ``FILL_LIMIT`` at 64, store both halves of line X back to back, the second (F) filling the line, then one store to X in each of the next four cycles with different byte values. The stores accepted one and two cycles after F have their lookups before and in X's decision cycle, the one accepted three cycles after F has its lookup in X's select cycle, and the last one hits the line that it opens.
     - The first X record holds F, the stores before it and the two stores after it, with the newest value of each byte. The last two stores leave in a second X record after it, and no record carries the SRAM model's undefined read data.

The pipeline model finds the second case as three heads of other slices in tag rows A, B, A in consecutive cycles (destinations 2, 1 and 2 in the run above), and also as lines of destinations 1 and 0 of one slice with a head of another slice for destination 2 between them. The third case follows the variant's trace: line X ages and is picked, and a store to X arrives at lookup in the cycle after the pick.

Running the models
------------------

.. list-table:: Make targets in ``model/``
   :header-rows: 1

   * - target
     - action
   * - ``all`` (default)
     - builds and runs both models and the victim run, fails on any error, time-out or missing result
   * - ``line``, ``pipeline``, ``victim``
     - one model or run
   * - ``single-write-back``
     - pipeline model with one write-back register, prints the A, B, A trace and fails
   * - ``select-hit``
     - pipeline model in which a store can hit the selected entry, prints the trace of a store in the select cycle and fails
   * - ``flush-no-wait``
     - line protocol model without the flush wait, prints the order trace and fails

The generated C and the checkers are placed in ``build/model/``. Each checker is generated with four threads, compiled with ``-O2 -mcx16`` and stopped after 300 s, and a stopped run counts as a failure.
