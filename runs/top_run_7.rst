Top run 7
=========

The top ``wcg_top`` was built from commit 4cbeab0 in ``build/top``, on 6 threads, with slice run 6's routed views and routed clock report, by the same commands as top run 6 (``make -C flow top-slice-ports top-place``, ``top-cts top-clock-cts``, ``top-grt top-clock-grt``, ``top-route``). It differs from top run 6 in three ways:

* The core grid's M5 straps start 2.1 um in from the die edge (commit e344da1), so that no strap's via stack lies on the store port's M4 pins. In top run 6 every violation left after eleven router iterations lay within 2 um of the west edge.
* Every buffer of the clock tree is BUFx12 in SLVT, as in the slice, in place of LVT. On top run 6's global routes, swapping the 1,858 tree buffers to SLVT moved the slice pins from 301.1 to 313.5 ps to 258.0 to 269.5 ps and the spine's registers from 513.7 to 596.7 ps to 443.9 to 515.2 ps (probe on a copy, same routes). With LVT the slice pins alone use 301 to 313 ps of the 600 ps, and the slice's own tree 228.5 to 295.2 ps more.
* A hook after the flow's own global route measures the slice pins again and balances them, because that route moved them 12.4 ps apart in top run 6 after the earlier hook had balanced them.

Clock tree
----------

From the own report at the tree (``make -C flow top-clock-cts``)::

   SS top registers 10542 late min 473.2 mean 508.8 max 527.0 ps, skew 53.8 ps, early min 419.8 ps
   SS slice u_slice0/clk early 203.1 late 228.5 ps, sinks 431.6 to 523.7 ps (limit 600) met
   SS all sinks: insertion 527.0 ps (limit 600), skew across levels 70.4 ps (limit 100), spread with derates 107.2 ps met
   FF all sinks: insertion 354.3 ps (limit 600), skew across levels 65.1 ps (limit 100), spread with derates 82.4 ps met

Hold repair after the tree inserted 8,458 cells (top run 6: 8,554).

Global route
------------

No overflow (M4 fullest at 33.6%, M7 at 4.1%). Repair ended at +4.3 ps of setup in the flow's view and added 290 hold cells. On the hook's first route the slice pins came at 242.3 to 245.0 ps, and one branch buffer went in front of the slice tree. After the flow's route the pins lay 6.2 ps apart, so the new hook added no buffer. Own report on global routes (estimated parasitics)::

   SS top registers 10542 late min 484.2 mean 533.5 max 582.3 ps, skew 98.2 ps, early min 429.4 ps
   SS slice u_slice0/clk early 231.4 late 259.9 ps, sinks 459.9 to 555.1 ps (limit 600) met
   SS slice u_slice1/clk early 236.6 late 265.9 ps, sinks 465.1 to 561.1 ps (limit 600) met
   SS all sinks: insertion 582.3 ps (limit 600), skew across levels 98.2 ps (limit 100), spread with derates 152.9 ps met
   FF all sinks: insertion 398.6 ps (limit 600), skew across levels 87.0 ps (limit 100), spread with derates 116.4 ps met

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated
     - Run 6, global route
     - Run 7, clock tree
     - Run 7, global route
   * - Spine registers (ps)
     - 513.7 to 596.7
     - 473.2 to 527.0
     - 484.2 to 582.3
   * - Slice clock pins, late (ps)
     - 301.1 to 313.5
     - 228.1 to 228.6
     - 259.9 to 266.1
   * - Insertion (ps)
     - 608.7
     - 527.0
     - 582.3
   * - Skew across levels (ps)
     - 95.0
     - 70.4
     - 98.2

Insertion and the slice pins are now inside their limits, but the spine's own spread grew from 53.8 ps on the tree to 98.2 ps on global routes and takes nearly all of the 100 ps. Per register, global routes added 9 to 63 ps (median 22 ps) to the tree's estimate. Per clock net, one net stands out: ``clknet_leaf_16_clk`` of the stock tree drives three clock gates and a buffer across 104 um, and the router, which takes a net with clock gate loads for a leaf net, laid 196 um of guides for it. Its delay grew from 50.6 to 82.1 ps, and the registers behind its gates, whose groups had each been given a balance buffer on the tree, are the latest (582.3 ps). No other clock net grew by more than 7 ps. At the early end, the 254 registers below 495 ps belong to leaf groups that were still early when the hook's two rounds of leaf balance ended: the tree's own report ends at 472.9 ps against the 507.8 ps target.

Two changes were tried on copies of this run's placement database, each in a work folder of its own, and judged at global route:

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated
     - Run 7
     - Buffer beside far clock gates
     - Four leaf rounds
   * - Spine registers on the tree (ps)
     - 473.2 to 527.0
     - 473.3 to 548.7
     - 497.1 to 525.7
   * - Spine registers on global routes (ps)
     - 484.2 to 582.3
     - 484.0 to 587.8
     - 509.3 to 564.3
   * - Slice clock pins on global routes (ps)
     - 259.9 to 266.1
     - 298.8 to 299.0
     - 254.6 to 264.2
   * - Insertion on global routes (ps)
     - 582.3
     - 594.2
     - 564.3
   * - Skew across levels on global routes (ps)
     - 98.2
     - 110.2
     - 81.2

A buffer beside each clock gate that lies more than 20 um from its driver on a net of 40 um or more turns such nets into buffer-only nets. Before the balance it applied to 15 gates, not only the three of ``clknet_leaf_16_clk``, and the gates' groups then needed up to four stacked balance buffers: the latest registers on global routes sat behind an 80 um net from a stock leaf buffer at (52, 188 um) to a feed buffer at (131, 196 um). It was not taken up. Four rounds of leaf balance in place of two brought the tree's spread to 28.6 ps and the spread on global routes to 55.0 ps, the plan's figure. That change was committed (964a0e2) and its database continued as top run 8.

Detailed route
--------------

Run on 6 threads beside top run 8, it ended with no violations after nine iterations in 2 h 18 min (peak 15.1 GB). Violations after each iteration, from ``logs/.../5_2_route.log``: 16,907, 2,581, 1,880, 107, 4, 3, 2, 2 and 0. The 107 left after the fourth iteration were spread over the spine (shorts, spacing and end-of-line markers on M2 to M4 between the return and staging nets), and none lay at the west edge: the M5 strap offset removed the cause of top run 6's tail of 96. The last two were M3 spacing markers against VDD and VSS.

The flow's make stopped here by mistake: its next target saw the tree stage's inputs changed by commit 964a0e2 and began the tree again. It was stopped before it had written a database, and the final stage, timing reports and GDS were run by the stock flow's own targets on this run's routed database.

Final timing and clocks
-----------------------

From ``reports/.../6_final_timing_CORNER.rpt``, each corner timed in a session of its own with the routed slice's views and the final database's extracted parasitics::

   SS setup wns_ps 71.9 tns_ps 0.0 failing_endpoints 0
   SS hold wns_ps 9.5 tns_ps 0.0 failing_endpoints 0
   TT setup wns_ps 104.4 tns_ps 0.0 failing_endpoints 0
   TT hold wns_ps 10.3 tns_ps 0.0 failing_endpoints 0
   FF setup wns_ps 68.5 tns_ps 0.0 failing_endpoints 0
   FF hold wns_ps -14.7 tns_ps -600.8 failing_endpoints 97

Every FF hold miss is a ``mesh_data`` output against the router's 400 ps capture at FF, as in top route 2 (-21.7 ps there); the flow repairs both corners in one session. The ECO stage mends them. The final database has 40,506 cells (7,340.5 um2) on a die of 103,334.2 um2.

From ``reports/.../6_final_clock_CORNER.rpt`` (the own clock report on the final database, late arrivals from the clock port)::

   SS top registers 10542 late min 454.2 mean 486.5 max 528.8 ps, skew 74.6 ps, early min 402.4 ps
   SS port registers: worst u_inject_arb/out_data[128]$_DFF_P_/CLK, 20.6 ps from the mean (limit 50) met
   SS slice u_slice0/clk early 202.7 late 228.3 ps, sinks 431.2 to 523.5 ps (limit 600) met
   SS slice u_slice1/clk early 205.8 late 231.9 ps, sinks 434.3 to 527.1 ps (limit 600) met
   SS all sinks: insertion 528.8 ps (limit 600), skew across levels 74.6 ps (limit 100), spread with derates 126.4 ps met
   TT all sinks: insertion 417.2 ps (limit 600), skew across levels 77.6 ps (limit 100), spread with derates 103.2 ps met
   FF all sinks: insertion 358.0 ps (limit 600), skew across levels 68.8 ps (limit 100), spread with derates 92.9 ps met

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Top route 2, routed
     - Run 7, global route (estimated)
     - Run 7, routed and extracted
   * - Spine registers (ps)
     - 399.7 to 496.9
     - 484.2 to 582.3
     - 454.2 to 528.8
   * - Slice clock pins, late (ps)
     - 231.7 to 270.7
     - 259.9 to 266.1
     - 228.3 to 232.1
   * - Insertion (ps)
     - 569.9
     - 582.3
     - 528.8
   * - Skew across levels (ps)
     - 170.2
     - 98.2
     - 74.6

Insertion, skew across levels and the spread of the slice pins (3.8 ps against 10 ps) are met at every corner. The routed clock came out 30 to 54 ps earlier than the estimate on global routes, and its spread 24 ps narrower: the estimate on global routes was pessimistic for this tree, as the slice's own were (slice run 6: 22 ps). Its SRAM lines and the slices' figures rest on the typical-only SRAM models and on the slice's own clock report, so they are estimates; flat timing on both routed levels is to confirm them.

Sign-off of the routed database
-------------------------------

``signoff run signoff/wcg_top.toml -j 4 -D slice_views=build/slice/results/asap7/wcg_slice/base -D top_variant=base``, on the routed database before the ECO stage, ended with ``SIGNOFF FAIL``: 22 checks passed, ``electrical`` and ``record`` were open on their pending rows, and six failed::

   FAIL  equiv        fail registers: 11 of 10542 registers' next states differ from the synthesised netlist: u_header_builder.out_data[107], u_header_builder.out_data[48], ...
   FAIL  rtl          fail registers: 11 of 10542 registers' next states differ from the RTL: (the same 11)
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_inject_arb/_1694_/A1 0.3251 ns (at most 0.32)
   FAIL  slack        fail output_hold/func/FF: -0.014465 ns (at least 0), u_mesh_port/mesh_data[201]$_DFF_P_/QN to mesh_data[201]; 95 of 300 endpoints miss
   FAIL  ir           fail pending/drop/*: nothing fails under the pending row wcg_top:ir:drop/*: remove the row
   FAIL  macros       fail pending/lef/wcg_slice: nothing fails under the pending row wcg_top:macros:lef/wcg_slice: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row wcg_top:levels: remove the row
   SIGNOFF FAIL wcg_top (not signed off): 22 passed; failed: equiv, rtl, macros, ir, slack, levels; open: electrical, record

Passed: lock, placement, size, design, structure, grid, crossings, parasitics, corners, lvs, coverage, exceptions, clocks, constrained, sdc, power, routing, bench, gatesim, mutants, drc (211 of 1,054 windows, 63 minutes) and goals. The sign-off's IR analysis gave 1.44% (10.1 mV) on VDD and 1.92% (13.4 mV) on VSS against the top's 2.0%, with 380.9 mW in all (each slice at the 76.6 mW of its own sign-off run), where top route 2 on the old grid gave 6.2% and 5.8%. The slack check also found the pending rows for flit hold at TT and for ``mesh_credit`` in ``shift`` with nothing failing under them. Those five rows and the one for the slice abstract are removed.

The equivalence and RTL checks found a fault of the top's tree hook. The 11 registers (``out_data[48]`` to ``[52]``, ``[57]`` to ``[61]`` and ``[107]`` of the header builder) hang on one leaf buffer below the stamp clock gate. The hook's step that pulls late groups to earlier taps moved that buffer's input to a tap of the free-running register tree (``clknet_3_6__leaf_clk_regs``), so the registers were clocked in every cycle and no longer held their value while the gate was shut. The tree's taps were taken from the spine's free-running tree for every group, which is right for the gates themselves but not for a leaf buffer behind one. Top runs 6 and 8 made the same move (``1 late leaf nets moved to earlier taps`` in their tree logs). The hook now takes a group's taps from below the clock gate that the group's driver sits behind, or from the free-running tree when there is none (commit 23aa7b4). On the next tree database, that of top run 9, a one-off comparison found every one of the 10,542 spine registers behind the same clock gate as on the placed database; on this run's final database the 11 registers are the only difference.

ECO stage
---------

``make -C flow top-eco`` was run on this run's routed database as the first routed ECO of the top. Its timing before the edit (``reports/.../eco/eco_timing.rpt``)::

   before SS func setup_wns_ps 71.9 setup_misses 0 hold_wns_ps 9.5 hold_misses 0 slew_misses 1 cap_misses 0 fanout_misses 0
   before SS shift setup_wns_ps 7551.5 setup_misses 0 hold_wns_ps 2.9 hold_misses 0 slew_misses 1 cap_misses 0 fanout_misses 0
   before FF func setup_wns_ps 68.5 setup_misses 0 hold_wns_ps -14.7 hold_misses 97 slew_misses 0 cap_misses 0 fanout_misses 0
   edit SS func setup_wns_ps 71.9 setup_misses 0 hold_wns_ps 0.3 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0

The repair put one delay cell on each of the 97 flit outputs at FF and one more at SS for a hold miss that the FF cells made there, and repaired the slew miss, 99 cells in all, with setup at SS unchanged on the edited database. The incremental route reroutes 197 nets, of which 67 had no guides after the incremental global route (``rerouting 61 nets`` in the router's log: the global route was only given the nets that the legaliser marked, not all whose wires the stage had destroyed). Detailed routing then worked over the whole die and did not converge: 1,742, 1,198 and 2,940 violations after its first three iterations, which took about 30, 40 and 30 minutes beside top run 9's detailed route. It was stopped there, so the stage wrote no database. The likely cause is the nets left without guides; the stage's global route must be given every net whose wire it destroys. A try on a copy of the edited database that took one pin off each touched net and put it back before the incremental global route changed nothing (``rerouting 61 nets``, 67 without guides again) and was not kept. The nets without guides are most likely those that the repair sessions created, which no global route has seen. This is open, and it decides whether ``make signoff`` can end with the ECO's database.
