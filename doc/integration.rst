Integration notes
=================

Headcorn-WCG is delivered as the hard block ``wcg_top``, which contains four placements of the hardened slice ``wcg_slice``. The chip places one gateway between each compute tile and its mesh router, with the tile abutting the west edge and the router on the east side. The ports and their behaviour are specified in the Interface. The size, pin sides, port timing, power grid and clocking of the block are derived in the Specification.

Every figure in these notes is a target until the runs that measure it are recorded in the project's run records. Until then the chip team should treat insertion delays, port timing and IR drop as planned values, not as results.

Neighbours
----------

The gateway depends on its neighbours for the following.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - What the gateway needs
   * - Compute tile
     - Abuts the west edge. It drives the store port and samples ``st_ready`` within the 350 ps budgets of the Specification, section Port timing. Those budgets are counted against the mean clock arrival at the gateway's port registers, so the tile's store port registers must be clocked at about the same time.
   * - Tile reset controller
     - Drives ``rst_n`` from a register clocked by ``clk``, timed like a store port input. The same reset must reach the router in the same cycle.
   * - Mesh router, protocol
     - Returns one ``mesh_credit`` pulse for every flit it takes and never more, within the time given in the Interface, section Timing seen at the ports. It is reset together with the gateway and returns no credit for flits sent before the reset (Interface, sections Mesh port and Reset).
   * - Mesh router, clock
     - Its registers are clocked 600 ps after the gateway's clock pin at SS. At FF they are clocked at least 300 ps after it, which the hold check of ``mesh_credit`` uses, and at most 400 ps after it, which the hold check of the flit outputs uses. The 400 ps bound is an assumption. The chip integration must confirm it or give the real figure, because the output hold constraint and its delay cell repair follow from it.
   * - Chip clock
     - ``clk`` enters at the west edge on the spine centre line. Insertion inside the block is given in the section Clock insertion below.
   * - Chip power grid
     - The block is fed at bump points on M9 as described in the Specification, section Power grid. Its IR drop limit counts from those points, so any drop above them belongs to the chip.

Hand-off views
--------------

The Makefile builds the following views for each level, ``wcg_slice`` and ``wcg_top``, from the final routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout. The top layout places the slice layout four times.
   * - LEF
     - Abstract with size, pins and blockages
   * - Liberty
     - Timing model at the sign-off corners
   * - Netlist
     - Verilog netlist after scan insertion and repair
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints for ``func`` and ``shift``. The slice SDC is the single budget set used for all four instances, with its budget record.

Timing that involves the SRAMs rests on their typical-only Liberty with a derate, so the Liberty views and every SRAM path in the reports are estimates.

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

Scan chains
-----------

The block has 40 scan chains, eight in the top and eight in each slice, shifted in ``shift`` with ``scan_en`` high. The scan flop has only a QN output, so every chain inverts at each flop and patterns must account for the inversion. The chains are stitched after placement, and their lengths and order are those of the delivered netlist.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - [7:0]
     - Top
   * - [15:8]
     - ``u_slice0``
   * - [23:16]
     - ``u_slice1``
   * - [31:24]
     - ``u_slice2``
   * - [39:32]
     - ``u_slice3``

Clock insertion
---------------

The top expects the following clock arrivals, counted from its ``clk`` port. They are the planned figures of the Specification, section Clock tree, and are targets until the clock report and flat timing runs are recorded.

.. list-table::
   :header-rows: 1

   * - Point
     - Expected arrival
   * - Each slice clock pin
     - 220 ps or less
   * - Each top sink
     - 430 to 500 ps
   * - Each slice sink, through its slice clock pin
     - 500 ps or less
