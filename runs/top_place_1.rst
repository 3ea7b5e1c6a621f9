Top placement, first run
========================

The top ``wcg_top`` was taken through synthesis, floorplan, global placement, scan stitching and detailed placement with the stock flow and the hooks in ``flow/top`` (4 cores). The slices are placed as a hard macro from an abstract written by ``flow/top/slice_views.tcl`` out of the slice flow's floorplan database (``2_floorplan.odb``, unplaced cells, no clock tree), because the slice flow had written no abstract yet. Every timing figure below rests on that view and on the typical-only SRAM models, so all of them are estimates.

What was run
------------

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' synth floorplan place
   openroad -no_init -exit flow/top/report_place.tcl        (ODB_FILE=3_place.odb, SS, func)
   signoff run signoff/wcg_top.toml --early build/top/results/asap7/wcg_top/base/3_place.odb --out build/sdc/early_top_place

A first pass used a stand-in abstract of 125 x 112 um from the plan. The slice flow's floorplan then came out at 155.52 x 140.4 um, so the die is now sized from the abstract's ``SIZE`` in ``config.mk`` and the run was repeated. Global placement of the repeated run stopped in timing-driven mode::

   [CRITICAL RSZ-2008] buffering pin input275/Y: wire step options empty
   make[1]: *** [/opt/orfs/flow/Makefile:459: do-3_3_place_gp] Error 1

The top now places with ``GPL_TIMING_DRIVEN = 0``, and the run passed. Detailed placement reported no overlap, region or site error::

   [INFO DPL-0313] Found 0 cells in wrong regions.
   [INFO DPL-0311] Found 0 overlaps between adjacent cells.

Scan swap turned 10,541 flops into SDFH, and the stitcher made the eight top chains of 1,317 or 1,318 flops (``FLW-0913``). The slices' chains pass through ``scan_in[39:8]`` and ``scan_out[39:8]`` untouched.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 323.08 x 331.02 um, 106,947 um2
   * - Slice abstract
     - 155.52 x 140.4 um, four copies, lower pair MX
   * - Spine
     - 323.08 x 50 um, 16,154 um2
   * - Top cells in the spine
     - 28,806 cells and 2,297 taps, 5,930 um2
   * - SRAMs in the spine
     - 5 macros, 1,358 um2
   * - Spine utilization (cells and SRAMs)
     - 45.1%
   * - Setup WNS at SS, ideal clock
     - -352 ps (``mesh_credit`` to ``u_mesh_port/credit_count``), TNS -1,368 ps
   * - Worst internal setup at SS, ideal clock
     - +114 ps (store port to ``u_dist_port1/dist_dest``)
   * - Hold WNS at SS, ideal clock
     - -507 ps (``mesh_data`` outputs)

The four failing setup endpoints are the credit counter behind ``mesh_credit``, whose 1,100 ps input delay is counted from the clock pin. With an ideal clock the capturing flop sees no insertion delay. With the planned 500 ps at the top's sinks the path gains about that much, which leaves about +150 ps. The hold misses are the flit outputs against the router's clock at 600 ps (SS), which the tree and the flow's hold repair with delay cells have to meet. Neither can be judged before clock tree synthesis.

The early sign-off run on the placed database gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing, in both modes and at every corner. It noted 32 slice scan outputs without a driver, since the slice view has no stitched chains yet.

Open and unchecked
------------------

The slice view comes from an unplaced and unbuffered slice, so its ``scan_en`` pin carries 13,829 fF and its ``clk`` pin the sum of all its clock pins. Repair design put ``BUFx24`` wire buffers in front of each slice's ``scan_en`` and still reported slews up to 11.7 ns there. This goes away with a view from the slice's placed or routed database.

The slice's internal insertion delay is zero in this view, so the slice boundary paths are timed without it.

The power grid was built (M1, M2, M5 and M6 in the spine, M7 over the die, M8 and M9 meshes at 40 um per rail) but neither DRC, ``check_power_grid`` nor IR drop was run. Short M6 pieces of the spine grid stand in the channel between the slice columns.

The top holds 28,806 cells after placement repair, against the specification's limit of 30,000 and the plan's estimate of 15,000. Of its 10,541 flops, 6,216 are the four return queues. The clock tree and hold buffers will add to this, so the count is likely to pass the limit.

Timing-driven global placement is off. Clock tree, routing and sign-off were not run.
