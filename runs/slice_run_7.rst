Slice run 7: the victim path at lookup, routed
==============================================

The slice was built from commit 682aa75 (the victim taken at lookup, with the registered request flag and the two-cycle search, runs/victim_path_1.rst) by ``make -C flow slice-gds slice-views`` on an empty build folder, back end on 8 threads. It reached GDS and views, and it is not used further, because it misses setup at six clock gate enables and its own clock report misses the slice's skew limit.

Detailed routing ended with no violations after nine iterations in 2 h 1 min, beside other runs. Violations after each iteration: 24,665, 4,406, 3,671, 202, 74, 10, 5, 5 and 0 (slice run 6: 23,066, 4,397, 3,421, 162, 16, 4, 1, 1 and 0). Global route repair added 882 hold buffers. The routed slice has 59,903 cells (slice run 6: 58,380), 18.8% of them SLVT, at 61.0% utilization.

The flow's final report (SS and FF, extracted)::

   slow setup wns_ns -0.011 tns_ns -0.035 failing_endpoints 7
   slow hold wns_ns 0.033 tns_ns 0.000 failing_endpoints 0
   fast setup wns_ns 0.185 tns_ns 0.000 failing_endpoints 0
   fast hold wns_ns 0.006 tns_ns 0.000 failing_endpoints 0
   slow insertion_ps 312.8 (limit 350) earliest_ps 216.5 skew_ps 81.4 (limit 80) skew_with_derates_ps 107.1 MISSED

Setup
-----

Six of the seven failing endpoints are the enables of CAM entries' mask clock gates, -10.9 ps at worst, and the seventh is a port path at -0.7 ps. The worst path runs from the input queue's head key through one entry's compare, the hit OR and the miss to ``victim_take`` and the entry's claim, and into the gate's enable at 1,081.7 ps. The gate's clock arrives at 159.0 ps, 139 ps before the leaf clock of the registers, and its setup time is 58.1 ps::

   u_tag_cam/_6926_/Y (AND5x2_ASAP7_75t_SL)           844.7   victim_take
   u_tag_cam/_6959_/Y (AO22x1_ASAP7_75t_SL)           927.0   claim
   u_tag_cam/g_entry[14].u_entry/u_mask_gate/u_icg/ENA  1081.7
   data required time                                 1070.9
   -10.9   slack (VIOLATED)

Before the change, a claim came from the free or selected entry alone and did not wait for the hit result, so only the hit entry's own compare reached the gate. The victim's claim waits for the miss. The fix (commit cafda72) opens the tag and mask gates of every entry that a store may take in the cycle, the victim included whenever it is ready, and holds the registers unless the entry is written, so the late claim reaches the registers' data inputs at the leaf clock instead of a gate enable. That is slice run 8.

Skew
----

The own clock report puts the latest register at 297.9 ps and the earliest bank clock pin at 216.5 ps, 81.4 ps apart. At the tree the banks were clocked at 234.0 to 261.7 ps against a target of 238.4 ps, and routing brought them 13 to 16 ps earlier, as it brings the registers. The registers alone span 62.6 ps. No change was made for this, because the bank clocks depend on the placement, which slice run 8 changes. It is judged again there.

Not run on this slice: the sign-off command, flat timing and the own checks.
