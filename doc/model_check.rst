Model checking
==============

Line ownership in a slice and the sequence tags of the header builder are checked with two Murphi models before their RTL is written. Both are compiled with rumur and run by ``make -C model``. Each model is cut to the smallest size at which requests collide: two line entries, three buffer rows and two line addresses.

Line protocol model
-------------------

``model/line_protocol.m`` treats the slice as three parties that exchange messages. The store side sends stores and flush beats into the input queue and receives its credits back. The lookup side owns the tag CAM and the free-row list. The eviction side selects entries, reads their rows and returns each row to the free list. The messages are the queued beats, the credit returns, the victim request and victim grant, the read requests and the row returns. A message that arrives in a state that does not expect it is an error: a credit beyond the queue depth, a store at lookup that is not queued, a victim grant while no miss waits or one that names a valid entry, and a returned row that is already free or still held by an entry.

Each store carries an identity, a line address, a half (``dist_half``) and either a nonzero or an all-zero byte mask. A store hits a valid, non-closing entry of its address, allocates the lowest free entry with the row at the head of the free list, or is dropped when its mask is all zero. A miss with no free entry sends a victim request and waits. The age limit is reached by any open entry at any time. Select takes closing entries first, then aged ones, then full ones (``FILL_LIMIT`` is the whole line), each by lowest index, and then any open entry as the victim of a waiting miss. The first entry that select frees after a victim request is granted to that miss.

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

``model/pipeline.m`` advances the slice and the tag path of the header builder one clock cycle per rule. A cycle takes the input beat, whether the mesh stalls the eviction path, which open entries reach ``AGE_LIMIT`` and, when a victim is needed, which entry is the age victim. The model holds every table that the stages share: the CAM entries with their written-byte count register, the free list, the buffer rows, the write and read stage registers, the tag SRAM, the per-destination valid bits and the tag holding registers.

The stages work as follows within one cycle:

#. Select picks an entry by priority (closing, age at ``AGE_LIMIT``, count at ``FILL_LIMIT``, age victim for a waiting miss), unless the mesh stalls. The entry leaves the CAM in the same cycle.
#. Lookup takes the queue head. A flush beat waits while any entry is closing and otherwise marks every valid entry closing. A store that meets its entry in the select cycle misses. A miss takes the lowest free entry, including the one that select freed in this cycle, and the row at the head of the free list.
#. The write stage writes the store of the previous cycle, and an allocating store writes its other half as zero.
#. The read stage reads the row of the entry selected in the previous cycle, and the row is pushed onto the free list at the end of that cycle.
#. The record becomes a head at the header builder in the next cycle. The head reads its tag row, one cycle later stamps the tag and loads the updated row into a holding register, and the row is written to the tag SRAM one cycle after that.

The only stalls are those of the plan: lookup waits for a flush, a free entry or a free row, and select waits for the mesh. The only bypasses are the same-cycle reuse of a selected entry and the tag forwarding described below.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - value
   * - line entries, rows, addresses
     - 2, 3, 2
   * - stores, flush beats
     - 3, 2, in any order, cycle and mix
   * - destinations
     - 3, in two tag rows of two lanes
   * - tag width
     - modulo 4
   * - input queue depth
     - 1
   * - state size
     - 249 bits

The model checks the same ownership and order properties as the line protocol model, and the following in addition:

* A record carries exactly the newest store of each written half and zero in every unwritten half, and never unwritten buffer contents.
* A buffer row and a tag row are never read and written in one cycle.
* Fill selection only takes a line whose written bytes have reached ``FILL_LIMIT``.
* The tags stamped for one destination are consecutive, starting at zero.
* After the input stops, the mesh drains and every open entry has reached its age limit, the pipeline is empty within 12 cycles.

Tag forwarding
~~~~~~~~~~~~~~

A row written to the tag SRAM in a cycle cannot be read in that cycle and is not in the read data of a head that read the SRAM before the write. The header builder therefore keeps two holding registers, each with its own row number, destination lane and row contents. The first holds the row that is written to the SRAM in the current cycle. The second holds the row that was written in the previous cycle. A head whose row is being written in its read cycle skips the SRAM read. In the stamp cycle the head takes its row from the newest holding register with a matching row number, and from the SRAM read data only when neither matches.

The switch ``SINGLE_WRITE_BACK`` in ``model/pipeline.m`` selects the design with one write-back register. In it, a head that skips its read takes the row from the register one cycle later, by which time the register holds the next head's row. ``make -C model single-write-back`` builds that variant and prints its trace.

Results
-------

Both models were run with four threads. Figures are from ``make -C model`` and its two counterexample targets. The state count at which a failing variant stops changes from run to run, because the threads share the search.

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
     - 47 s
   * - pipeline
     - no error
     - 679,746
     - 3,588,603
     - 52 s
   * - line protocol, ``FLUSH_WAITS`` false
     - order error
     - 126,087
     - 321,334
     - 1 s
   * - pipeline, ``SINGLE_WRITE_BACK`` true
     - tag error
     - 445,756
     - 2,176,654
     - 30 s

The design as planned, with the flush wait and the two holding registers, passes both models. Two faults were found in the alternatives:

* Without the flush wait, a second flush marks a newer line of an address closing while an older line of that address is still closing, and select sends the newer line first because it sits at the lower entry index.
* With a single write-back register, heads in tag rows A, B, A in consecutive cycles stamp the third head from row B, so that destination's tag is wrong and row B's contents are written into row A.

Testbench cases
---------------

Each counterexample is a directed testbench run. All stores of a case go to one slice unless stated, and every store has a nonzero byte mask.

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
     - Destination 4 gets tags 0 and 1 and destination 1 gets tag 0. The tag SRAM wrapper's assertion never fires.

The single-slice form of the second case, which the pipeline model found, is: store line X for destination 4 and line Y for destination 1, let X reach ``AGE_LIMIT`` and send a third store to X in the cycle in which X is selected, then let Y age. The third store misses and opens a new X line, and the records of X, Y and the new X reach the header builder in consecutive cycles.

Modelling decisions
-------------------

The models rest on the following rules, which the specification states:

* A miss with no free entry asks for the age victim only while a row is free, so that the victim's entry is refilled in the same cycle.
* An entry selected in a cycle, for any reason, can be taken by the miss at lookup in that cycle. A store that meets its own entry in the select cycle can therefore reopen the same entry as a new line.
* A free entry is taken at the lowest index. Among entries of one priority, select takes the lowest index.
* The written-byte count register of an entry is cleared when the entry is selected or allocated. Otherwise a refilled entry would carry the old line's count into one fill selection.
* A hit clears the entry's age. A flush marks every valid entry closing, and it waits while any entry is closing, because every closing entry belongs to an earlier flush.
* A row is pushed onto the free list at the end of its read cycle and can be allocated from the next cycle, with no bypass into the read cycle itself.
* A line keeps the destination of the store that allocated it, whatever the destination of a later store that hits it.
* The tag SRAM write of a row happens two cycles after the head's read cycle, under a mask for the head's lane, and sets that destination's valid bit. The valid bits are read with the SRAM row, and lanes whose bit is clear read as zero. Rows taken from a holding register are used as held.

Limits of the models
--------------------

The line protocol model leaves out cycle timing, the buffer data, destinations, tags and reset. Byte masks are kept at half-line granularity, ``FILL_LIMIT`` is the whole line, and the input queue has two entries instead of six, because the depth does not change the order in which lookup takes beats.

The pipeline model leaves out the compressor, the packer, the return queues, the arbiter, the staging FIFO, the mesh credit counter and reset. Every record is a packet of its own, and heads come only from the modelled slice, so heads of other slices between them are not covered. The input queue is one entry deep, and the run is limited to three stores, because four stores ran past five minutes. The rumur liveness pass does not finish on this model within the limit, so deadlock is checked with the drain rule above instead.

Both models check at most two flush beats. Neither model covers configuration writes other than the choice of destination per store, nor the written-byte count at limits other than a full line.

Running the models
------------------

.. list-table:: Make targets in ``model/``
   :header-rows: 1

   * - target
     - action
   * - ``all`` (default)
     - builds and runs both models, fails on any error, time-out or missing result
   * - ``line``, ``pipeline``
     - one model
   * - ``single-write-back``
     - pipeline model with one write-back register, prints the A, B, A trace and fails
   * - ``flush-no-wait``
     - line protocol model without the flush wait, prints the order trace and fails

The generated C and the checkers are placed in ``build/model/``. Each checker is generated with four threads, compiled with ``-O2 -mcx16`` and stopped after 300 s, and a stopped run counts as a failure.
