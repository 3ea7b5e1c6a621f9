Slice placement, run 1
======================

The slice ``wcg_slice`` was taken from RTL through detailed placement at full size, with ``LINE_ENTRIES`` at 32, by ``make -f flow/Makefile slice-report slice-image``. Synthesis ran at the slow corner (``CORNER=WC``, LVT first with SLVT allowed, ``DFFHQx4`` in ``DONT_USE_CELLS``, no adder map, hierarchical). Every flop was then swapped to its SDFH twin after the floorplan, and the eight chains were stitched after timing-driven global placement. Timing was read at SS from ``constraints/wcg_slice.sdc`` with placement parasitics, ideal clocks, 5% derates and 30 ps of setup uncertainty. Two files of the slice, ``rtl/wcg_tag_entry.sv`` and ``rtl/wcg_line_queue.sv``, are missing from the design description's file list, so the run passed the full list as ``SLICE_RTL`` on the command line.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 55,843 (13,116 flops, 85 clock gates, 17.2% SLVT)
   * - Cell area at synthesis
     - 7,877 um2 of cells, 1,835 um2 of banks
   * - Cells after placement
     - 55,433 (13.2% SLVT), taps left out
   * - Cell area after placement
     - 8,843 um2 of cells, 1,873 um2 of banks
   * - Die and core
     - 155.52 x 140.40 um, core 153.36 x 138.24 um
   * - Utilization
     - 50.5%
   * - Setup WNS at SS
     - -0.014 ns
   * - Setup TNS at SS
     - -0.743 ns
   * - Scan chains
     - 8, of 1,639 or 1,640 flops each

From the reports::

   [INFO FLW-0904] scan swap: 13116 flops now SDFH
   [INFO FLW-0931] bank row at y 110.16 um, keep-out from 108.16 um
   [INFO GPL-1013] Total timing-driven delta area: 238.78 (+2.56%)
   wns_ns -0.014
   tns_ns -0.743

The core was sized from the synthesis count: 7,877 um2 of cells, 956 um2 more for the scan flops (1.35 um against 1.08 um a flop) and 1,873 um2 of banks give 10,706 um2, which fills half of 21,200 um2. The plan's 125 x 112 um assumed 5,000 um2 of cells, so the die grows to 155.52 x 140.40 um, and the top to about 323 x 331 um.

Worst paths
-----------

All of the 40 worst endpoints lie in the lookup loop of the tag CAM. The worst path starts at ``fill_request`` of one entry, runs through the eviction select's OR trees (``u_evict_select``, eight levels), the allocation decision in ``u_tag_cam`` (eleven levels) and the mask write enable of another entry, and ends at that entry's ``mask`` register, in 27 cells. The selected victim is used by lookup in the same cycle, which puts the select and the lookup in one path. The placed WNS of -0.014 ns meets the placement target of -0.050 ns, but this path has no margin left for the clock tree and routing.

Cell count
----------

At 32 entries the slice has 55,843 cells, twice the plan's 27,000 and above the specification's 54,000. An entry costs about 700 cells (464 in ``wcg_tag_entry``, and its share of ``wcg_tag_cam`` and ``wcg_evict_select``), and the rest of the slice about 33,500 (``wcg_compress`` 13,567, ``wcg_pack`` 6,238, ``wcg_line_queue`` 5,961, ``wcg_in_queue`` 3,863). No value in the accepted range reaches 27,000, so ``LINE_ENTRIES`` should be 24, the nearest, for about 50,000 cells.

Open
----

Clock tree, routing and the hold repair at FF were not run. The SRAM clock pins are still on the macro tree. Timing was read with ideal clocks and placement parasitics only, and the banks' figures rest on their typical-only model, so all slacks are estimates. ``signoff run --early`` was not run on the placed database.
