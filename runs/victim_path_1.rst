Victim path 1: a miss on a full slice takes its victim at lookup
================================================================

A stream of stores that each miss a full slice held the store port for four cycles per store. The ``victims`` run of the bench (one slice at a 256-byte stride past its 24 entries, every store a full half with two nonzero elements, so every record is one flit, and a router that returns each credit three cycles after its flit) measured it on the RTL as it stood before this change:

.. list-table::
   :header-rows: 1

   * - Phase of the ``victims`` run
     - Stores per cycle, before
     - Stores per cycle, after
     - Flits per cycle, before
     - Flits per cycle, after
   * - One slice, every store a miss
     - 0.250 (fails)
     - 1.000
     - 0.250
     - 0.816
   * - Two slices alternating
     - 0.500 (fails)
     - 1.000
     - 0.500
     - 1.000
   * - One slice, a hit between two misses
     - 0.400 (fails)
     - 1.000
     - 0.200
     - 0.500

The flit rate after the change is below the store rate because records of 12 lanes share flits. Every other bench run gave the same figures before and after.

Cause
-----

A victim was picked at the decision stage only when a miss had been blocked at the last edge and no store had been written at the last two edges, because the victim search registered its result over two stages and so read the ages of two cycles before. The waiting miss then took the victim in its select cycle. Each victim therefore cost three blocked lookup cycles, and the input queue and the store port filled behind them.

Fix
---

The victim no longer passes the decision. ``wcg_evict_select`` keeps a queue of the three oldest entries, and a store that misses with no free entry takes the queue's head in its own lookup cycle, which is the victim's select cycle. The decision applies the closing, age and fill rules alone. The Specification, section Eviction path, gives the rules. Two forms of the change were placed before the one kept, and both missed setup at detailed placement (ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - Form
     - Worst internal path at detailed placement
     - Slack
   * - Victim waits on the OR of the request flags, one-cycle search
     - ``valid`` of an entry, the request OR (mapped by synthesis as a chain of 19 cells, at 694 ps), ``victim_ready``, ``victim_take``, ``claim``, to ``fill_request``
     - -76.0 ps
   * - Request flag registered, one-cycle search
     - ``age[5]`` of an entry through the five compare levels of the search to ``oldest_q``
     - -63.3 ps
   * - Request flag registered, two-cycle search (kept)
     - ``count_part_q`` through the request flag's logic to ``request_near_q``
     - +38.1 ps

The request flag is computed from each entry's state before the lookup and registered, so it is set in every cycle in which a request waits and sometimes one cycle longer. The two-cycle search keeps the two oldest entries of each group of eight, and its second cycle drops those that have since joined the queue, been selected, written or freed. In all three forms the worst paths of the slice are its input ports, at -80.5 ps before the tree, as the flow leaves them for the port delay cells and repair after the tree.

Checks
------

On the kept RTL the bench passes all its runs with the ``victims`` phases at 1.000 stores per cycle, coverage passes, and the mutants check passes at 27 of 30 and 18 of 20 control mutants with five survivors. Two survivors are new. ``allocate_ok`` stuck at 1 in the write request of the line buffer lets a blocked miss write its store into the lowest free row, which no entry holds and no read reaches, and the allocation that later takes that row writes it in full. The second, a compare of the search's ``top_two`` task stuck at 0, takes a younger entry than the group's true second. It is reached only with distinct ages across a group and needs a bench case that the ``victims`` run does not yet have.

The pipeline model takes the victim at lookup and passes (1,086,275 states, victim run 721,635), and a copy with the victim taken beside the selected entry fails (Model checking). It does not model the queue or the ages.

Not checked here: the layout beyond placement, which is slice run 7.
