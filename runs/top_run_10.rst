Top run 10
==========

Top run 10 is top run 9 again from its clock tree database, with the global route hook changed at commit 2349079 to mend at global route what run 9 had left to its ECO stage. It was built in ``build/top`` on 6 threads by ``make -C flow top-grt top-clock-grt top-route top-final top-gds top-retime top-clock`` with ``TOP_SLICE_VIEWS`` naming slice run 6's results folder, as ``make signoff`` lays the top out. Placement and clock tree are run 9's, since their inputs did not change.

Cause
-----

Run 9's routed flit outputs missed hold at FF by up to 7.1 ps, although the flow's repair at global route had left them at least 22.0 ps clear. The same path timed on run 9's global route database and on its extracted final database, both at FF with the fast role (``mesh_data[208]``)::

                                         global route   extracted
   clock at u_mesh_port/mesh_data[208]      321.3 ps     298.3 ps
   register to port                         109.8 ps     102.6 ps
   hold slack against 400 ps                +23.1 ps      -7.1 ps

The global route estimate puts the flit registers' clock 23 ps later than extraction does: the tree's nets carry less capacitance once routed (``clock_trunk_0`` 12.2 fF estimated, 7.2 fF extracted), since they run on the clock layers at double spacing. Register to register paths lose most of this error on both sides, but an output timed against the clock pin sees all of it. Over all 259 flit outputs the hold slack fell by 19.7 to 44.5 ps (median 28.3 ps) from global route to extraction, while their SS setup slack never fell below 183.1 ps.

The two slew misses were already there at global route: ``stamp_data[25]`` and ``stamp_data[13]``, each driven by an ``INVx1_ASAP7_75t_L`` in the header builder across the spine to a staging FIFO SRAM's data input and one gate, were at 359.7 ps and 331.5 ps on run 9's global route database. The flow's design repair had run before its timing repair and was not run again after it.

Fix
---

The global route hook now ends with two repairs. The flit outputs are repaired once more against their hold bound moved by 45 ps, the largest error measured above, and the bound is then put back. The hook writes the constraints out again and stops if any flit bound differs from what the constraints give. Then design rules are repaired once more at the flow's slew and load margins, followed by an incremental global route.

On run 9's global route database the two repairs left every flit output at least 55.1 ps clear of hold on global routes and no slew or load miss, with setup unchanged (+15.2 ps worst on global routes). A copy of the hook with the bound written back with ``-add_delay`` (which keeps the lower of two minimum delays) stopped with ``the flit outputs' hold bounds were not put back as the constraints give them``.

Result
------

Global route took 22 min, with the hook's hold repair placing 549 buffers on the flit outputs (the flow's own repair had placed 199 at its 10 ps margin) and its design repair 12 buffers and 3 resized cells on nine nets. Detailed routing ended with no violations after nine iterations (17,760, 2,737, 2,039, 79, 15, 7, 3, 3 and 0) in 2 h 37 min.

From ``reports/.../6_final_timing_CORNER.rpt`` and ``6_final_clock_CORNER.rpt``::

   cells 41110 cell_area_um2 7397.1 macro_area_um2 79951.6 die_area_um2 103334.2
   SS setup wns_ps 55.3 tns_ps 0.0 failing_endpoints 0
   SS hold wns_ps 20.4 tns_ps 0.0 failing_endpoints 0
   TT setup wns_ps 116.0 tns_ps 0.0 failing_endpoints 0
   TT hold wns_ps 11.1 tns_ps 0.0 failing_endpoints 0
   FF setup wns_ps 77.2 tns_ps 0.0 failing_endpoints 0
   FF hold wns_ps 4.1 tns_ps 0.0 failing_endpoints 0
   SS all sinks: insertion 560.7 ps (limit 600), skew across levels 89.5 ps (limit 100), spread with derates 146.4 ps met
   TT all sinks: insertion 434.2 ps (limit 600), skew across levels 66.3 ps (limit 100), spread with derates 108.6 ps met
   FF all sinks: insertion 374.4 ps (limit 600), skew across levels 62.8 ps (limit 100), spread with derates 98.3 ps met

The flow's own timing now meets setup and hold at every corner. The worst FF hold path is a scan path between two spine registers (+4.1 ps), no longer a flit output, and the slew report lists no pin over the limit. The slice clock pins lie at 262.7 to 265.5 ps at SS (2.8 ps apart).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 9
     - Top run 10
   * - FF hold, worst (flow)
     - -7.1 ps, 32 flit outputs
     - +4.1 ps
   * - SS setup, worst (flow)
     - +58.3 ps
     - +55.3 ps
   * - Pins over the slew limit
     - 2 (341.8 ps)
     - 0
   * - Cell area
     - 7,367.2 um2
     - 7,397.1 um2
   * - Router iterations
     - 9
     - 9

Sign-off
--------

The top's ECO stage, run by the third release run, found no miss at SS, TT or FF in either mode and passed the routed database on unchanged (``FLW-0964``). That run's sign-off of the database passed 29 checks and failed only ``levels``, for want of the slice's report, which the slice's sign-off running beside it had emptied (Release 1.0 runs, third run). Setup +55.3 ps at SS, hold +4.1 ps at FF, the flit outputs +9.96 ps at FF, no pin over the slew limit, and IR drop 1.45% (VDD) and 1.92% (VSS). On global routes the flit outputs had at least 53.4 ps of hold at FF.
