Top route, run 2
================

The top ``wcg_top`` was rebuilt from commit e5854d3 (RTL as of 6ca8032) on an empty build folder. Its synthesis, floorplan and placement read slice views written from the slice's floorplan database (``make -C flow top-views SLICE_VIEW_ODB=.../2_floorplan.odb``, then ``top-place``), so that the top could start while the slice was placed. The abstract is the same at every slice stage, since every slice layer up to M6 is blocked whole and the pins are fixed at the floorplan; the timing views are not. Before the clock tree the views were written again from the slice's clock-tree database (``make -C flow top-views``), and ``top-cts top-grt``, then ``top-route top-final top-gds`` ran on them on 4 threads. This record was written while detailed routing was still running.

Placement
---------

From ``make -C flow top-report``: die 306.67 x 336.96 um (103,334 um2), spine 21,467 um2 with 32,193 cells of 6,044 um2 and SRAMs of 1,358 um2, utilization 34.5%. The placed timing uses an ideal clock, so ``mesh_credit`` (an input delay of 1,100 ps against the pin) and the mesh outputs show -291 ps and -508 ps there; both are counted against the built tree below. The top's scan stitcher built its chains of 1,317 or 1,318 flops.

Clock tree
----------

From ``logs/.../4_1_cts.log``, late arrivals at SS with placement parasitics:

.. code-block:: text

   [INFO FLW-0971] 89 buffers on clock gates, registers from 407.9 to 494.3 ps, target 452.7 ps
   [INFO FLW-0971] 12 buffers on leaf nets, registers from 443.2 to 494.3 ps, target 452.7 ps
   [INFO FLW-0962] register tree mean 456.7 ps at the slow corner, target 455 ps
   [INFO FLW-0973] 0 trunk delay buffers, slice registers about 492.4 ps against the register mean 459.1 ps
   [INFO FLW-0964] u_slice0/clk clocked at 260.5 ps, limit 220 ps
   [INFO FLW-0968] u_stage_fifo/g_lane\[1\].u_lane/u_macro clocked at 462.7 ps, target 434.1 ps
   [INFO FLW-0969] register tree mean 459.3 ps at the slow corner

The four slice clock pins are clocked at 260.1 to 260.7 ps against the plan's 220 ps (run 1: 212.1 to 214.1 ps). The hook put four balance buffers in front of the west column's tap, so both columns now arrive with the east one, which is reached through three trunk stations. The cause of the 45 ps rise over run 1 was not found in this run. A probe on the clock-tree database (late arrivals at SS with the platform's wire resistance, not the M5 figure that the hook uses, so about 10% above the hook's figures) shows where the time goes: the port net also feeds the stock tree's root buffer 141 um east of the port, so the first trunk station sees a 69 ps slew, and each 110 um trunk segment arrives with a 124 to 135 ps slew and costs about 40 ps of wire, so the east tap is reached at 252 ps. With the slice's own tree, the slice registers come about 33 ps after the spine's register mean. The five SRAMs were hung at 451.4 to 462.7 ps, at or after the register mean rather than the 25 ps ahead that the plan gives them. Hold repair after the tree inserted 8,805 cells.

Global route
------------

No overflow on any layer; M4 is the fullest at 32.8%. Setup at the end of repair: +7.9 ps. Hold: every endpoint but one within the 10 ps margin. The one left is ``u_mesh_port/credit_q``, at -101.6 ps: the flow times both corners in one session with the fast corner's earliest credit arrival of 300 ps, which the specification gives for FF only; at SS the credit arrives no earlier than 600 ps. The repair cannot meet a 300 ps arrival at SS without breaking setup at FF. Global route with repair took 32 minutes, most of it in that repair.

Open
----

Detailed routing, the final database, GDS, timing with the routed slice's views, the own clock report and the full sign-off run of the top were not finished when this record was written. The slice clock pins miss the plan's 220 ps by about 40 ps; the limits that count are 600 ps of insertion to every sink and 100 ps of skew across levels, which are to be read from the final clock report.
