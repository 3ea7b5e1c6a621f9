Top run 4
=========

The top ``wcg_top`` was built from commit c83035a (RTL 6ca8032) on an empty build folder, on 6 threads, with the views that slice run 4 wrote from its routed database (abstract, and Liberty at SS, TT and FF, each corner in a session of its own) and centred on that run's own routed clock report (``6_final_clock.rpt``: registers 234.0 to 288.5 ps after the slice clock pin at SS). It is the first top built on the routed slice's own abstract and on the redesigned grid through detailed routing. Commands: ``make -C flow top-slice-ports top-place``, then ``top-cts top-clock-cts top-grt top-clock-grt`` and ``top-route top-final``, each with ``TOP_WORK``, ``TOP_SLICE_VIEWS`` and ``TOP_SLICE_CLOCK_REPORT`` naming slice run 4's results.

Clock tree
----------

Placement came out like run 3a's rather than 3b's, and the stock tree with it: spine registers from 430.0 to 536.1 ps before the balance. From ``logs/.../4_1_cts.log``::

   [INFO FLW-0971] 81 buffers on leaf nets, registers from 501.6 to 551.3 ps, target 534.2 ps
   [INFO FLW-0982] slice registers 234.0 to 288.5 ps after the slice clock pin (slice clock report 6_final_clock.rpt)
   [INFO FLW-0962] slice registers 1.4 ps from the spine registers at the slow corner, delay goes in front of spine_clock_root
   [INFO FLW-0964] u_slice0/clk clocked at 266.8 ps, its registers 500.8 to 555.3 ps
   [INFO FLW-0965] skew across levels 55.0 ps, insertion 555.4 ps, slice pins within 0.5 ps

No late group had to move to an earlier tap. Hold repair after the tree inserted 8,122 cells for 8,435 endpoints and left ``u_mesh_port/credit_q``, whose fast-corner earliest arrival the flow times at SS too. The own report at the tree (``make -C flow top-clock-cts``)::

   SS top registers 10542 late min 502.3 mean 536.7 max 552.7 ps, skew 50.4 ps, early min 444.2 ps
   SS sram u_header_builder/u_tag_sram/u_macro/rclk early 454.9 late 514.1 ps, -18.8 ps from the register mean
   SS port registers: worst u_ret_queue2/g_slot[2].flit[64]$_DFF_P_/CLK, -11.1 ps from the mean (limit 50) met
   SS all sinks: insertion 555.7 ps (limit 600), skew across levels 55.1 ps (limit 100), spread with derates 111.5 ps met

Global route
------------

No overflow (M4 fullest at 33.5%, M7 at 3.8%), no balance buffer needed, and the stage took 22 minutes. Repair met setup (+1.3 ps in the flow's view) and inserted 629 hold cells, leaving ``u_mesh_port/credit_q`` at -128.4 ps for the same reason as at the tree. On global routes (``make -C flow top-clock-grt``)::

   SS top registers 10542 late min 498.9 mean 529.0 max 559.3 ps, skew 60.4 ps, early min 435.9 ps
   SS port registers: worst u_ret_queue2/g_slot[2].flit[64]$_DFF_P_/CLK, -26.6 ps from the mean (limit 50) met
   SS slice u_slice0/clk early 224.9 late 252.4 ps, sinks 458.9 to 540.9 ps (limit 600) met
   SS slice u_slice1/clk early 232.3 late 260.8 ps, sinks 466.3 to 549.3 ps (limit 600) met
   SS all sinks: insertion 559.3 ps (limit 600), skew across levels 72.9 ps (limit 100), spread with derates 123.4 ps met
   FF all sinks: insertion 339.1 ps (limit 600), skew across levels 52.7 ps (limit 100), spread with derates 72.2 ps met

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated
     - Run 3e, global route
     - Run 4, clock tree
     - Run 4, global route
   * - Spine registers (ps)
     - 528.4 to 588.7
     - 502.3 to 552.7
     - 498.9 to 559.3
   * - Slice clock pins, late (ps)
     - 279.1 to 287.4
     - 266.7 to 267.2
     - 252.4 to 261.0
   * - Skew across levels (ps)
     - 65.1
     - 55.1
     - 72.9
   * - Insertion (ps)
     - 588.7
     - 555.7
     - 559.3

Insertion now has 40 ps of margin. The slice pins lie 8.6 ps apart, within their 10 ps, but 14 ps earlier on global routes than on the tree, against 7.7 ps earlier for the spine register mean, so skew across levels grew from 55.1 to 72.9 ps. The spine spreads over 60.4 ps against its 55 ps share.

Detailed route, stopped
-----------------------

Detailed routing ran for 3 h 30 min on 6 threads and was stopped in its third iteration, since it could not end before the session did and the router keeps no state between runs. Violations after each iteration: 22,247 and 5,538 (top route 2: 15,855 and 2,631), and about 4,900 at 60% of the third. After the second iteration the violations were, from ``logs/.../5_2_route.log``::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    125      0     71      0     16      0      1
   Metal Spacing      114     78      0    414      0    478      0     83      0     19      0
   Rect Only            0    251      0    249      0    897      0    545      0      6      0
   Short                0     88      4     97      5    142      1      7      0      6      0
   eolKeepOut           0    502      0    143      0    339      0     31      0     15      0

Each iteration took about 85 minutes, against 1 h 49 min for all 21 iterations of top route 2 on 4 threads, and the rectangle-only violations on M4 and M5 (1,442) lead. Two things changed between the runs: the routed slice's abstract, whose obstructions differ from the clock-tree abstract's, and the redesigned grid with its M7 straps over the slices. Where those violations lie, and which of the two causes them, has not yet been read; the next start of the top's detailed route waits for that, using the saved global route database of this run.
