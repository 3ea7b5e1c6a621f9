Rebuild from an empty build folder
==================================

Release 1.0 was made in a checkout whose ``build/`` held the results of earlier runs, reused where their inputs' content had not changed. To show that the committed files rebuild those results, the release commit 0d54f02 was cloned into a second folder with an empty ``build/``, and both levels were built again on the same machine and thread counts as ``make signoff`` uses (slice front end 6 threads, back end 8, top 6).

- Slice: ``make -C flow slice-gds slice-views``, from synthesis to GDS and the views.
- Top: ``make -C flow top-slice-ports``, ``top-place`` and then ``top-cts top-grt top-route top-final``, on slice run 6's views and clock report in the release checkout, as ``make signoff`` lays the top out on the routed slice's. The GDS was then written by the flow's GDS step.

Every result is equal to the release's:

.. list-table::
   :header-rows: 1

   * - Result
     - Slice
     - Top
   * - Synthesis, floorplan, placement, clock tree (``1_synth.odb`` to ``4_cts.odb``)
     - equal byte for byte
     - placed and clock tree databases equal byte for byte
   * - Global route (``5_1_grt.odb``)
     - equal byte for byte
     - 224 bytes shorter; the log differs only in the checkout's path, which the database records
   * - Detailed route (violations after each iteration)
     - 23,066, 4,397, 3,421, 162, 16, 4, 1, 1, 0, as slice run 6
     - 17,760, 2,737, 2,039, 79, 15, 7, 3, 3, 0, as top run 10
   * - Routed and final databases, netlist, DEF and constraints
     - equal byte for byte
     - equal byte for byte
   * - SPEF
     - equal but for its ``*DATE`` line
     - equal but for its ``*DATE`` line
   * - GDS
     - equal but for the dates in the library and structure headers (165 records)
     - equal but for the dates (191 records), and equal to the ECO stage's GDS that sign-off judged
   * - Abstract and timing views at SS, TT and FF
     - equal byte for byte
     - not written

The top's detailed route took 2 h 30 min (16.6 GB at its peak) and the slice's 1 h 32 min (22.2 GB), both beside other runs. The GDS files were compared by reading their records and setting the date fields of the library and structure headers to zero. That short comparison was run by hand and is not kept in the project. Sign-off was not run again on the rebuilt databases, since they equal the signed-off ones.

The first attempt at the slice's detailed route was stopped by the kernel's out-of-memory killer at 80% of its first iteration, with 19 GB in use, while the top's detailed route and the top's sign-off of the release run were running beside it. The two routes need 22.2 GB and 16.6 GB at their peaks on this 47 GB machine, so the two routes can run together only with nothing large beside them. The slice's route was run again once the release run had ended.

The stamps that decide whether a stage is redone record paths inside the checkout relative to it, but the settings that they record name the slice's views by absolute path. A checkout at another path therefore builds the top's back end once again, which gives the same results. When the top was first asked for its GDS in the second checkout without naming the release checkout's slice clock report, its stamps saw a different report path and started the top's clock tree again; that run was stopped, and its clock tree database was again equal byte for byte.
