Slice route, run 2
==================

The slice ``wcg_slice`` was rebuilt from commit 8b83f53 (RTL as of 6ca8032: nine record slots, the registered ``mesh_credit`` at the top) on an empty build folder by ``make -C flow slice-grt``, followed by ``make -C flow slice-route slice-final slice-gds slice-views``. The front end ran on 6 threads and the back end on 8, beside the top's back end on 4. This record was written while detailed routing was still running; it gives the figures up to global route and the router's progress, and it is to be completed from the final reports.

Changes since run 1
-------------------

- The stitcher drives each ``scan_out`` port through a port buffer (run 1: ``electrical port_buffers`` failed).
- Repair runs with a 20% slew margin and a 10% capacitance margin (run 1: five pins of the ``scan_en`` tree over 320 ps).
- Hold repair after the tree and at global route has a 15 ps margin, and may use the HB delay cells (run 1: one endpoint at -0.035 ps at FF).
- After the tree, the clock gates whose registers come early or late are moved to other taps, three passes, before the constraints are read again.
- The skew figure of the own clock report is the spread of un-derated late arrivals; the derated figure is printed beside it.

Placement
---------

From ``reports/.../3_place_timing.rpt`` (``make -C flow slice-report``), the same figures as the first try of this run in the session before, so the front end repeats at a fixed thread count::

   cells 43297 (LVT 33652, SLVT 9645, other 0)
   slvt_share_pct 22.3
   cell_area_um2 7897.7 macro_area_um2 1872.6 core_area_um2 19046.8 utilization_pct 51.3
   wns_ns 0.067
   tns_ns 0.000

The stitcher built eight chains of 1,589 or 1,590 flops (12,719 in all).

Clock tree
----------

Gate balancing moved 12, 8 and 5 of the 85 clock gates in its three passes, and the register mean at SS rose from 272.1 to 277.9 ps with placement parasitics. The banks were hung at 250.8 to 262.0 ps against a target of 235.6 ps, so they stand 16 to 26 ps later than aimed. Hold repair after the tree found 10,605 endpoints and inserted 9,923 delay cells, against 6,285 in run 1, and ended without reaching its 15 ps margin everywhere (``RSZ-0064``).

Global route
------------

No overflow. Usage rose against run 1 (39.0% and 40.0% on M2 and M3) with the extra delay cells::

   M2              330665        140211           42.40%             0 /  0 /  0
   M3              566398        241632           42.66%             0 /  0 /  0
   M4              476169        163719           34.38%             0 /  0 /  0
   Total          2211662        670820           30.33%             0 /  0 /  0

Wire length 497,419 um. Repair at global route added 699 hold cells and ended with hold at +15.0 ps. Setup at SS ends at -3.7 ps on one endpoint, the SE pin of a clock gate in ``u_record_path``: the flow leaves ``scan_en`` free and times it at 1 GHz, which sign-off does not (``func`` holds it at 0, ``shift`` times it at 10 ns).

Detailed route
--------------

The router started from 16,066 violations after its first pass (45 minutes) and reached 3,801 after the first repair iteration (59 minutes); the second iteration was at about 3,700 when this record was written. Run 1 took 95 minutes for all seven iterations. The iterations here are about twice as long, which matches the higher M2 and M3 usage and the 40% more delay cells; the machine was also running the top's detailed route beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 46 s
   * - Floorplan
     - 2 min 12 s
   * - Placement
     - 12 min 12 s
   * - Clock tree with repair
     - 9 min 0 s
   * - Global route with repair
     - 16 min 9 s
   * - Detailed route
     - over 120 min, running when this record was written

Open
----

Detailed routing, fill, the final database, GDS, the timing views, the own clock report and the full sign-off run of this slice were not finished when this record was written, so none of the run-1 misses in the pending list is shown closed yet. The banks come 16 to 26 ps later than their target, so the 25 ps lead over the register mean that the plan gives them is lost at placement parasitics; their hold and setup are to be read from the final report.
