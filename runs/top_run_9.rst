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

The run's script went on into the ECO stage (``make -C flow top-eco``). Its repair sessions put 34 cells in: one ``BUFx2_ASAP7_75t_L`` on each of the 32 flit outputs that missed hold at FF, and two buffers from ``repair_design`` on the two staging FIFO inputs over the slew limit. Its detailed route then went as on top run 7: the first pass of the router's first iteration reached 875 violations at 60% and stopped on a pin without access point (DRT-1231) on ``u_ret_queue0/g_slot[2].flit[249]$_DFF_P_/D``, a register whose net the ECO did not touch; the stage's second pass stood at 1,430 violations at 30% when the session that ran it ended. No ECO database exists, and the sign-off run of the script never began.

Sign-off of the routed database
-------------------------------

``signoff run signoff/wcg_top.toml -j 6 -D slice_views=build/slice/results/asap7/wcg_slice/base -D top_variant=base --out build/signoff/wcg_top_run9_base`` on the run's routed database (before any ECO), 45 minutes: ``SIGNOFF OPEN wcg_top (not signed off): 27 passed; open: slack, electrical, record``. Each open item is listed in signoff/pending.

- Equivalence and RTL: passed (10,542 of 10,542 registers' next states, clocks and resets, 260 of 260 outputs, 2,172 macro inputs, each against the synthesised netlist and against the RTL). Top run 7 had failed both on 11 header builder registers; the fixed tree hook (23aa7b4) mends it.
- DRC (258 rules, 211 of 1,054 windows), LVS, routing, grid, macros, levels, clocks, power and IR: passed.
- IR drop: 1.45% (10.1 mV) on VDD at the header builder's tag SRAM and 1.92% (13.4 mV) on VSS at ``u_slice0``, against 2.0%. Power 381.5 mW at TT on the workload run (estimate: macro power from the specification).
- Port registers' clock spread: 16.8 ps at SS, 14.8 ps at TT and FF, against 50 ps.
- Setup: +58.3 ps at SS in ``func`` (``u_store_in/head_beat[317]`` to ``u_dist_port1/dist_dest[2]``), met at every corner and in both modes.
- Hold: met at SS and TT and in ``shift`` at every corner (worst +3.7 ps at FF); ``output_hold/func/FF`` missed on 31 of 300 flit outputs, worst -6.9 ps (``mesh_data[208]``), 82.7 ps in all.
- Slew: two staging FIFO inputs, ``u_stage_fifo/_2525_/B`` at 341.8 ps and ``u_stage_fifo/_2551_/B`` at 340.3 ps against 320 ps at SS, in both modes.
- Record: runs/signoff.csv still holds top route 2's figures; it was not renewed, since this database is not the one to be delivered.

The ECO route on a reloaded routed database
-------------------------------------------

The detailed route of the ECO stage was run again twice, side by side, on 4 threads each, with the router's first iteration only (``-droute_end_iter 1``): once on the stage's edited database of this run (the 34 cells placed, the wires of their 68 nets removed), and once on this run's routed database as it is, with only the fill cells taken out and nothing changed. The two grew the same violations, iteration for iteration: 395 and 393 at 20%, 550 and 505 at 30%, 875 and 755 at 60%. The unchanged database stopped on the same pin without access point as the ECO. So the ECO stage's route does not fail on the edits: the router, given a routed database of this top in a new session, finds violations in wiring that its own run had left clean and that the sign-off DRC passes. In that mode its first three iterations keep every net that has wiring and route only the others, so those violations cannot fall before the fourth; on top run 7 they rose to 2,940 by the third. The ECO database's first iteration ended with 2,240 violations; the router's own table (places not read; its report file is written only at the end of the route, which was stopped after that iteration)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     15      0      8      0     13      0      2
   EOL                  0      2      0      2      0      6      0      0      0      0      0
   Metal Spacing      768   1161      0     11      0     30      0      0      0      0      0
   Recheck              0      0      0      0      0      1      0      3      0      2      0
   Short                0     23      2      9      0     81      0      0      1     37      0
   eolKeepOut           0     21      0     12      0     27      0      0      0      3      0

Of these, 1,929 (86%) are metal spacing on M1 and M2. The database has no M1 wiring at all (0 um), so the M1 ones can only lie between the cells' own M1 shapes and the vias of the pin access; that the M2 ones lie at pin access too is likely but was not read from the report. Pin access itself came out the same as in the flow's route (427 unique instances, 4,251 pins, 20,462 groups). Where the reloaded access shapes differ from those the flow's route drew is the question for the next session. The incremental global route also left 24 of the 68 nets without guides: the repair sessions had made those nets before the route's session began, and the global router reroutes only nets whose pins moved to another cell of its grid.

What the ECO needs next, from these findings: either the router's violations on a reloaded routed database are read and removed at their cause, or the ECO's cells go in before detailed routing (from the routed database's timing, onto the global route database) and the route is run in full, about 2 h 40 min on this top, with a hold margin at the flit outputs for the change from global route to extracted wires (the flow's repair at global route works to a 10 ps hold margin, and run 9's routed flit outputs still miss by up to 7.1 ps).
