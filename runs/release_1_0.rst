Release 1.0 runs
================

Release 1.0 is commit 0d54f02. It was made by the fourth ``make signoff`` in the project's checkout with nothing changed in the working tree, which gave ``SIGNOFF PASS`` at both levels with every project check passing. The four runs were made on 15 cores. ``build/`` held the results of earlier runs, so each stage whose inputs' content had not changed was reused: the slice from synthesis to its views (slice run 6), and the top from its clock tree to its ECO stage (top run 10). The top's synthesis, floorplan and placement ran again in each, because their flow compared file dates, and gave a placed database equal byte for byte to the one before (SHA-256 ``eb25d10a...``), so its clock tree and later stages were reused. The first three runs gave no release.

The first, at commit 4bfc601, was stopped during the top's placement: the pending list still held rows for the top's slew and flit hold, which top run 10 had mended, and the sign-off command fails a run on a pending row under which nothing fails. The rows were removed (8fae431) and the run started again.

Second run, commit 8fae431
--------------------------

The second run ran every step but the top's sign-off::

   make[2]: *** No rule to make target '/6_final.gds', needed by 'top-signoff'.
   make[2]: Target 'top-signoff' not remade because of errors.

The top's sign-off rule named the ECO stage's result through a variable that the ECO stage's makefile sets, and that makefile was read after the rule, where the prerequisite had already been expanded. ``ir-instances`` then failed for want of the top's IR results. Earlier top sign-off runs had been started by hand, so the fault had not shown. The ECO stage's makefile is now read before the rule (8d8d2a1). In that attempt the slice's sign-off gave ``SIGNOFF PASS``, and scan, four-state, flat timing (Flat timing, run 3) and the level report passed. Its top ECO stage found no miss at any corner in either mode and passed the routed database on unchanged::

   before FF func setup_wns_ps 77.2 setup_misses 0 hold_wns_ps 4.1 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   before FF shift setup_wns_ps 7699.8 setup_misses 0 hold_wns_ps 8.3 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   [INFO FLW-0964] no cell was changed, so the routed database goes on as it is

Third run, commit 5964354
-------------------------

The third run went through every step. ``make signoff`` ended with exit status 2. Its results:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slice sign-off (slice run 6)
     - ``SIGNOFF PASS wcg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - Top's ECO stage (top run 10)
     - no miss at SS, TT or FF in either mode, database passed on unchanged
   * - Top sign-off (top run 10)
     - ``SIGNOFF FAIL wcg_top (not signed off): 29 passed; failed: levels``
   * - ``make check-scan``
     - ``PASS scan wcg_slice: 8 chains`` and ``PASS scan wcg_top: 40 chains``, 96 bits through each chain, none wrong
   * - ``make check-fourstate``
     - ``PASS fourstate (good RTL)``, no unknown control output at either level after reset
   * - ``make flat-timing``
     - ``flat_timing: PASS`` (Flat timing, run 3, the same figures as in the second run, every budget line equal)
   * - ``make level-report``
     - ``report_levels: PASS`` (SLVT 17.4% slice, 23.0% top, 18.2% over both levels, channels 12.000 um, orientations as planned)
   * - ``make ir-instances``
     - ``PASS ir-instances: 20 instance rails, worst 2.65% (u_slice0, VSS) against 3.0%`` (estimate)

The top failed on one item, and passed every other check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail wcg_slice: no run of its own has judged this GDS; see 'signoff help levels'

The ``levels`` check needs the slice's own sign-off run to say PASS on the same layout. In this run the top's sign-off ran beside the slice's, a change made at commit 4b3735c to save the slice sign-off's hour, and the slice's run empties its output folder when it starts. The top's run, started while the slice's was still going, found no slice report. The change is reverted: ``make signoff`` runs the top's sign-off after the slice's again.

The top's figures in this run, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup
     - +55.3 ps at SS in ``func`` (``u_store_in/head_beat[317]`` to ``u_dist_port1/dist_dest[2]``), met at every corner in both modes
   * - Hold
     - +4.1 ps at FF in both modes (a scan path between two spine registers); flit outputs +9.96 ps at FF (``mesh_data[141]``), +41.7 ps at TT
   * - Slew and load
     - no pin over the limit, worst 314 ps (``u_inject_arb/_1334_/B2``) against 320 ps at SS
   * - Port registers' clock spread
     - 16.1 ps at SS, 15.1 ps at TT and FF, against 50 ps
   * - Equivalence and RTL
     - 10,542 of 10,542 registers, 260 of 260 outputs and 2,172 macro inputs proved against the synthesised netlist and against the RTL
   * - IR drop
     - 1.45% (10.1 mV) on VDD at the tag SRAM, 1.92% (13.4 mV) on VSS at ``u_slice0``, against 2.0% (estimate)
   * - Power
     - 381.8 mW at TT on the workload run, four slices counted (estimate)
   * - DRC, LVS, routing, grid, macros
     - passed (DRC 258 rules on 211 of 1,054 windows, LVS traces metal and vias to the cells' pins, since ASAP7 has no LVS deck)
   * - Mutants and coverage
     - 29 of 30 mutants and 19 of 20 control mutants caught, 100% of lines and branches
   * - Record
     - 19 of 19 figures within 2% of runs/signoff.csv

Top sign-off after the slice's
------------------------------

Once the third run had ended, the top's sign-off was run once more by hand, on the same databases and with the slice's ``SIGNOFF PASS`` report of that run in place, at commit 55da616 (whose changes since 5964354 are documents only): ``signoff run signoff/wcg_top.toml -j 6 -D slice_views=build/slice/results/asap7/wcg_slice/base --out build/signoff/wcg_top_after``, 47 minutes::

   SIGNOFF PASS wcg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``levels`` check passed, and every figure equals the third run's. This shows that both levels pass, but it is not the release: that is one ``make signoff`` run.

Since the top's sign-off runs after the slice's only when ``make signoff`` orders them so, a fourth ``make signoff`` from the reverted commit was needed for the release.

Fourth run, commit 0d54f02: release 1.0
---------------------------------------

The fourth run was started from commit 0d54f02, whose Makefile runs the top's sign-off after the slice's. It took 2 h 4 min: the slice's sign-off 58 min, ended by its RTL comparison, with the top's synthesis to placement, timing at each corner and clock reports beside it, then the top's sign-off 45 min and the project's checks 21 min. ``make signoff`` ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slice sign-off (slice run 6)
     - ``SIGNOFF PASS wcg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - Top's ECO stage (top run 10)
     - up to date from the third run (no miss at SS, TT or FF in either mode, database passed on unchanged)
   * - Top sign-off (top run 10)
     - ``SIGNOFF PASS wcg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``make check-scan``
     - ``PASS scan wcg_slice: 8 chains`` and ``PASS scan wcg_top: 40 chains``
   * - ``make check-fourstate``
     - ``PASS fourstate (good RTL)``
   * - ``make flat-timing``
     - ``flat_timing: PASS``, SS and FF in both modes (Flat timing, run 3, every figure equal)
   * - ``make level-report``
     - ``report_levels: PASS``
   * - ``make ir-instances``
     - ``PASS ir-instances: 20 instance rails, worst 2.65% (u_slice0, VSS) against 3.0%`` (estimate)

The top's ``levels`` check, which had failed in the third run, passed::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wcg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both sign-off runs equals the third run's: at the top, setup +55.3 ps (SS, ``func``), hold +4.1 ps (FF), IR drop 1.45% on VDD and 1.92% on VSS, power 381.8 mW; at the slice, setup +0.36 ps (SS), hold +6.5 ps (FF), IR drop 0.73%. The flat timing figures are those of Flat timing, run 3 (setup +24.3 ps at SS, hold +4.1 ps at FF, skew across levels 90.0 ps at SS).

What the release run did not do: it did not rebuild the layouts from an empty ``build/``, since that takes longer than one working session (about 3 h for the slice and 3 h 30 min for the top after it). Flat timing in the release run covers SS and FF, as the script then did. The IR figures rest on the specification's estimated SRAM power and the timing on the typical-only SRAM models with a 10% derate.

After the release
-----------------

The top's synthesis, floorplan and placement are now redone only when their inputs' content changes, as the slice's stages and the top's later stages already were. Each stage has a stamp with the SHA-256 of its inputs (the RTL, the slice's port list, abstract and SS view, the top's settings, constraints and hook scripts, and the stage before) and of its settings. In a second checkout with an empty ``build/``, ``make -C flow top-place`` on slice run 6's views built the top from synthesis to the placed database ``eb25d10a...``, the release's. After every RTL file, top hook script, settings file and constraint file had been touched, a second call ran nothing. In the release checkout the first call rebuilt the three stages once, since no stamps existed yet, and gave the same placed database, a second call ran nothing, and the top's clock tree, global route, route, final, GDS and ECO stages were all found up to date.
