Runs
====

Each row is one run of a level's flow that decided something. Timing is at SS with 30 ps of setup uncertainty and 5% derates. Figures before clock tree synthesis use ideal clocks and placement parasitics, and every figure rests on the typical-only SRAM models, so all are estimates until sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area
     - Record
   * - slice place 1
     - 1591d91
     - wcg_slice, 32 entries
     - detailed placement
     - -0.014
     - -0.743
     - not run
     - not run
     - not run
     - 8,843 um2 cells, die 155.52 x 140.40 um
     - slice_place_1.rst
   * - top place 1
     - 1591d91
     - wcg_top
     - detailed placement
     - -0.352 (ideal clock at a port timed against the pin)
     - -1.368
     - -0.507 (mesh outputs, ideal clock)
     - not run
     - not run
     - 5,930 um2 cells in the spine, die 323.08 x 331.02 um
     - top_place_1.rst
   * - slice place 2
     - aef2bf7
     - wcg_slice, 24 entries, registered pick
     - detailed placement
     - +0.036
     - 0
     - not run
     - not run
     - not run
     - 42,211 cells placed
     - slice_place_2.rst
   * - slice route 1
     - aef2bf7 (RTL), af5e867 (flow)
     - wcg_slice, 24 entries
     - GDS and a full sign-off run, stopped before the rtl check ended
     - -0.023 (flow report; sign-off setup met in both modes)
     - -1.510
     - +0.016 at SS, -0.000035 at FF (one endpoint)
     - 0
     - 0 router violations; DRC passed on 48 of 240 windows
     - 8,610 um2 cells, 52,416 cells, 49.4%
     - slice_route_1.rst
   * - top route 1
     - aef2bf7
     - wcg_top, spine 70 um, routed slice views
     - global route (detailed route running)
     - -0.039 (``mesh_credit``, both corners)
     - -0.143
     - -0.038 (``mesh_credit``)
     - 0
     - 13,874 after the first pass
     - 7,254 um2 cells, die 323.08 x 351.00 um
     - top_route_1.rst
   * - slice route 2
     - 8b83f53 (RTL 6ca8032)
     - wcg_slice, nine record slots
     - GDS, views and a full sign-off run (FAIL: rtl, slew, record)
     - -0.022 at SS in the flow (44 endpoints, all from the scan enable at 1 GHz, flow only); sign-off +0.022
     - -0.583 (flow)
     - sign-off +0.008
     - 0
     - 0 router violations; DRC passed on 42 of 210 windows
     - 9,413 um2 cells, 56,517 cells, 59.3%
     - slice_route_2.rst
   * - top route 2
     - e5854d3 (RTL 6ca8032)
     - wcg_top, slice views from the slice's clock tree
     - GDS and a full sign-off run (FAIL: slew, hold, slice abstract, IR drop, levels, record)
     - sign-off +0.045
     - 0
     - sign-off -0.125 (flit outputs at TT), -0.022 at FF
     - 0
     - 0 router violations; DRC passed on 211 of 1,054 windows
     - 7,425 um2 cells in the spine, die 306.67 x 336.96 um (103,334 um2)
     - top_route_2.rst
   * - flat timing 1
     - 8b83f53 and e5854d3
     - both levels flat, extracted parasitics
     - timing only
     - +0.023 at SS
     - 0
     - -0.022 at FF (flit outputs)
     - n/a
     - n/a
     - n/a
     - flat_timing_1.rst, slice_budget.rst
   * - slice run 3a
     - a9a0444
     - wcg_slice, first form of the revised budget
     - clock tree; stopped there
     - not timed
     - not timed
     - -0.116 after hold repair (scan enable pins), +11% area
     - not run
     - not run
     - not recorded
     - slice_budget.rst
   * - slice run 3b
     - e337c49
     - wcg_slice, revised budget with the scan ports at 0
     - clock tree
     - not timed
     - not timed
     - -0.061 after hold repair (``cfg_`` input register), +11% area
     - not run
     - not run
     - not recorded
     - slice_budget.rst
   * - slice run 4
     - 1617210 (RTL 6ca8032)
     - wcg_slice, revised budget, planned scan enable tree, port delay cells
     - GDS, views and a full sign-off run (FAIL: rtl open; slack, electrical and record only on settled pending rows)
     - +0.007 at SS (flow); sign-off setup met
     - 0
     - +0.006 at FF (flow); sign-off hold met on the revised budget
     - 0
     - 0 router violations; DRC passed on 42 of 210 windows
     - 9,529 um2 cells, 57,758 cells, 59.9%
     - slice_run_4.rst
   * - top run 3a
     - d1758e4, grid 33fa566
     - wcg_top, rebuilt clock tree, slice views from slice run 4's clock tree
     - clock tree; global route stopped in its hook
     - not timed
     - not timed
     - -0.125 (``mesh_credit``, both corners in one session)
     - 0 on the hook's first route
     - not run
     - 40,174 cells after the tree
     - top_run_3.rst
   * - top run 3b
     - ceb33d7, grid bb7b330
     - wcg_top, as 3a with the VDD strap over the slices
     - clock tree; global route stopped in its hook
     - not timed
     - not timed
     - not timed
     - 0 on the hook's first route
     - not run
     - not recorded
     - top_run_3.rst
   * - top runs 3c to 3e
     - 1079ab6 (3e), db4a8b0 (3e's global route hook)
     - wcg_top, as 3b, balance changes on 3b's placement
     - clock tree (3c, 3d); global route (3e)
     - not timed
     - not timed
     - -0.151 (``mesh_credit``, both corners in one session)
     - 0 (3e)
     - not run
     - not recorded
     - top_run_3.rst
   * - slice run 5
     - c83035a (RTL 6ca8032)
     - wcg_slice, as run 4 with register arrays named per element in synthesis
     - GDS, views and a full sign-off run (FAIL on slack alone; rtl passed)
     - -0.003 at SS (flow); sign-off -0.0049 in func at SS, two input paths
     - -0.003 (flow)
     - +0.007 at FF (flow); sign-off hold met
     - 0
     - 0 router violations; DRC passed
     - 9,519.5 um2 cells, 58,042 cells, 59.8%
     - slice_run_5.rst
   * - top run 4
     - c83035a
     - wcg_top on slice run 4's routed views, redesigned tree and grid
     - global route; detailed route stopped in its third iteration (5,538 violations after the second)
     - +0.001 at global route (flow, both corners in one session)
     - not timed
     - -0.128 (``mesh_credit``, both corners in one session)
     - 0
     - not finished
     - 85,987 um2 placed with the slices, 83% of the die
     - top_run_4.rst
   * - slice run 6
     - 1027bb2 (RTL 6ca8032)
     - wcg_slice, registers kept off upper tree nets, repair with 10 ps of setup margin
     - GDS, views and a full sign-off run (PASS)
     - +0.003 at SS (flow); sign-off +0.00036 in func at SS
     - 0
     - +0.006 at FF (flow); sign-off +0.0065 at FF
     - 0
     - 0 router violations; DRC passed
     - 9,543.6 um2 cells, 58,380 cells, 59.9%
     - slice_run_6.rst
   * - top run 5
     - 1027bb2, clock rule 9ebd621
     - wcg_top on views of slice run 6's tree database, clock nets at double spacing only
     - detailed route stopped after two iterations (4,330 violations, none rectangle-only)
     - not timed
     - not timed
     - not timed
     - 0
     - not finished
     - not recorded
     - top_run_5.rst
   * - top run 6
     - 10f595d
     - wcg_top on slice run 6's routed views and clock report
     - detailed route (96 violations after the eleventh iteration when this row was written, all at the west pin edge)
     - +0.012 at global route (flow)
     - not timed
     - not timed
     - 0
     - not finished
     - not recorded
     - top_run_6.rst
   * - top run 7
     - 4cbeab0
     - wcg_top on slice run 6's routed views, SLVT tree, M5 straps off the pin edges
     - GDS and a sign-off run (SIGNOFF FAIL; equivalence found a clock gate bypassed by the tree hook)
     - +0.072 (flow, extracted); sign-off setup met in both modes
     - 0
     - -0.0147 at FF, 97 flit outputs (flow); ECO stage run on it
     - 0
     - 0 router violations after nine iterations
     - 7,340.5 um2 cells, 40,506 cells
     - top_run_7.rst
   * - top run 9
     - 23aa7b4
     - wcg_top on slice run 6's own results, tree hook keeping clock gates
     - GDS and a sign-off run of the routed database (SIGNOFF OPEN, 27 passed, equivalence and RTL among them; open: flit hold at FF, slew on two staging FIFO inputs, record); its ECO stage's route did not converge
     - +0.058 (flow and sign-off)
     - 0
     - -0.0069 at FF, 31 flit outputs (sign-off)
     - 0
     - 0 router violations after nine iterations
     - 7,367.2 um2 cells (sign-off)
     - top_run_9.rst
   * - flat timing 2
     - 1027bb2 (slice), 4cbeab0 (top)
     - both levels flat, slice run 6 and top run 7 before its ECO
     - flat timing, both modes, SS and FF
     - +0.024
     - 0
     - -0.0145 at FF, 95 flit outputs
     - 0
     - 0 (both routed)
     - not recorded
     - flat_timing_2.rst
   * - top run 8
     - 964a0e2
     - wcg_top on top run 7's placement, four leaf balance rounds
     - detailed route, stopped at the fourth iteration (1,901 violations after the third) once the tree hook's fault was found
     - +0.023 at global route (flow)
     - not timed
     - not timed
     - 0
     - not finished
     - not recorded
     - top_run_7.rst
   * - top run 10
     - 2349079
     - wcg_top from top run 9's clock tree, flit outputs repaired 45 ps clear of hold at global route, design rules repaired after timing repair
     - GDS, ECO stage with nothing to mend
     - +0.055 (flow)
     - 0
     - +0.0041 at FF (flow, a scan path)
     - 0
     - 0 router violations after nine iterations
     - 7,397.1 um2 cells (flow)
     - top_run_10.rst
   * - flat timing 3
     - 1027bb2 (slice), 8fae431 (top run 10)
     - both levels flat, slice run 6 and top run 10
     - flat timing, both modes, SS and FF
     - +0.024
     - 0
     - +0.0041 at FF
     - 0
     - 0 (both routed)
     - not recorded
     - flat_timing_3.rst
   * - release 1.0 (fourth ``make signoff``)
     - 0d54f02
     - both levels, slice run 6 and top run 10 reused by content
     - SIGNOFF PASS at both levels (29 and 30 checks), project checks passed
     - +0.0004 (slice), +0.055 (top), +0.024 (flat), all at SS
     - 0
     - +0.0065 (slice), +0.0041 (top and flat), all at FF
     - 0
     - 0 (sign-off DRC at both levels)
     - 9,544.8 um2 slice cells, 7,408 um2 top cells (sign-off)
     - release_1_0.rst
   * - flat timing 4
     - 8860b2d, on the release's databases
     - both levels flat, slice run 6 and top run 10, from the release run's sign-off netlists and parasitics
     - flat timing, both modes, SS, TT and FF
     - +0.024 (SS), +0.116 (TT)
     - 0
     - +0.0041 (FF), +0.0111 (TT)
     - 0
     - 0 (both routed)
     - not recorded
     - flat_timing_4.rst
   * - rebuild 1
     - 0d54f02
     - both levels from an empty ``build/`` in a second checkout
     - GDS of both levels and the slice's views, equal to the release's (GDS and SPEF but for their dates)
     - as release 1.0
     - as release 1.0
     - as release 1.0
     - 0
     - 0 router violations after nine iterations at each level
     - as release 1.0
     - rebuild_1.rst
   * - size 1
     - 0d54f02 (release 1.0 RTL), this session's rebuild
     - both levels, synthesis and layout counts
     - cell count of every unit at synthesis and of what layout adds
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 43,490 slice and 26,343 top cells synthesized, 58,380 and 41,110 placed
     - size_1.rst
   * - ECO route 1
     - 6e1c614 (slice), 797e36d (top), on rebuild 2's databases
     - wcg_slice and wcg_top routed databases, reloaded and routed again with no edit
     - incremental detailed route, then wiring compared with the start
     - not timed
     - not timed
     - not timed
     - 0
     - slice 683 after one iteration with the clock rule kept, 0 with it lifted; top 0 with it lifted
     - unchanged
     - eco_route_1.rst
   * - rebuild 2
     - 593f305 (slice), 947a540 (top)
     - both levels from an empty ``build/`` on a new machine
     - slice to GDS and views, top to detailed route and beyond
     - as slice run 6 and top run 10
     - as slice run 6 and top run 10
     - as slice run 6 and top run 10
     - 0
     - 0 router violations after nine iterations at each level, the same sequences as slice run 6 and top run 10
     - as release 1.0
     - rebuild_2.rst
   * - ECO credits 1
     - 8fbf3a0, on rebuild 2's release top
     - wcg_top, release 1.1 ECO (``MESH_CREDITS`` register)
     - edit, incremental route, extraction and timing at every corner and mode
     - +0.0565 (SS ``func``)
     - 0
     - +0.0041 (FF ``func``)
     - 0
     - 0 router violations after four iterations
     - 117 cells added
     - eco_credits_1.rst
   * - victim path 1
     - 3adf9b4, an uncommitted step, 682aa75
     - wcg_slice, victim taken at lookup, three forms of the RTL
     - detailed placement of each
     - -0.0760, -0.0633, +0.0381 (worst internal path, ideal clocks; input ports at -0.0805 in all three)
     - not compared
     - not run
     - not run
     - not run
     - not compared
     - victim_path_1.rst
   * - slice run 7
     - 682aa75
     - wcg_slice, victim taken at lookup
     - GDS and views
     - -0.011 (SS)
     - -0.035
     - +0.006 (FF)
     - 0
     - 0 router violations after nine iterations
     - 59,903 cells, 61.0% utilization
     - slice_run_7.rst
   * - port timing 1
     - d2b9ab5 (constraints), on slice run 7's tree views
     - wcg_top, store port against the clock pin, a trial
     - global route
     - +0.0098 (FF, ``mesh_credit``)
     - not compared
     - +0.0100
     - not compared
     - not run
     - not compared
     - port_timing_1.rst
   * - slice run 8
     - cafda72
     - wcg_slice, tag and mask gates open for any entry a store may take
     - global route (detailed route stopped at the session's end)
     - +0.0101 (SS, global routes)
     - 0
     - met with 15 ps margin
     - 0
     - not run
     - 47,376 cells synthesized
     - slice_run_8.rst
   * - slice run 9
     - 0783a56 (run 9e; 9a to 9d stopped at global route)
     - wcg_slice, register tree balanced again, useful skew, return outputs off shared hold cells
     - routed, final report and views
     - -0.017 (SS)
     - -0.207
     - +0.009 (FF)
     - 0
     - 0 (detailed route)
     - 61,628 cells, 62.3% utilization
     - slice_run_9.rst
   * - slice ECO 1, first run
     - fdf7d95
     - wcg_slice, run 9e's write-select nets split on the routed database (17 buffers)
     - ECO routed, final report
     - -0.0001 (SS)
     - -0.0001
     - +0.034 (SS; other corners not reported)
     - 0
     - 0 (incremental route)
     - 61,645 cells
     - slice_eco_1.rst
   * - slice ECO 1, second run
     - 0b9788a
     - wcg_slice, as the first run with loads between 10 and 20 ps left on the driver (20 buffers)
     - ECO routed, final report
     - -0.007 (SS)
     - -0.047
     - +0.009 (FF)
     - 0
     - 0 (incremental route)
     - 61,648 cells
     - slice_eco_1.rst
   * - slice ECO 1, third run
     - 831af19
     - wcg_slice, run 9e's short paths moved to SLVT (190 cells), no split, no route
     - ECO final report
     - +0.011 (SS)
     - 0
     - +0.009 (FF)
     - 0
     - 0 (run 9e's route)
     - 61,628 cells, 4 pins over the slew limit at FF
     - slice_eco_1.rst
   * - slice ECO 1, fourth run
     - f9ac317
     - wcg_slice, as the third run with entry 19's write-select net split for slew at FF (4 buffers)
     - ECO routed, final report
     - +0.010 (SS)
     - 0
     - +0.009 (FF)
     - 0
     - 0 (incremental route)
     - 61,632 cells
     - slice_eco_1.rst
   * - top run 11, first attempt
     - 5bca926
     - wcg_top on slice ECO 1's views, new RTL and port constraints
     - global route (detailed route stopped)
     - -0.025 at FF (flow, credit input)
     - -0.025
     - not judged
     - 0
     - not routed
     - credit register 234 um from its pin
     - top_run_11.rst
   * - top run 11
     - 3ec5e08
     - as the first attempt, with the credit input register moved beside its pin after global placement
     - ECO routed (11 cells), final report and GDS
     - +0.082 (ECO timing, SS); +0.079 at FF
     - 0
     - +0.0019 at FF in ``shift`` (ECO timing; -0.044 at SS in ``shift`` before it)
     - 0
     - 0 router violations after seven iterations, and after three in the ECO
     - 40,136 cells, 7,281.3 um2 (flow, before the ECO's 11 cells)
     - top_run_11.rst

The sign-off figures that the ``record`` check compares with are in ``runs/signoff.csv``, written by ``signoff run ... --record``.
