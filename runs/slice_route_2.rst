Slice route, run 2
==================

The slice ``wcg_slice`` was rebuilt from commit 8b83f53 (RTL as of 6ca8032: nine record slots, the registered ``mesh_credit`` at the top) on an empty build folder by ``make -C flow slice-grt``, followed by ``make -C flow slice-route slice-final slice-gds slice-views``. The front end ran on 6 threads and the back end on 8, beside the top's back end on 4. Detailed routing ended with no violations; the sign-off run of this database was started after this record was written.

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

Violations after each pass, from ``logs/.../5_2_route.log``: 24,127 in the first pass, then 4,355, 3,260, 167, 57 and none after the fifth repair iteration. The passes took 45, 59, 51, 33, 12 and 19 minutes; the last ran on one thread. Run 1 took 95 minutes for seven iterations. The iterations here are about twice as long, which matches the higher M2 and M3 usage and the 40% more delay cells; the machine also ran the top's detailed route beside it.

Results
-------

From ``reports/.../6_final_timing.rpt``, ``6_final_clock.rpt`` and ``6_final_electrical.rpt`` (extracted parasitics, read for each corner)::

   cells 56517 (LVT 44790, SLVT 11727, other 0)
   slvt_share_pct 20.7
   cell_area_um2 9413.4 macro_area_um2 1872.6 core_area_um2 19046.8 utilization_pct 59.3
   slow setup wns_ns -0.022 tns_ns -0.583 failing_endpoints 44
   slow hold wns_ns 0.029 tns_ns 0.000 failing_endpoints 0
   fast setup wns_ns 0.100 tns_ns 0.000 failing_endpoints 0
   fast hold wns_ns 0.008 tns_ns 0.000 failing_endpoints 0
   slow insertion_ps 298.7 (limit 350) earliest_ps 204.9 skew_ps 79.6 (limit 80) skew_with_derates_ps 104.0 met
   fast insertion_ps 199.5 (limit 350) earliest_ps 130.8 skew_ps 59.2 (limit 80) skew_with_derates_ps 75.3 met
   slow registers 12719 late arrival min 215.9 mean 255.7 max 284.4 ps

Every one of the 44 setup misses at SS starts at ``scan_en``, which the flow times at 1 GHz and sign-off does not. Hold is met at both corners, so the run-1 miss at FF is gone in the flow's report. The skew of 79.6 ps is the spread of un-derated late arrivals and meets 80 ps by 0.4 ps; with the 5% derates counted on both ends it is 104.0 ps. The slew report still lists 26 SE pins in ``u_record_path/u_queue`` at 320.2 to 327.6 ps against 320 ps, all on the ``scan_en`` tree, so the 20% slew margin in repair did not reach them. Utilization rose from 51.3% at placement to 59.3% with the 10,622 delay cells of hold repair.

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
     - 228 min 41 s
   * - Fill, final database and report
     - 4 min 29 s

Sign-off
--------

``make -C flow slice-signoff`` (``signoff run signoff/wcg_slice.toml -j 8 --out build/signoff/wcg_slice``) on this database, first in the session that built it, where ``rtl`` had not ended after 30 minutes, and again in full on the second build of the same commit from an empty build folder, whose figures equal the first build's to the last digit. The full run ended with ``SIGNOFF FAIL``: 25 checks passed, ``rtl`` and ``electrical`` were open on their pending rows, and ``record`` had no recorded figures to compare with. Passed: lock, placement, grid, size, structure, design, equiv, crossings, macros, parasitics, corners, lvs, bench, coverage, exceptions, constrained, clocks, sdc, slack, gatesim, power, routing, ir, drc and mutants (the five survivors listed in the Specification, section Verification plan). The DRC deck ran on 42 of the die's 210 windows, and its 20,119 markers lie in the 15 rules that stock blocks break too. IR drop was fed at the 25 M6 pin shapes of each rail, with each bank at the power that the limits give it, so it is an estimate.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 3293 s
           fail registers: 1094 of 12755 registers' next states differ from the RTL:
           u_record_path.u_compress.record_n[160], ... and 1089 more
   ERROR record       runs/signoff.csv has no row for wcg_slice: run once with --record, and commit it

The ``rtl`` check took 55 minutes. Of its 1,283 points, 451 registers differ, 643 are unmatched, 19 are undecided and 170 are only in the final netlist, all in the compressor (``stage2_shift``, ``stage3_shift``, ``stage3_element``, ``stage3_present``, ``record_n``) and in the packer's ``g_partial`` and ``ret_data``. The names suggest that the compressor's per-element arrays were inferred as memories and regrouped into wider words: the final netlist has registers such as ``stage2_shift[1][18]``, an index that the RTL's 5-bit elements do not have, and 170 of its registers have no namesake in the check's reading of the RTL. The check matches registers by name, so a name that means a different bit on each side would show as a difference, and the registers downstream of an unmatched one would follow. Whether every difference comes from the naming was not settled in this run; the bench passes on both netlists from four starts (``gatesim``), and ``equiv`` proves the synthesized and final netlists equal. A run with ``--record`` on the figure checks (``--only bench,size,placement,routing,power,slack,exceptions,record``) wrote the slice's figures to ``runs/signoff.csv``.

Results of the first, partial run, which this record kept:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup and hold met at every corner in both modes; failed only because the pending row of run 1's hold miss at FF had nothing under it
   * - ``gatesim``
     - 24 of 24 runs pass on the synthesized and final netlists from random and all-ones starts; failed only on run 1's pending row
   * - ``electrical``
     - ``port_buffers`` now passes (failed only on run 1's pending row); slew fails at FF in both modes, 26 SE pins of the ``scan_en`` tree up to 327.6 ps against 320 ps

The pending list was brought up to this run after it: the rows for hold at FF, the port buffers and the gate simulation were removed, and the slew row carries this run's figure.

The own scan shift check (``make check-scan-slice``) on the final database traced the eight chains (1,589 and 1,590 flops) and shifted 96 bits through each with none wrong: PASS.

Open
----

The abstract written from the routed slice has the same outline and the same pins as the one the top was laid out with (written from the clock-tree database), but its blockages on each of the ten layers reach 0.548 um further north (to y = 132.269 um against 131.721 um, in a 133.38 um tall slice), since the routed slice has wires in that strip. Top route 2 may have wires in that strip over the slices' far edges; the top's sign-off with the routed slice's views is where any such overlap shows. The clock pin of the routed slice's views loads 7.5 fF at SS and 8.0 fF at FF, with a minimum clock-tree path of 188.1 ps at SS and 123.2 ps at FF.

The own flat timing on this database is in Flat timing, run 1. The scan enable tree still misses the slew limit by up to 7.6 ps. The banks come 16 to 26 ps later than their target at placement parasitics; in the final report at SS the banks stand from 21.8 ps early to 8.1 ps late of the register mean (banks 4 to 6 late), against the plan's lead of about 25 ps.
