Interface
=========

Headcorn-WCG has one clock, ``clk``, and one reset, ``rst_n``, which is active low and sampled on the rising edge. Every port is synchronous to ``clk``. The compute tile writes stores and configuration beats on the store port, and the gateway sends compressed records to the mesh router on the mesh port. The behaviour at the ports of ``wcg_top`` and of the slice partition ``wcg_slice`` is specified here fully enough to verify the design from it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.000 ns in functional mode, 10.000 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``st_valid``
     - in
     - 1
     - Store beat valid
   * - ``st_ready``
     - out
     - 1
     - Store beat accepted when high together with ``st_valid``, driven from a register
   * - ``st_addr``
     - in
     - 40
     - Byte address, 32-byte aligned, with ``st_addr[4:0]`` ignored
   * - ``st_mask``
     - in
     - 32
     - Byte enables, bit ``j`` for ``st_data[8j+7:8j]``
   * - ``st_data``
     - in
     - 256
     - Store data, byte ``j`` at ``st_data[8j+7:8j]``
   * - ``mesh_valid``
     - out
     - 1
     - Flit valid, from a register
   * - ``mesh_head``
     - out
     - 1
     - First flit of a packet, from a register
   * - ``mesh_tail``
     - out
     - 1
     - Last flit of a packet, from a register
   * - ``mesh_data``
     - out
     - 256
     - Flit, lane ``L`` at ``mesh_data[16L+15:16L]``, from registers
   * - ``mesh_credit``
     - in
     - 1
     - One high cycle returns one flit credit
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 40
     - Scan chain inputs, with chains 0 to 7 in the top and then 8 chains for each slice in slice order
   * - ``scan_out``
     - out
     - 40
     - Scan chain outputs, in the same order

Store port
----------

A beat is transferred in every cycle in which ``st_valid`` and ``st_ready`` are both high at the rising edge. ``st_ready`` does not depend on ``st_valid`` in the same cycle. The tile may raise ``st_valid`` at any time and must hold the beat until it is transferred.

A beat whose ``st_addr[39:12]`` is all ones is a configuration write. Every other beat is a store of up to 32 bytes to the 32-byte half ``st_addr[5]`` of the 64-byte line ``st_addr[39:6]``. Byte ``j`` of the beat is byte ``32 * st_addr[5] + j`` of the line. A store whose ``st_mask`` is all zero is accepted and has no effect.

Configuration registers
-----------------------

A configuration write addresses register ``st_addr[11:5]``. Each byte ``b`` of ``st_data[63:0]`` is written where ``st_mask[b]`` is set. Bits beyond a register's width are ignored, and writes to indices that the table does not list are accepted and ignored. Registers cannot be read back.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00 to 0x3F
     - ``DEST_MAP[i]``
     - 8
     - ``i``
     - Destination of stores whose map index is ``i``
   * - 0x40
     - ``MAP_SHIFT``
     - 6
     - 12
     - Map index of a store is ``(st_addr >> MAP_SHIFT) & 63``, with ``st_addr[4:0]`` read as zero
   * - 0x41
     - ``AGE_LIMIT``
     - 6
     - 16
     - A line is evicted once its age is at least this value
   * - 0x42
     - ``TICK_PERIOD``
     - 16
     - 256
     - Cycles between age ticks. A value of 0 stops the ticks. A write applies to the running count, so the next tick comes at most the new period after the write.
   * - 0x43
     - ``FILL_LIMIT``
     - 7
     - 64
     - A line is evicted once its written-byte count is at least this value. Values of 65 to 127 never match.
   * - 0x44
     - ``FLUSH``
     - none
     - none
     - A write with ``st_mask[0]`` set evicts every open line
   * - 0x45
     - ``MESH_CREDITS``
     - 4
     - 8
     - Credit pool of the mesh port, 1 to 15 (section Mesh port). The value is ``st_data[3:0]``. A write whose ``st_data[3:0]`` is 0 is ignored and the register keeps its value, whatever bits [7:4] hold.

Configuration beats take effect in port order. A store accepted after a configuration write sees the new value, and one accepted before it sees the old value. ``AGE_LIMIT`` and ``FILL_LIMIT`` are held in each slice and change there within four cycles of the write reaching the head of the store input, so a line that is open across such a write may be judged by either value in that window.

A line's destination is looked up when the store that opens it is accepted, and an open line keeps its destination. A ``DEST_MAP`` or ``MAP_SHIFT`` write therefore applies to lines opened after it. A later store that hits an open line whose destination the write has changed still merges into that line and leaves with the old destination. A test that needs a known destination for every record flushes before it changes the map.

Lines, ages and eviction
------------------------

Slice ``k`` holds every line with ``st_addr[7:6] == k``. Each slice has ``LINE_ENTRIES`` line entries (24) and a 64-row buffer. A store that misses every open, non-closing line of its slice opens a line, which starts as zero in all 64 bytes with an empty written-byte mask. A store that hits an open line merges its enabled bytes into the line and sets their bits in the written-byte mask. A later store to the same byte replaces the earlier value, also with zero.

The age of a line counts age ticks since the last store that hit it, saturating at 63. One tick occurs every ``TICK_PERIOD`` cycles. The written-byte count is the number of set bits of the written-byte mask.

A line leaves its slice as one record when it is evicted. In each cycle in which the slice can start an eviction, it selects one line by the first rule that matches:

1. A closing line (marked by a flush).
2. A line whose age is at least ``AGE_LIMIT``.
3. A line whose written-byte count is at least ``FILL_LIMIT``.
4. The oldest line, when a store misses and no entry is free (the victim).

Which line is taken among several that match one rule is free. A store whose lookup falls in the decision cycle of its line or earlier merges into the line. The decision cycle of a victim is the lookup cycle of the store that takes it. A store whose lookup falls in any later cycle opens a new line, and the destination sees both records, in order. In a quiet gateway, with a store accepted at edge 0 that completes a line to ``FILL_LIMIT``, a store to that line accepted at edge 2 merges, and one accepted at edge 3 opens a new line. Near an age eviction, whether a store to the line merges into its record, restarts its age or opens a new line is free.

A flush marks every open line of every slice as closing. A closing line takes no more stores, so a store to its address opens a new line. A flush waits until every line of an earlier flush has left. For every line address, records leave the gateway in the order in which their lines were opened, so a receiver that applies records in arrival order, each under its written-byte mask, ends with the bytes of the last store to each byte.

Records
-------

Element ``i`` of a line is a BF16 value, with byte ``2i`` in bits [7:0] and byte ``2i+1`` in bits [15:8]. An element is zero when all 16 bits are zero, so negative zero (0x8000) is kept. A record is a sequence of 16-bit lanes: eight header lanes, two bitmap lanes, and one lane for each nonzero element in ascending element order. Lane ``m`` of the header holds header bits ``[16m+15:16m]``, and bitmap lanes 8 and 9 hold bitmap bits ``[15:0]`` and ``[31:16]``. Bitmap bit ``i`` is set for a nonzero element ``i``. A record has ``10 + n`` lanes for ``n`` nonzero elements.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [7:0]
     - Destination
   * - [23:8]
     - Sequence tag in the first record of a packet, zero in later records
   * - [29:24]
     - Nonzero count ``n``, 0 to 32
   * - [63:30]
     - Line address ``st_addr[39:6]``
   * - [127:64]
     - Written-byte mask, bit ``j`` for byte ``j`` of the line

Bytes that the mask does not cover are zero in the record. A receiver writes only the bytes under the mask.

Packets
-------

A packet is one to eight flits, from the flit with ``mesh_head`` to the flit with ``mesh_tail``, both on one flit when it has one. Lane ``L`` of a flit is ``mesh_data[16L+15:16L]``. The lanes of a packet in order form its lane stream, and its records stand back to back in that stream from lane 0 of the head flit. Every record of a packet has the destination of the first. The last record ends in the last flit, and the rest of that flit is all ones.

A receiver reads the lane stream from its start. At each record boundary the packet ends when fewer than 10 lanes remain, or when the count field of the header there is 63 (a header lane 1 of all ones). Otherwise a record of ``10 + n`` lanes follows, and it must lie wholly inside the packet.

How records are grouped into packets is free within these rules. A packet is closed when the next record is not ready in time, has another destination, or would take the packet past eight flits.

The router reads the destination from ``mesh_data[7:0]`` of the head flit.

Sequence tags
-------------

Each of the 256 destinations has a 16-bit sequence tag, which is zero after reset. The first record of each packet carries the tag of its destination, and the tag of that destination then increments by one, wrapping at 65536. The packets to one destination therefore leave with consecutive tags starting at 0.

Mesh port
---------

A flit is sent in every cycle in which ``mesh_valid`` is high. The gateway holds a credit count, which is the credit pool in force less the flits sent whose credits it has not yet counted. After reset the pool is 8, the reset value of ``MESH_CREDITS``, and the count is 8. The count decrements on each flit sent and increments on each ``mesh_credit`` pulse. A pulse is registered at the port and counted at the edge after the one that samples it. The gateway sends only while the count is above zero. A flit and a credit in one cycle leave the count unchanged. The router must return a credit for every flit it takes and must never return more than it took.

A flit is committed in the cycle in which the count is above zero and the staging FIFO offers it, and the count falls by one at the edge that ends that cycle. A flit that bypasses the empty staging FIFO is on the port in the cycle after its commit, and a flit read from the FIFO two cycles after it. A ``mesh_credit`` pulse sampled at edge ``e`` is counted at edge ``e + 1``, so with the count at zero the next flit is on the port in cycle ``e + 3`` when it bypasses the FIFO and in cycle ``e + 4`` when it comes from the FIFO. Cycles are numbered as in section Timing seen at the ports, cycle ``n`` ending at edge ``n``.

A ``MESH_CREDITS`` write moves the count by the new value less the old one, at one edge together with any flit committed and any credit counted in that cycle. A raised pool is in force at that edge, and more flits can then be outstanding at once. A lowered pool can take the count to zero or below, and no flit is then committed until enough credits have come back to take the count above zero. Every flit is committed against the pool in force in its commit cycle, so the flits outstanding, counted as flits on the port whose ``mesh_credit`` pulse has not yet come, never exceed that pool. Flits committed under the old pool can still be outstanding after a lowering, so the router must keep room for the old pool until they have all been answered. Two writes apply one after the other, in port order.

The count moves at the third edge after the write reaches the head of the store input. With no beat waiting ahead of it, that is the edge at which it is accepted, so for a write accepted at edge ``c`` the count moves at edge ``c + 3`` and every flit committed from cycle ``c + 4`` on is counted against the new pool. Flits on the port up to cycle ``c + 5`` can still have been committed under the old pool, and every flit from cycle ``c + 6`` on was committed under the new one. A store beat waits at the head of the store input until its slice has a distribution credit, and a write behind it waits too. A testbench that cannot tell whether a beat waited ahead of the write can accept either pool until both ports have been idle and every credit has come back.

Timing seen at the ports
------------------------

In a quiet gateway with credits available, a store that completes a line to ``FILL_LIMIT`` is accepted at edge 0, and the slice makes the eviction decision for that line in the cycle after edge 5 (cycle 6). The head flit of its record is on the mesh port (``mesh_valid`` high) at most 15 cycles after that decision cycle. The testbench measures the eviction latency as the cycle of ``mesh_valid`` with ``mesh_head`` minus the cycle of acceptance minus 6.

The store port accepts one beat per cycle sustained, including a stream in which every store goes to one slice (whole lines at a 256-byte stride) and a stream in which every store misses a full slice and takes a victim, as long as the mesh port drains and each slice packs its records as fast as its lines leave. A slice packs one 16-lane chunk per cycle, and a record of 10 + n lanes takes one chunk for n of 6 or less, two for n of 7 to 22 and three above. A stream of misses on one slice whose victims have n nonzero elements therefore runs at one store per cycle for n of 6 or less and at 0.500 for n of 7 to 22. With stores that fill whole lines at 50% nonzero density or less, the mesh port keeps up with the store port when the router's ``mesh_credit`` pulse for a flit comes at most P - 4 cycles after the cycle in which that flit is on the port, for a pool P. A return of R cycles with P = R + 3 keeps up only while no flit waits in the staging FIFO, because a flit read from the FIFO needs one cycle more. Once flits wait in the FIFO, the mesh port carries P / (R + 4) flits per cycle for a pool below R + 4, 0.800 for the reset pool of 8 and a six-cycle return.

Reset
-----

``rst_n`` is registered once in the top (the first reset stage), and both levels act on that register's output after one more stage (the logic reset). When ``rst_n`` is first sampled low at edge ``r``, the first stage is low after ``r`` and the logic reset is asserted after ``r + 1``. ``st_ready`` and ``mesh_valid`` are cleared from the first stage, so they are low after edge ``r + 1`` and stay low while the logic reset is asserted. A beat taken at edge ``r + 1`` is dropped by the reset. No transfer happens at an edge ``e`` at which ``rst_n`` was low at edge ``e - 2``, and a ``mesh_credit`` pulse at such an edge is ignored.

When ``rst_n`` is last sampled low at edge ``q``, the logic reset is released after edge ``q + 2``. ``st_ready`` rises after edge ``q + 2`` at the earliest and after edge ``q + 6`` at the latest, and a beat offered in the first cycle in which it is high is taken normally.

Reset drops every open line and every record in flight, returns every tag to zero and restores every credit count. Configuration registers return to their reset values. The router is reset with the gateway and returns no credit for flits sent before the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two stores to one line in consecutive cycles
     - Both merge into the line in port order, and the second wins on bytes that both wrote
   * - A store meets its line's eviction
     - If the store's lookup falls after the line's decision cycle, the store opens a new line and both records leave in order. Otherwise the store merges into the line (see Lines, ages and eviction).
   * - A flush with stores to its lines
     - Stores accepted before the flush are in the closing lines. Stores accepted after it open new lines, which leave after the closing lines of their own slice. Records of other slices keep no order with them.
   * - Two flushes
     - The second waits at each slice until every line of the first has left. A store between them opens a line that the second flush closes.
   * - ``DEST_MAP`` write while lines of that region are open
     - Open lines keep their old destination, and lines opened after the write take the new one
   * - All-zero-mask store
     - Accepted, opens no line and changes nothing
   * - Back-to-back packets to one destination
     - Consecutive tags, in mesh order
   * - Back-to-back packets to destinations of one tag row (for example 4, 5, 6, 7, or rows A, B, A such as 4, 8, 4)
     - Each destination's tags stay consecutive
   * - Configuration beats among stores
     - Take effect in port order
   * - ``mesh_credit`` during reset
     - Ignored, and the pool and the count are restored to 8
   * - ``MESH_CREDITS`` write with flits outstanding
     - The count moves by the new pool less the old one. A lowered pool holds the port until the flits outstanding are fewer than the new pool.
   * - ``MESH_CREDITS`` write in a cycle with a flit sent and a credit counted
     - All three apply at one edge
   * - ``MESH_CREDITS`` write of 0
     - Ignored
   * - ``MESH_CREDITS`` write in the first cycle after reset
     - Taken normally, and applied to the reset pool of 8
   * - Reset in mid traffic
     - Open lines and flits in flight are dropped, and no transfer happens on either port while in reset. The first beat after reset is taken normally.
   * - Records of several slices
     - Interleave between packets, the slices with a packet waiting taking turns in round-robin order, and a packet is never split

Slice partition ports
---------------------

``wcg_slice`` is hardened once and placed four times. Every slice input and output is registered at the slice edge. Both interfaces are credit based, so no ready signal crosses the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - Clock, reset from the top's first reset stage, scan enable
   * - ``slice_id``
     - in
     - 2
     - Tied to ``k`` in the top and gives line address bits ``st_addr[7:6]``
   * - ``dist_valid``
     - in
     - 1
     - Distribution beat valid
   * - ``dist_flush``
     - in
     - 1
     - The beat is a flush and carries no store
   * - ``dist_line``
     - in
     - 32
     - ``st_addr[39:8]``
   * - ``dist_half``
     - in
     - 1
     - ``st_addr[5]``
   * - ``dist_dest``
     - in
     - 8
     - Destination from ``DEST_MAP``
   * - ``dist_mask``
     - in
     - 32
     - ``st_mask``
   * - ``dist_data``
     - in
     - 256
     - ``st_data``
   * - ``dist_credit``
     - out
     - 1
     - One high cycle returns one input queue slot
   * - ``ret_valid``, ``ret_head``, ``ret_tail``
     - out
     - 1 each
     - Return flit valid, first and last flit of a packet
   * - ``ret_data``
     - out
     - 256
     - Return flit, sequence tag field zero
   * - ``ret_credit``
     - in
     - 1
     - One high cycle returns one slot of the top's return queue for this slice
   * - ``cfg_age_tick``
     - in
     - 1
     - One high cycle per age tick
   * - ``cfg_age_limit``
     - in
     - 6
     - ``AGE_LIMIT``
   * - ``cfg_fill_limit``
     - in
     - 7
     - ``FILL_LIMIT``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains of the slice

The top holds ``DIST_CREDITS`` (6) credits for each slice and sends a distribution beat only with a credit in hand. The slice's input queue has ``DIST_CREDITS`` entries, so a beat always finds room. The slice holds ``RET_CREDITS`` (6) credits for the top's return queue and sends a flit only with a credit in hand. A flush beat is sent to all four slices in one cycle, so it waits for a credit of each.
