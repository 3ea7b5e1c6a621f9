Top run 9
=========

The top ``wcg_top`` was built from commit 23aa7b4 in ``build/top`` on 6 threads, as ``make signoff`` lays it out: on the routed slice's own results (``TOP_SLICE_VIEWS`` naming slice run 6's results folder) and centred on slice run 6's routed clock report, by ``make -C flow top-slice-ports top-place``, ``top-cts top-clock-cts``, ``top-grt top-clock-grt``, ``top-route`` and ``top-final top-gds top-retime top-clock``. It is the first top with the tree hook that keeps every group behind its own clock gate. On its tree database a one-off comparison found each of the 10,542 spine registers behind the same clock gate as on the placed database.

Detailed routing ended with no violations after nine iterations (17,862, 2,528, 1,997, 128, 27, 16, 4, 4 and 0), in about 2 h 40 min beside other runs on the machine.

From ``reports/.../6_final_timing_CORNER.rpt`` and ``6_final_clock_CORNER.rpt``::

   SS setup wns_ps 58.3 tns_ps 0.0 failing_endpoints 0
   SS hold wns_ps 18.4 tns_ps 0.0 failing_endpoints 0
   TT setup wns_ps 116.3 tns_ps 0.0 failing_endpoints 0
   TT hold wns_ps 13.1 tns_ps 0.0 failing_endpoints 0
   FF setup wns_ps 77.5 tns_ps 0.0 failing_endpoints 0
   FF hold wns_ps -7.1 tns_ps -91.2 failing_endpoints 32
   SS all sinks: insertion 561.4 ps (limit 600), skew across levels 89.2 ps (limit 100), spread with derates 146.2 ps met
   TT all sinks: insertion 434.8 ps (limit 600), skew across levels 66.5 ps (limit 100), spread with derates 108.0 ps met
   FF all sinks: insertion 375.0 ps (limit 600), skew across levels 62.3 ps (limit 100), spread with derates 97.7 ps met

The slice clock pins lie at 263.1 to 266.2 ps at SS (3.1 ps apart). Insertion and skew across levels are met at every corner, with less room than in top run 7 (528.8 ps and 74.6 ps at SS), whose hook had pulled one late group onto an earlier, free-running tap; the fixed hook leaves that group behind its gate. The FF hold misses are flit outputs again, fewer and smaller than in run 7 (32 endpoints, -7.1 ps).

The run's script went on into the ECO stage, which diverged on top run 7 (runs/top_run_7.rst), and then into the sign-off run. Neither had ended when this record was written, and this run has no sign-off or flat timing yet.
