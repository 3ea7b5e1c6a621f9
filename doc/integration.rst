Integration notes
=================

Headcorn-WCG is delivered as the hard block ``wcg_top``, which contains four placements of the hardened slice ``wcg_slice``. The chip places 64 gateways, one between each compute tile and its mesh router. The tile abuts the west edge and drives the store port, and the router sits to the east and takes flits from the mesh port. The ports and their behaviour are specified in the Interface. The floorplan, port timing, power grid and clock tree of the block are derived in the Specification.

One ``make signoff`` from a clean checkout rebuilds both levels, runs the ``signoff`` command on the slice and on the top and runs the project's own checks. Its verdict is (to be measured on the new layout) for the slice and (to be measured on the new layout) for the top, at commit (to be measured on the new layout). Layout figures below name the run that measured them.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - What the gateway needs
   * - Compute tile
     - Abuts the west edge. It drives the store port and samples ``st_ready`` from registers clocked as the store port timing assumes, 600 ps after the ``clk`` pin at SS like the router's (sections Clock and Port timing).
   * - Tile reset controller
     - Drives ``rst_n`` from a register clocked like the compute tile's store registers, timed like a store input. The same reset reaches the router in the same cycle.
   * - Mesh router
     - Holds as many flits for the gateway as the credit pool in ``MESH_CREDITS``, which the chip sets to at most that buffer and, for one flit per cycle, to at least the router's credit return time plus four cycles (section Mesh credit loop). Its registers are clocked as the mesh port timing assumes. It returns one ``mesh_credit`` pulse for every flit it takes and never more, is reset together with the gateway, and returns no credit for flits sent before the reset (Interface, sections Mesh port and Reset).
   * - Chip clock
     - Reaches ``clk`` on the west edge, on the spine centre line.
   * - Chip power grid
     - Feeds the block at bump points on its M9 straps. The block's IR drop counts from those points, so any drop above them belongs to the chip.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into ``build/views/slice`` and ``build/views/top``, with ``LEVEL`` below standing for ``wcg_slice`` or ``wcg_top``. It only reads the flow runs, which ``SLICE_WORK`` and ``TOP_WORK`` name (``build/slice`` and ``build/top`` unless set otherwise). Every timing model is written in an OpenROAD session with one corner loaded, because with several corners loaded every model gets the slow corner's clock-to-output delays. The constraint files are written the same way, one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout as the flow streamed it. The top's layout places the slice's layout four times.
   * - ``LEVEL.lef``
     - Abstract with size, pins, supply pins and blockages
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model at each corner. It is written without a driving cell on the inputs, since the model would otherwise count the clock port's driver into every arc, and with ``scan_en`` free, so it covers both modes. The slice's models come from the slice flow's own view script. The top's models read the slice's models of the same corner.
   * - ``LEVEL.v``
     - Netlist after scan insertion and repair, without taps and filler
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics extracted from the final database with the kit's extraction rules. ASAP7 has one set of rules, so the three files are the same extraction.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``shift`` at each corner, as sign-off reads them (``scan_en`` held by case analysis, the corner's own figures for the store and mesh ports against the ``clk`` pin, and the other port budgets referred to a register near the mean clock arrival). The slice's constraints are the single budget set used for all four instances, recorded in the Slice budget record.

On slice run 6 and top run 10, ``make views -j 2`` wrote all 30 files (785 MB) in 745 s, with two single-threaded sessions at a time.

Timing that involves an SRAM rests on the typical-only SRAM Liberty with a 10% derate, so every timing model and every SRAM path in the reports is an estimate (section Estimates).

Outline and pins
----------------

The block is 306.666 x 336.96 um (top run 10). The spine runs across the full width from y = 133.38 um to 203.38 um, between the upper and lower slice pairs, and every signal pin lies on M4 at the west or east edge within the spine height.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um from the south edge)
   * - ``st_data``
     - west
     - M4
     - 172.67 to 202.38
   * - ``st_mask``
     - west
     - M4
     - 168.92 to 172.57
   * - ``clk``
     - west
     - M4
     - 168.40 (spine centre line)
   * - ``st_addr``
     - west
     - M4
     - 157.26 to 167.87
   * - ``st_valid``, ``st_ready``, ``rst_n``, ``scan_en``
     - west
     - M4
     - 156.20 to 157.02
   * - ``scan_in``
     - west
     - M4
     - 145.31 to 155.92
   * - ``scan_out``
     - west
     - M4
     - 134.41 to 145.02
   * - ``mesh_credit``, ``mesh_valid``, ``mesh_head``, ``mesh_tail``
     - east
     - M4
     - 201.61 to 202.38
   * - ``mesh_data``
     - east
     - M4
     - 134.41 to 201.37
   * - ``VDD``, ``VSS``
     - whole die
     - M9 (and M8)
     - straps, section Power

Signals are routed on M1 to M7 over the whole die, and M8 and M9 carry the supply meshes. The abstract blocks M1 to M9 over the whole die, so the chip routes no signal across the block.

Clock
-----

``clk`` enters the west edge on the spine centre line. A trunk along the spine feeds a tap at each slice's clock pin, and the spine's registers hang on their own tree. Arrivals below are late arrivals counted from the ``clk`` pin, from the top's own clock report on top run 10's routed and extracted database, with the slices' registers taken from the slice's own clock report (SS) and timing views (TT, FF).

.. list-table::
   :header-rows: 1

   * - Point
     - Limit
     - SS
     - TT
     - FF
   * - Slice clock pins
     - within 10 ps of each other
     - 262.7 to 265.5 ps
     - 210.9 to 213.7 ps
     - 182.3 to 185.2 ps
   * - Slice registers
     -
     - 462.0 to 560.7 ps
     - 344.6 to 434.2 ps
     - 294.3 to 374.4 ps
   * - Top's registers (mean)
     -
     - 471.1 to 525.0 ps (488.9 ps)
     - 368.6 to 412.7 ps (384.3 ps)
     - 311.6 to 354.7 ps (326.6 ps)
   * - Port registers, furthest from the mean
     - 50 ps
     - 15.1 ps
     - 10.7 ps
     - 11.1 ps
   * - Latest sink (insertion)
     - 600 ps
     - 560.7 ps
     - 434.2 ps
     - 374.4 ps
   * - Skew across levels
     - 100 ps
     - 89.5 ps
     - 66.3 ps
     - 62.8 ps

The registers of the compute tile and of the router must be clocked 600 ps after the gateway's ``clk`` pin at SS, which the port timing assumes. At TT and FF their trees are taken to scale as the gateway's own tree does, which gives the bounds in section Port timing. The tree (Specification, section Clock tree) centres the spine's registers on the slices' registers. Flat timing of both routed levels in one timing session, at SS, TT and FF, is recorded in Flat timing, run 4.

Port timing
-----------

In ``func`` the store port, ``rst_n`` and the mesh port are timed against the ``clk`` pin, and the test ports against the mean clock arrival at the gateway's registers. The table gives the delays outside the block in ``func``, counted from that reference. In ``shift`` every port has 20% of the 10 ns period each way, against the mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Latest
     - Earliest at SS
     - Earliest at TT
     - Earliest at FF
   * - ``st_valid``, ``st_addr``, ``st_mask``, ``st_data``, ``rst_n`` (in)
     - 950 ps
     - 600 ps
     - 460 ps
     - 390 ps
   * - ``st_ready`` (out)
     - -250 ps
     - -600 ps
     - -480 ps
     - -410 ps
   * - ``mesh_credit`` (in)
     - 1100 ps
     - 600 ps
     - 400 ps
     - 300 ps
   * - ``mesh_valid``, ``mesh_head``, ``mesh_tail``, ``mesh_data`` (out)
     - -100 ps
     - -600 ps
     - -480 ps
     - -410 ps
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - 350 ps
     - 0 ps
     - 0 ps
     - 0 ps

The store figures give the compute tile 350 ps of each path and the mesh figures give the router 500 ps, counted from their registers clocked 600 ps after the ``clk`` pin at SS. The neighbouring trees are given at SS only. At TT and FF the constraints take them to scale as the gateway's own tree does, and the figures are rounded to leave room for a later layout (Specification, section Port timing). These are assumptions about the neighbouring tiles. Chip integration must confirm them or give the real ones, because the output hold repair and the input hold follow from them:

- For the hold of ``st_ready`` and of the flit outputs, the compute tile's and the router's registers are clocked at most 480 ps after the ``clk`` pin at TT and at most 410 ps at FF.
- For the earliest store inputs and ``rst_n``, the compute tile's registers are clocked at least 460 ps after the pin at TT and 390 ps at FF.
- For the earliest ``mesh_credit``, the router's registers are clocked at least 400 ps after the pin at TT and 300 ps at FF.

The flit outputs are repaired at global route 45 ps clear of their FF hold bound, the largest error measured between global route estimates and extraction (top run 10). Sign-off gives the port paths the worst slack below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack
     - Hold slack
   * - Store inputs and ``rst_n``
     - (to be measured on the new layout)
     - (to be measured on the new layout)
   * - ``st_ready``
     - (to be measured on the new layout)
     - (to be measured on the new layout)
   * - ``mesh_credit``
     - (to be measured on the new layout)
     - (to be measured on the new layout)
   * - Flit outputs
     - (to be measured on the new layout)
     - (to be measured on the new layout)

Mesh credit loop
----------------

The gateway sends a flit only with a credit in hand. The loop of one credit runs from the flit on the port through the router, back on ``mesh_credit``, through the port's input register and the credit counter, to the next flit. The router's part is its return time R, counted from the cycle in which the flit is on the port to the cycle of its ``mesh_credit`` pulse. R is at least 1. The gateway's own part is four cycles for a flit read from the staging FIFO: the pulse is registered at the port, the counter shows it at the next edge, the flit is committed, and it is read from the FIFO and registered at the port. A flit that bypasses the empty FIFO saves one of them. A pool of P credits therefore keeps the port busy in every cycle when P is at least R + 4, and the router must hold P flits for the gateway, so P must not exceed its flit buffer B.

With P = R + 3 the port keeps up only while no flit waits in the staging FIFO. Any stall of the port leaves flits in the FIFO, and from then on each credit takes R + 4 cycles to go round, so the port carries P / (R + 4) flits per cycle until the FIFO is empty again. With the mesh port carrying one flit per store cycle at 50% density (Specification, section Throughput), the FIFO then does not drain and the store port falls to the same rate once it is full.

.. list-table::
   :header-rows: 1

   * - Router return R (cycles)
     - Least pool for one flit per cycle
     - Rate with the reset pool of 8, flits waiting
   * - 4 or less
     - R + 4
     - 1.000
   * - 5
     - 9
     - 0.889
   * - 6
     - 10
     - 0.800
   * - 7
     - 11
     - 0.727
   * - 11
     - 15
     - 0.533

The pool is the ``MESH_CREDITS`` register (Interface, sections Configuration registers and Mesh port). It resets to 8. The chip sets it once after reset, by a configuration write from the compute tile, before any store that can reach the mesh. The value is R + 4 for the router in use, or B if that is smaller, in which case the port runs at B / (R + 4). The largest pool is 15, so a router whose return is longer than 11 cycles cannot keep the port busy. A write while flits are in flight is allowed. The count moves by the change of the pool, and a lowered pool holds the port until the flits outstanding are fewer than the new pool. The router must keep room for the old pool until then, which a buffer of the largest pool set since reset gives. A write of 0 is ignored.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must come from a register in the tile's reset controller, clocked like the compute tile's store registers and timed like a store input (section Port timing). The gateway registers it once and both levels act on it one cycle later. The ports' behaviour around reset is given in the Interface, section Reset. The router must be reset in the same cycle, because reset restores the gateway's credit count to 8 and ignores credits that arrive during it.

Scan
----

The block has 40 scan chains of mux-scan flops, shifted in ``shift`` with ``scan_en`` high at 100 MHz. ``scan_en`` must be held low in ``func``. The scan flop has only an inverted output, so every flop inverts the bit that it passes on, and a chain of an odd number of flops delivers at ``scan_out`` the complement of what entered at ``scan_in``. The buffers on the chains do not invert. The chains are stitched after global placement, so their lengths are those of the layout. The table gives each chain as it is seen at the block's ports.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Length (flops)
     - Inverted at ``scan_out``
   * - [7:0]
     - Top, chains 0 to 7
     - (to be measured on the new layout)
     - (to be measured on the new layout)
   * - [15:8]
     - ``u_slice0``, chains 0 to 7
     - 1,599 (chains 0, 1, 3, 4 and 6) and 1,600 (chains 2, 5 and 7), slice run 9
     - Chains 0, 1, 3, 4 and 6
   * - [23:16]
     - ``u_slice1``, chains 0 to 7
     - 1,599 (chains 0, 1, 3, 4 and 6) and 1,600 (chains 2, 5 and 7), slice run 9
     - Chains 0, 1, 3, 4 and 6
   * - [31:24]
     - ``u_slice2``, chains 0 to 7
     - 1,599 (chains 0, 1, 3, 4 and 6) and 1,600 (chains 2, 5 and 7), slice run 9
     - Chains 0, 1, 3, 4 and 6
   * - [39:32]
     - ``u_slice3``, chains 0 to 7
     - 1,599 (chains 0, 1, 3, 4 and 6) and 1,600 (chains 2, 5 and 7), slice run 9
     - Chains 0, 1, 3, 4 and 6

The block holds (to be measured on the new layout) scan flops. Loading the longest chain takes (to be measured on the new layout) shift cycles at 100 MHz.

Scan checks
~~~~~~~~~~~

The three scan checks shift patterns through the chains in Icarus, on netlists written from the layout databases with the kit's cell models. Each chain gets a 96-bit pattern followed by zeros until the pattern has left the longest chain, and every bit that comes out is compared with the bit that went in, complemented where the chain inverts.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - What is covered
     - Result
   * - ``make check-scan-slice``
     - The slice alone, from its latest database that is not older than its chain list
     - Its 8 chains, traced flop by flop against the stitcher's chain list and shifted at their full lengths with the inversion that the trace gives
     - Passed on the slice's final database (slice ECO 1, fourth run, commit f9ac317): 8 chains of 1,599 and 1,600 flops, 96 bits each, none wrong
   * - ``make check-scan-top``
     - The top, each slice replaced by a shift model in which every chain is one flop that does not invert
     - The top's 8 chains at their full lengths, and the wiring of bits 8 to 39 from ``scan_in`` to each slice's pins and back to ``scan_out``. Those 32 chains are shifted with a length of 1, so the slices' own chains are not covered
     - (to be measured on the new layout)
   * - ``make check-scan-block``
     - The top's final database (the ``eco`` variant, which sign-off judges), with the slice's final netlist at all four instances
     - All 40 chains through both levels at their full lengths, each against the length and inversion in the table above
     - (to be measured on the new layout)

The first two checks take their expected lengths and inversions from the stitcher's chain lists and their own trace, so only the block check tests the table. It reads the table from ``tests/cases/block_chains.txt``, one line for each bit, which must be changed together with the table. The length of a chain is measured as the shift edge after which its first known bit comes out, because every flop starts unknown, and its inversion is read from the 96 compared bits, which are either all right or all wrong when the length is right. The check prints one line for each chain and ends with ``PASS scan wcg_top block`` only when every chain has the table's length and inversion and no bit is wrong. ``SCAN_TOP_ODB`` and ``SCAN_SLICE_ODB`` select other databases, for example placed ones, since the chains are stitched at placement. A layout whose chains change fails the check until the table is brought to it. The check takes about four minutes and 4 GB of memory on the placed or globally routed top (rebuild 2).

``make check-scan-block-bad`` runs the block check on a copy of the table in which bit 17 (chain 1 of ``u_slice1``) is one flop longer and bit 24 (chain 0 of ``u_slice2``) does not invert. It passes only when the check fails on exactly those two chains.

Power
-----

The block is fed on its M9 straps. M8 and M9 carry meshes of both supplies over the whole die, and the abstract gives ``VDD`` and ``VSS`` as pins on the M9 straps. The chip's bumps must land on those straps with each rail on a 40 um grid, offset 20 um from the other, at (30 + 40i, 30 + 40j) um for VDD and (10 + 40i, 10 + 40j) um for VSS from the block's origin, because the block's IR drop is judged with its feed points there. The strap widths and pitches are the block's own and are given in the Specification, section Power grid. Inside, the top joins each slice's M6 supply pins on M7.

The static IR drop limit is shared between the levels, because their drops add. Each level is judged from its own feed points.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - Share per rail
     - Measured
     - Run
   * - Slice
     - its M6 supply pins
     - 1.0%
     - 0.73% (5.1 mV)
     - slice run 6 sign-off
   * - Top
     - bump points on M9
     - 2.0%
     - 1.45% (VDD), 1.92% (VSS), each slice drawing at its pins
     - top run 10 sign-off
   * - Block from its bumps
     -
     - 3.0%
     - 2.65% worst (``u_slice0``, VSS), every instance within
     - ``make ir-instances`` on both sign-off runs

.. list-table::
   :header-rows: 1

   * - Power
     - Figure
     - Run
   * - Each slice instance
     - 76.6 mW
     - slice run 6 sign-off
   * - Whole block, four slices counted
     - 381.8 mW
     - top run 10 sign-off

The power figures come from the sign-off power check with the activity of the bench's ``workload`` run, and all rest on estimated SRAM power (section Estimates). The block's drop from its bumps is the top's drop at a slice's pins plus the slice's own, which ``make ir-instances`` adds up for every instance from the two sign-off runs. On those runs it gave 2.65% at worst (13.4 mV of the top at ``u_slice0`` plus 5.1 mV of the slice, on VSS).

Estimates
---------

The SRAMs are ``fakeregfile_64x64`` (32 in the slices and the tag SRAM of the top) and ``fakeregfile_128x64`` (the four staging FIFO SRAMs). Their Liberty is typical only (218 ps read, 50 ps setup and hold) and is used at every corner with a 10% derate, so every timing figure on an SRAM path, every SRAM hold repair and each level's timing model is an estimate. Their power is not characterized. Analysis takes 3 mW for each 64x64 SRAM and 5 mW for each 128x64 SRAM, which is 24 mW in each slice and 23 mW in the top, so every power and IR drop figure is an estimate too.

Slice instances
---------------

The slice is hardened once and placed four times. Its ``slice_id`` input is tied in the top, so the four instances are identical as delivered.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``slice_id``
     - Position
     - Orientation
   * - ``u_slice0``
     - 0
     - upper pair
     - R0
   * - ``u_slice1``
     - 1
     - upper pair
     - R0
   * - ``u_slice2``
     - 2
     - lower pair
     - MX
   * - ``u_slice3``
     - 3
     - lower pair
     - MX

The lower pair is mirrored about the horizontal axis so that the pin edge of every slice faces the spine. A mirrored instance sees different wire lengths to the spine than an upright one, and the single slice budget covers the worst of these contexts.

Late changes
------------

The layout has no spare cells at either level, so a late change cannot be made in the metal layers alone. Every change adds cells, which are placed in the space that fill cells hold and need new base layers.
