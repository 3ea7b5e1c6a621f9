Top run 11
==========

Top run 11 lays the top out on the slice's final database (slice ECO 1, fourth run, commit f9ac317) and on the RTL and constraints of the victim and port timing changes. It was built in ``build/top`` on 6 threads by ``make signoff-top-layout``, which takes the slice's views from its ``eco`` variant.

First attempt: the credit register
----------------------------------

The first attempt (commit 5bca926) reached global route with setup 25.5 ps short at one endpoint, the credit input register, where the flow's session of both corners timed it at FF::

   final |       0 |       0 |        4 |      0 |     0 |    +0.0% |  -25.454 |    -4775.5 |      -25.5 |      1 | u_mesh_port/credit_q$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path at FF on global routes::

   1100.0 1100.0 v input external delay
      7.6 1107.6 v mesh_credit (in)
     13.4 1121.0 v wire2947/Y (BUFx12f_ASAP7_75t_SL)
     27.0 1194.9 v wire2946/Y (BUFx12f_ASAP7_75t_SL)
     29.3 1280.7 v u_mesh_port/_644_/Y (AND2x4_ASAP7_75t_SL)
           1295.4 ^ u_mesh_port/credit_q$_SDFF_PN0_/CLK
          -25.5   slack (VIOLATED)

The pin stands on the east edge at x = 306.5 um, and global placement had put the register and its reset gate at x = 72.3 um, beside the register bank. The credit count that the register feeds now also takes the pool from the ``MESH_CREDITS`` register in the register bank, and a two-pin net on each side of the register leaves the placer free to put it anywhere on the line between them. The 234 um of wire cost 180 ps at FF, where the constraints keep the router's 1,100 ps input figure of SS while the gateway's own tree shrinks to 295 ps. An inclusive region for the register in the floorplan left it in the same place, as global placement did not keep the region's one member inside it.

The detailed route was stopped 4 minutes in. The global placement hook now moves the register, its reset gate and the port buffer in front of them to the pin before the scan chains are stitched, and detailed placement makes them legal (commit 3ec5e08). They stood at x = 300.6 to 302.4 um after placement.

Global route
------------

With the move, global route ended with no overflow and setup met (+49.2 ps worst in the flow's session). The flow's hold repair left the credit register at -173.6 ps, which is a figure of the flow's own session only: that session times both corners with the fast corner's earliest credit figure of 300 ps, so at SS it asks for 218 ps of delay that sign-off, which gives SS its own figure of 600 ps, does not ask for, and which FF setup has no room for. Timed on the same global routes at FF alone with the fast role, as sign-off times it::

   300.0  300.0 v input external delay
    10.5  311.9 v input273/Y (BUFx2_ASAP7_75t_L)
     8.5  320.4 v u_mesh_port/_644_/Y (AND2x4_ASAP7_75t_SL)
          346.4   data required time
          -26.0   slack (VIOLATED)       hold
          127.7   slack (MET)            setup

The hold miss at FF is left to the top's ECO stage, whose repair sessions time each corner with its own figures and put delay on the register's input while setup at SS keeps its margin. The stage checks setup at SS only, and this path's setup at FF has 127.7 ps for the delay.

Route and final report
----------------------

The second attempt, at commit 3ec5e08, went from placement to the final report in one run. Global route put 127 and then 395 hold buffers in the flow's session and repaired 260 flit and ``st_ready`` outputs 45 ps clear of their hold bound. Detailed routing ended with no violations after seven iterations (15,278, 2,189, 1,703, 76, 7, 6 and 0) in 2 h 2 min, against nine in 2 h 37 min on top run 10.

From ``reports/.../6_final_timing_CORNER.rpt`` and ``6_final_clock_CORNER.rpt``::

   cells 40136 cell_area_um2 7281.3 macro_area_um2 79951.6 die_area_um2 103334.2
   SS setup wns_ps 82.1 tns_ps 0.0 failing_endpoints 0
   SS hold wns_ps 15.6 tns_ps 0.0 failing_endpoints 0
   TT setup wns_ps 143.9 tns_ps 0.0 failing_endpoints 0
   TT hold wns_ps 7.3 tns_ps 0.0 failing_endpoints 0
   FF setup wns_ps 105.2 tns_ps 0.0 failing_endpoints 0
   FF hold wns_ps 0.4 tns_ps 0.0 failing_endpoints 0
   SS top registers 10555 late min 446.2 mean 467.8 max 495.3 ps, skew 49.1 ps, early min 391.9 ps
   SS all sinks: insertion 515.7 ps (limit 600), skew across levels 69.5 ps (limit 100), spread with derates 123.9 ps met
   TT all sinks: insertion 391.4 ps (limit 600), skew across levels 56.1 ps (limit 100), spread with derates 85.9 ps met
   FF all sinks: insertion 333.9 ps (limit 600), skew across levels 48.2 ps (limit 100), spread with derates 75.9 ps met

These reports time ``func`` only. The register mean at SS is 21.1 ps earlier than on top run 10 (488.9 ps), and at TT and FF (365.6 and 309.7 ps) the tree scales by 0.782 and 0.662, against 0.786 and 0.668 on run 10. By the Specification's rule (section Port timing) the neighbours' edges at TT and FF are then 468.9 and 397.2 ps. The constraints hold the outputs against 480 and 410 ps and take the earliest store launch at 460 and 390 ps, so they still lie on the safe side of the rule, with 8.9 and 7.2 ps between the store figures and the edges where run 10 left 11.6 and 10.8 ps.

ECO stage
---------

The ECO stage's timing of the routed database at each corner in both modes, with sign-off's figures::

   before SS func setup_wns_ps 82.1 setup_misses 0 hold_wns_ps 15.6 hold_misses 0 slew_misses 5 cap_misses 0 fanout_misses 0
   before SS shift setup_wns_ps 7541.6 setup_misses 0 hold_wns_ps -44.4 hold_misses 3 slew_misses 5 cap_misses 0 fanout_misses 0
   before TT func setup_wns_ps 143.9 setup_misses 0 hold_wns_ps 7.3 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   before TT shift setup_wns_ps 7636.4 setup_misses 0 hold_wns_ps -40.6 hold_misses 4 slew_misses 0 cap_misses 0 fanout_misses 0
   before FF func setup_wns_ps 105.2 setup_misses 0 hold_wns_ps 0.4 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   before FF shift setup_wns_ps 7694.5 setup_misses 0 hold_wns_ps -38.8 hold_misses 5 slew_misses 0 cap_misses 0 fanout_misses 0

The hold misses are in ``shift``, on inputs whose registers stand at their pins: ``rst_n`` to ``rst_port_n`` (-38.8 ps at FF) and ``mesh_credit`` to the credit register (-23.2 ps at FF). In ``shift`` the inputs are timed with an earliest delay of 0 against the mean clock arrival that sign-off computes (276.4 ps at FF), and these two registers are clocked 27.5 and 35.5 ps after it. The flow takes the ``func`` port figures, with ``scan_en`` left free, and there both inputs are now timed against the ``clk`` pin with the neighbours' earliest figures, so it put no delay on them. On top run 10 ``rst_n`` was timed against the mean in ``func`` as well, so the flow had repaired its hold for both modes. The credit's hold at FF in ``func``, -26.0 ps on global routes, was met by the final database (+0.4 ps is the worst at FF).

The five slew misses at SS are return queue outputs (``queue_data[902]``, 374.9 ps worst), each a single gate in the injection arbiter about 106 um from its driver. The stage's first run placed each split buffer at the centre of its group, which for a single load is the load itself, so the whole wire stayed ahead of the buffer. It was stopped in its incremental route, and the split now puts a single load's buffer halfway between the driver and the load (commit 1584fa4). A session of the repair outside the flow placed the five buffers at x = 212.0 to 220.1 um, against 158.1 to 162.7 um before.

The stage's second run, with the scripts of commit 1584fa4 (``make -C flow top-eco`` with the slice's final views, and the slice's ECO result held as it is by ``-o``, since the changed scripts would otherwise have made the slice's stage run again), put six delay cells on the five ``shift`` hold endpoints at FF, each kept while setup at SS held its margin in both modes, and the five slew buffers at SS. Its incremental route reported::

   [INFO FLW-0967] 11 cells changed, 21 nets to route again
   [INFO FLW-0970] 8 of the nets to route again have no guides in the database
   [INFO FLW-0976] the nets without guides were made again and routed
   [WARNING FLW-0968] detailed route stopped at 1 pins without access, routing again

The route converged in its third iteration (213, 7 and 0 violations), 17 min for detailed routing. The stage took 52 min in all and ended without a miss at any corner in either mode, timed on parasitics extracted again from its final database::

   after SS func setup_wns_ps 82.0 setup_misses 0 hold_wns_ps 15.5 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after SS shift setup_wns_ps 7541.7 setup_misses 0 hold_wns_ps 25.7 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after TT func setup_wns_ps 109.8 setup_misses 0 hold_wns_ps 7.2 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after TT shift setup_wns_ps 7636.4 setup_misses 0 hold_wns_ps 11.2 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after FF func setup_wns_ps 78.9 setup_misses 0 hold_wns_ps 3.5 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after FF shift setup_wns_ps 7694.6 setup_misses 0 hold_wns_ps 1.9 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0

The worst setup at FF is now the credit input (``mesh_credit`` to ``credit_q``, +78.9 ps), where the delay for its ``shift`` hold came off the room that FF setup had, and the stage's hold repair, which checks setup at SS only, did not look at it. The timing at the edit step, before the route, still showed three of the five slew pins over the limit, since the new nets had no parasitics yet.

Not done
--------

The top's sign-off, flat timing, the whole-block scan check and the other project checks were not run on the ECO's database. The top's chain lengths in the chain table were not renewed.
