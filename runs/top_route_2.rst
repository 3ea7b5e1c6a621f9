Top route, run 2
================

The top ``wcg_top`` was rebuilt from commit e5854d3 (RTL as of 6ca8032) on an empty build folder. Its synthesis, floorplan and placement read slice views written from the slice's floorplan database (``make -C flow top-views SLICE_VIEW_ODB=.../2_floorplan.odb``, then ``top-place``), so that the top could start while the slice was placed. The abstract is the same at every slice stage, since every slice layer up to M6 is blocked whole and the pins are fixed at the floorplan; the timing views are not. Before the clock tree the views were written again from the slice's clock-tree database (``make -C flow top-views``), and ``top-cts top-grt``, then ``top-route top-final top-gds`` ran on them on 4 threads. A second build of the same commit from an empty build folder, on another machine, gave the same placement, clock-tree and global-route figures to the last digit, and was taken on to GDS and sign-off; the figures from detailed routing on are that build's.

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

Detailed route
--------------

Detailed routing ended with no violations after 21 iterations, in 1 h 49 min on 4 threads. Violations after each iteration, from ``logs/.../5_2_route.log``: 15,855, 2,631, 1,831, 296, 188, 170, 164, 160, 159, 150, 131, 119, 117, 112, 95, 36, 33, 91, 26, 22 and 0. Filler, the final database and the GDS with the slice's layout merged followed (``top-final top-gds``).

Final timing and clocks
-----------------------

From ``reports/.../6_final_timing_CORNER.rpt`` after ``make -C flow top-retime``, which times each corner in a session of its own with the routed slice's views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold failing endpoints
   * - SS
     - +46.6
     - +9.6
     - 0
   * - TT
     - +83.0
     - -129.0
     - 259
   * - FF
     - +46.1
     - -23.8
     - 104

Every hold miss is a ``mesh_data`` output. At FF the constraints hold the flits for 400 ps after the pin, and at TT for 600 ps, the SS figure, since the specification gives the router's clock only at SS and FF. The flow repairs both corners in one session with the fast corner's figure, and left these outputs 20 to 24 ps short at FF.

From ``reports/.../6_final_clock_CORNER.rpt`` (``make -C flow top-clock``), late arrivals from the clock port:

.. code-block:: text

   SS top registers 10542 late min 399.7 mean 436.4 max 496.9 ps, skew 97.2 ps, early min 347.8 ps
   SS port registers: worst u_header_builder/pending_tags[4]$_DFFE_PP_/CLK, 39.0 ps from the mean (limit 30) MISSED
   SS slice u_slice0/clk early 205.8 late 231.7 ps, sinks 393.9 to 530.4 ps (limit 600) met
   SS slice u_slice1/clk early 240.6 late 270.7 ps, sinks 428.6 to 569.4 ps (limit 600) met
   SS all sinks: insertion 569.9 ps (limit 600), skew across levels 170.2 ps (limit 100), spread with derates 222.1 ps MISSED
   FF all sinks: insertion 376.4 ps (limit 600), skew across levels 135.2 ps (limit 100), spread with derates 164.4 ps MISSED

Insertion is met at every corner. Skew across levels is not, for three reasons that add up. The east column's clock pins are 39 ps after the west column's, because the trunk segment to the east tap detours around the spine's bus traffic (Flat timing, run 1). The spine's own registers spread over 97 ps, against the 86 ps that the hook measured with placement parasitics. And the slices' registers sit 51 ps (west) and 90 ps (east) after the spine's register mean of 436 ps, since the slice pins came out at 232 and 271 ps rather than the plan's 220 ps while the hook held the spine's registers at its 455 ps target, which routing moved to 436 ps. The SRAMs were hung 12 to 28 ps after the register mean, not 25 ps before it.

Sign-off
--------

``make -C flow top-signoff`` (``signoff run signoff/wcg_top.toml -j 4`` with the routed slice's views) ended with ``SIGNOFF FAIL``: 22 checks passed, ``sdc`` was open on its pending row, and seven checks failed.

.. code-block:: text

   FAIL  structure    fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": st_addr[0] ... st_addr[4]
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst u_stage_fifo/_2527_/B 0.3377 ns (at most 0.32)
   FAIL  slack        fail output_hold/func/TT: -0.12498 ns, mesh_data[253]; 259 of 300 endpoints miss
                      fail output_hold/func/FF: -0.021674 ns, mesh_data[250]; 94 of 300 endpoints miss
                      fail hold/shift/FF: -0.009886 ns, mesh_credit to u_mesh_port/credit_q (SS -4.6 ps, TT -5.9 ps)
   FAIL  macros       fail lef/wcg_slice: 10 differences from the LEF that the layout was made with
   FAIL  ir           fail drop/VDD: 6.196 % (at most 2), 43.4 mV at u_stage_fifo/g_lane[2].u_lane/u_macro
                      fail drop/VSS: 5.774 % (at most 2), 40.4 mV at u_stage_fifo/g_lane[2].u_lane/u_macro
   FAIL  levels       fail wcg_slice: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for wcg_top

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, grid, routing, power, drc, lvs, corners, parasitics, clocks, constrained and exceptions. Each failure and its cause:

- ``structure``: the store port's ``st_addr[4:0]`` are ignored by the specification (32-byte aligned stores), so they are unread. The configuration now lists them under ``[[allow]]`` with that reason. A run of ``--only structure`` after that found every structure item met, and failed only on the pending row written for them, which was then removed.
- ``electrical``: seven inputs in the staging FIFO's write logic at 338 ps against the 320 ps slew limit at SS. Repair ran with a 20% slew margin on placement parasitics, which the routed wires of these nets overran.
- ``slack``: the flit outputs at FF miss the 400 ps hold by up to 22 ps; at TT the constraints ask for the SS figure of 600 ps, which TT's faster cells miss by up to 125 ps. In ``shift`` the constraints give ``mesh_credit`` a minimum of 0 against the mean register clock, and its port register, which is clocked early, misses that by up to 10 ps.
- ``macros``: the top was laid out with the slice abstract written from the slice's clock-tree database, whose obstructions differ from the routed slice's abstract (they end 0.55 um lower, and the Vt layers are drawn differently), so the check finds ten differences.
- ``ir``: 6.2% on VDD and 5.8% on VSS against the top's 2.0% share, worst at the staging FIFO's lane 2 SRAM in the middle of the spine, with the bumps on their 40 um grid and 5 mW for each 128x64 SRAM (an estimate).
- ``levels``: the slice's own sign-off run did not pass, so the top cannot count the slice as signed off.
- ``record``: no figures had been recorded. A second run with ``--record`` (``--only bench,size,placement,routing,power,slack,exceptions,record``) wrote them to ``runs/signoff.csv``. By then the slice's own figures were recorded too, so that run counted each slice with the 76.6 mW of its own run and gave 376.8 mW for the top, where the full run, with no slice figure, gave 70.4 mW. The full run's power check named ``wcg_slice`` among the macros whose power is only what Liberty and the limits state, and nothing states it, so its IR drop most likely carried no slice current; the next run's will then be higher.

Other checks
------------

``make check-scan-top``: ``scan shift: PASS`` for the eight top chains of 1,317 or 1,318 flops and the 32 slice chains through the top, 96 bits each, 0 wrong. ``make level-report``: ``report_levels: PASS``, with SLVT at 20.7% (slice), 17.8% (top) and 20.3% over both levels with four slices counted, against 28%. The layout picture is ``runs/top_route.png`` (``make -C flow top-route-image``: the top's M6, M7 and M9 above the slices).

Next
----

The settings for the next top run are committed and have not been run: the spine's register target rises from 455 to 525 ps, so that the spine's registers meet the slices' (487 to 526 ps here), and the two slice clock columns are balanced again on a first global route before the flow's own, where the east trunk's detour shows. With this run's figures, the first would move the spine's registers to about 480 to 567 ps and the second would bring the west slices' registers to the east ones' 499 to 571 ps, which would put skew across levels near 90 ps and insertion near 571 ps; both are estimates until the run. The new target leaves the plan's 430 to 500 ps for the spine's sinks (Specification, section Clock tree), which assumed slice pins at 220 ps; the plan is to follow once a run confirms the move. The later flit outputs gain hold at FF by the same move.

