Slice ECO 1: the CAM write-select nets split on the routed database
===================================================================

Slice run 9e was routed clean but missed setup at SS by 16.8 ps at 36 endpoints, all behind the write-select nets of CAM entries, which detailed routing had carried further than the global routes (runs/slice_run_9.rst). The slice's ECO stage repaired hold and slew only. It now has a setup session, and its result in the ``eco`` variant is the slice's final database, from which the views, the sign-off and the top are taken.

Cause
-----

The wire of each failing path's stages was read on the routed database with its extracted parasitics at SS, as the arrival at a load pin less the arrival at its driver's output. Six nets on the failing paths had more than 40 ps of wire to one of their loads:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Worst wire delay (ps)
     - Routed length by layer (um)
   * - ``g_entry[19].u_entry/net5431`` (``place5432``, BUFx10)
     - 44
     - 102.1
     - M2 34, M3 90, M4 50, M5 and M6 4
   * - ``g_entry[14].u_entry/net18574``
     - 33
     - 77.3
     - not read
   * - ``u_tag_cam/net5550`` (``place5551``, BUFx10)
     - 36
     - 75.0
     - M2 27, M3 77, M4 52, M5 and M6 4
   * - ``g_entry[1].u_entry/net5229`` (``place5230``, BUFx6f)
     - 35
     - 70.1
     - M2 15, M3 69, M4 59, M5 and M6 1
   * - ``u_tag_cam/net5628``
     - 38
     - 67.7
     - not read
   * - ``g_entry[7].u_entry/net5110``
     - 40
     - 62.8
     - not read

The loads of each net are spread over about 40 by 20 um, and the tree that joins them runs mostly on M2 and M3, whose resistance per micron is about twice M4's. At the far loads the slew reaches 307 ps at SS (the 322.6 ps slew misses at FF of the sign-off run are on the first net).

Fix
---

The ECO stage's new setup session (flow/scripts/eco_setup.tcl) runs at SS in ``func`` before the hold sessions, when the routed database misses setup there. Each net with at least ``ECO_SPLIT_FANOUT`` (8) loads and ``ECO_SPLIT_WIRE_DELAY`` (40 ps) of wire to one of them, on a path below the ECO's setup margin of 10 ps, is split. The loads whose slew lies in the upper half of the net's range are the far ones. They are halved along the longer side of their spread until each group has at most ``ECO_SPLIT_GROUP`` (12) loads, and each group gets a BUFx4f at its centre. The driver's net then carries the near loads and the new buffers' inputs. The 40 ps bound lies below the 62.8 ps of the least of the six nets and above the 33.3 ps of the worst other net of 8 or more loads on the failing paths.

The first ECO run that routed (commit fdf7d95, with the route mended as below) took the failing paths alone and moved every far load: 17 buffers, four on entry 19's net, four on ``net5550``, three on ``net5628`` and two on each of the others. The hold and slew sessions found no miss on the routed database and did nothing. Routed, it met setup at every endpoint that had failed, but missed by 0.1 ps at ``u_evict_select/read_mask_q[18]``, which had had 15.5 ps before: its load on ``net5628`` (``_6185_/A2``) had been moved behind a new buffer, whose delay outweighed the wire that it took away::

   after SS func setup_wns_ps -0.1 setup_misses 1 hold_wns_ps 34.0 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0

   16  25.3  40.7  75.3  958.9 v u_tag_cam/place5629/Y (BUFx10_ASAP7_75t_L)
   12  16.8  44.6  70.5 1029.3 v u_tag_cam/eco_setup_1219033/Y (BUFx4f_ASAP7_75t_L)
    1   0.6  15.4  37.5 1066.9 v u_tag_cam/_6185_/Y (AO22x1_ASAP7_75t_L)

A far load now moves only when it is below the 10 ps margin, where the wire is what it lacks, or when it has ``ECO_SPLIT_ROOM`` (20 ps) left to absorb the new stage. A load between the two stays on the driver's net, which the split makes lighter. The second run also takes the paths below the margin, not only the failing ones, which adds two nets (entry 20's write select, 51.6 ps, and a second net of entry 1, 41.6 ps): 20 buffers on eight nets.

The first run's report of the misses after the route then crashed (signal 11 in ``getProperty`` of a path end), because it had kept the path ends of one search and read them after the next search had freed them. It now keeps each miss by name and slack. The crash had not shown before, because no earlier ECO run had a miss left after its route.

The incremental route
---------------------

The stage's route failed twice before that run, for two causes. The release 1.1 ECO had met the first and mended it in its own script, which the flow's ECO stage did not share:

- The clock nets' non-default rule. With the rule kept, the reloaded database had 1,043 violations after the router's first iteration (249 metal spacing on M1 and 422 on M2 among them) and 674 after its second, at about 14 minutes an iteration (ECO route 1 gives the cause). The route now lifts the rule from the 178 nets that keep their wires, as the release 1.1 ECO does. This first attempt was stopped.
- Nets without guides. The incremental global route routed 20 of the 23 nets whose wires the stage removes, and left three new buffer nets without guides, which detailed routing skips: the second attempt ended with no violations after three iterations (325, 6, 0) and then stopped with ``net u_tag_cam/eco_setup_12_net19032 has no wire after detailed route``. Such nets are now made again inside a second incremental global route, which routes them (``FLW-0976``).

In every attempt the router stopped once at a pin without an access point (DRT-1231, ``u_record_path/u_pack/ret_data[182]`` scan enable), on a net that the stage had not touched; the stage removes that net's wire and routes again, as written.

Results
-------

Both runs started from slice run 9e's routed database (commit 0783a56) on 8 threads. The first run's route and the steps after it were run by hand from the stage's own commands (``make -n``), on the edited database that the stage had written, once the route script had been mended (commit fdf7d95). Its report of the misses crashed after the first corner, as above. The second run is ``make -C flow slice-eco`` at commit 0b9788a, 51 minutes from start to end; its route ended with no violations after four iterations (443, 15, 2 and 0).

.. list-table::
   :header-rows: 1

   * - SS, ``func``, extracted
     - Slice run 9e, routed
     - First ECO run (fdf7d95)
     - Second ECO run (0b9788a)
   * - Buffers added
     - none
     - 17 on six nets
     - 20 on eight nets
   * - Setup WNS
     - -16.8 ps
     - -0.1 ps
     - -7.1 ps
   * - Setup misses
     - 36
     - 1 (``read_mask_q[18]``)
     - 13 (entry 20's ``mask`` bits and ``read_mask_q`` bits)
   * - Hold WNS at SS and FF
     - +34.2 and +8.8 ps
     - +34.0 ps at SS, the other corners not reported
     - +34.0 and +8.8 ps
   * - Slew misses at FF
     - 3
     - not reported
     - none

The second run's rule made matters worse. On ``net5628`` the loads left between the margin and 20 ps kept the driver's net heavy (20 loads, 29.8 fF, 75.2 ps through ``place5629``), and its far buffer took 80.6 ps, so ``read_mask_q[61]`` missed by 7.1 ps. Entry 20's write select, split for the first time, put ten ``mask`` bits of the entry 2.5 to 4.2 ps short. Neither rule was judged before the route, because the split nets have no parasitics until they are routed again: the edited database read +0.7 ps in both runs.

Trial sizing on the second run's result
---------------------------------------

A session outside the flow, on the second run's routed database with its extracted parasitics at SS, took each endpoint below 5 ps in turn (21 of them) and tried every drive strength and threshold voltage of each cell on its worst path with ``replace_cell``, keeping the one that gave the endpoint the most slack without lowering the worst slack. The wires are unchanged by such a swap, so its figures hold up to the moves that legalising the new sizes would make. It made 40 swaps, 28 of them from LVT to SLVT, before its 25-minute time-out stopped it in its first pass. The first endpoint, ``read_mask_q[61]`` at -7.1 ps, reached +68.4 ps after seven swaps on its path::

   u_tag_cam/g_entry[11].u_entry/_453_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L ep 9.6
   u_evict_select/_5808_ AND3x1_ASAP7_75t_L -> AND3x2_ASAP7_75t_L ep 32.6
   ...
   u_tag_cam/place5629 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL ep 68.4

The session did not report the worst slack at its end, and it did not look at hold, which the faster cells lower.

Third run: threshold swaps
--------------------------

The setup session now first moves cells on the paths below the margin from LVT to SLVT (commit 831af19). An SLVT cell has the LVT cell's footprint and pins, so the wires and the routed parasitics stay as they are, and each swap is timed exactly in the session. A swap stays where it gives its endpoint at least 0.5 ps and leaves the worst slack no lower, in up to four passes over the endpoints. Splits follow only for endpoints that are still below the margin, and the route leaves swapped cells alone. On slice run 9e's routed database, in a session outside the flow (10 minutes)::

   [INFO FLW-0977] 190 cells moved to SLVT, 0 endpoints left below 10 ps at SS in func
   worst slack max 10.6

The 190 cells are 0.3% of the slice's cells, against an SLVT share of 19.4% and a limit of 28%. The stage's run of this session (``make -C flow slice-eco`` at commit 831af19):

30 minutes, no route, since the session made no split::

   [INFO FLW-0977] 190 cells moved to SLVT, 0 endpoints left below 10 ps at SS in func
   [INFO FLW-0964] no cell was added or resized, so the database goes on without a route
   after SS func setup_wns_ps 10.6 setup_misses 0 hold_wns_ps 34.2 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after TT func setup_wns_ps 121.8 setup_misses 0 hold_wns_ps 21.5 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after FF func setup_wns_ps 178.5 setup_misses 0 hold_wns_ps 8.8 hold_misses 0 slew_misses 4 cap_misses 0 fanout_misses 0

Setup is met at every corner in both modes, with 10.6 ps at SS in ``func``, on the parasitics extracted again from the final database, and hold is unchanged (+34.2 ps at SS, +8.8 ps at FF). Four pins at FF stand over the 320 ps slew limit, all on entry 19's write-select net (``_578_/A`` 325.4 ps, ``_576_/A``, ``_580_/A``, ``_783_/A``); slice run 9e had three there. The stage repairs slew, capacitance and fanout at SS only, where none is over, so it passed with these four. The slew at FF is the next step: the stage's design repair must run at every corner.

Fourth run: slew at every corner
--------------------------------

The repair sessions now mend slew, capacitance and fanout in ``func`` at every corner (commit f9ac317). A trial of ``repair_design -slew_margin 0 -cap_margin 0`` on the third run's database at FF, in a session outside the flow, changed nothing::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |     +0.0% |       0 |       0 |             1 |         0
   u_tag_cam/g_entry[19].u_entry/_578_/A  320.00  325.40   -5.40 (VIOLATED)

The net is driven by a BUFx10 and has 44 loads and 33.6 fF of wire. The driver's own slew is 25.8 ps, and the path through ``_578_`` spends 170.6 ps at SS between the driver and the AND gate's output, so the slew comes from the wire's resistance, which ``repair_design`` does not see on a routed net. The session therefore splits the net as the setup session does. The pins over the limit are read from the timing report, and the loads in the upper half of the net's slew range move in groups of at most 12 behind a BUFx4f at each group's centre. ``make -C flow slice-eco`` at commit f9ac317, 47 minutes with the incremental route::

   [INFO FLW-0977] 190 cells moved to SLVT, 0 endpoints left below 10 ps at SS in func
   [INFO FLW-0978] 4 pins over their slew limit on 1 nets, 4 buffers
   [INFO FLW-0967] 4 cells changed, 5 nets to route again
   [WARNING FLW-0968] detailed route stopped at 1 pins without access, routing again
   [INFO FLW-0966] detailed route ends with no violations
   after SS func setup_wns_ps 10.0 setup_misses 0 hold_wns_ps 34.0 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after TT func setup_wns_ps 121.8 setup_misses 0 hold_wns_ps 21.5 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0
   after FF func setup_wns_ps 177.2 setup_misses 0 hold_wns_ps 8.8 hold_misses 0 slew_misses 0 cap_misses 0 fanout_misses 0

The four buffers took 31 of the 44 loads. The stage ended without a miss at any corner in either mode, on parasitics extracted again from the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 9e
     - Third run
     - Fourth run
   * - Setup at SS, ``func`` (ps)
     - -16.8 (36 endpoints)
     - +10.6
     - +10.0
   * - Hold at SS / FF (ps)
     - +34.2 / +8.8
     - +34.2 / +8.8
     - +34.0 / +8.8
   * - Slew misses at FF
     - 3
     - 4
     - 0
   * - Cells changed
     - 
     - 190 swapped
     - 190 swapped, 4 new

The new repair's message shares its number (FLW-0977) with the setup session's count of swaps. Both appear in separate logs.

Scan
----

``make check-scan-slice`` on the second run's database took 70 seconds, and on the fourth run's, which is the slice's final database, 68 seconds, with the same lines::

   chain 0: length 1599,     inverting, first known output after edge 1599, 0 of 96 bits wrong, ok
   chain 2: length 1600, not inverting, first known output after edge 1600, 0 of 96 bits wrong, ok
   PASS scan wcg_slice: 8 chains

The chains are those of slice run 9's placement (chains 0, 1, 3, 4 and 6 of 1,599 flops, 2, 5 and 7 of 1,600), and the block chain table now holds them for every slice.

Sign-off
--------

``signoff run signoff/wcg_slice.toml -j 8 --out build/signoff/wcg_slice --record`` on the fourth run's database, at commit 5bca926, 56 min::

   PASS  slack        36 of 36 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  rtl          7 of 7 items passed, 3347 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row wcg_slice:record: remove the row
   SIGNOFF FAIL wcg_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote the new figures to ``runs/signoff.csv``, and the pending row was removed (commit 81d3190). The same configuration without ``--record``, at commit 9acf4dc, 61 min::

   SIGNOFF PASS wcg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (slice run 6)
     - Slice ECO 1, fourth run
   * - Setup slack, SS, ``func``
     - +0.36 ps
     - +6.19 ps
   * - Hold slack, FF
     - +6.54 ps
     - +8.83 ps
   * - Clock skew (sign-off)
     - not taken from that run
     - 60.3 ps
   * - Mean clock arrival at SS (sign-off)
     - 256.2 ps
     - 248.8 ps
   * - Static IR drop
     - 0.73% (5.1 mV)
     - 0.73% (5.1 mV)
   * - Power
     - 76.64 mW
     - 76.72 mW
   * - Placed cells, utilization
     - 58,380
     - 61,659, 62.6%

The ECO's own timing gave +10.0 ps of setup at SS, and sign-off, with its 5% derate, +6.19 ps. The DRC deck ran on 42 of the die's 210 windows, IR drop was fed at the M6 pins with each bank at the power that the limits give it, so it is an estimate, and the mutants check passed with the survivors listed in the Specification, section Verification plan. The RTL comparison rests on 20,000 random cycles for 536 of its 39,889 compare points.

Not done
--------

The top's run on the slice's views has its own record.
