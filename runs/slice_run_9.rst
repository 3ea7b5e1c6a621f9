Slice run 9: the register tree balanced again, useful skew and port loads off shared hold cells
==============================================================================================

The slice was built from slice run 8's placement (commit cafda72's RTL, whose synthesis, floorplan and placement stages were kept in the build folder) by ``make -C flow slice-gds slice-views``, back end on 8 threads, with the tree hook and the hold handling changed in five steps, each judged on the tree and global route before detailed routing. Runs 9a to 9d were stopped at the start of detailed routing, or before it, once their figures on global routes were read. Run 9d was built in a build folder of its own beside 9c's detailed routing, from the same placement with the same flow and thread count, and run 9e in the same way beside it; 9e's tree and global route databases were then copied into the slice's build folder, and detailed routing ran from there.

Slice run 8 had 85.4 ps of skew on global routes (runs/slice_run_8.rst). The cause, read from every leaf net's arrivals on run 8's tree and global route databases:

- The free-running register tree (817 to 881 registers on ``clk_regs``) stood 20.9 ps after the mean of all registers on the tree, behind a chain of five delay buffers that the builder put at its root, and its latest leaf nets (the free-row vector among them) 38 ps after it.
- The earlier balance, of the clock gates alone, left gates from -31.2 to +31.3 ps off the mean. It skipped a gate whenever the cheapest tap, with 10 ps charged for each gate already on it, missed by more than the gate's offset, even where another tap would have brought it nearer.
- The banks were hung 13 to 20 ps on either side of their target, because the taps' arrivals are far apart.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Tree (placement estimates, SS)
     - Global routes (SS)
   * - 9a, a321fad
     - The builder's delay chains lose one buffer for each 20 ps by which their registers stand after the mean; gates and free-running leaf buffers move to the tap that brings them nearest the mean, a pass kept only if the spread narrows (balance.tcl)
     - registers 236.2 to 292.9 ps; bank 5 at 43.1 ps before the register mean; skew 81.4 ps
     - skew 75.0 ps; registers 243.8 to 301.3 ps, banks 2 and 5 at 35 to 37 ps before the mean
   * - 9b, 429db13
     - A bank more than 8 ps before its target gets a buffer in front of its own (bank 5: 214.4 to 233.9 ps)
     - every bank at or after 231.5 ps
     - skew 75.7 ps; setup -15.1 ps at ``u_evict_select/request_near_q``, -5.0 ps at ``ret_data[118]``
   * - 9c, 3852625
     - Useful skew for free-running registers below 20 ps of setup (seven registers, ``request_near_q`` with two buffers); 32 return outputs below 25 ps of setup taken off HB4 hold cells that they shared with scan inputs, behind an HB1 or HB2 of their own
     - setup +10.4 ps after repair
     - skew 74.0 ps, registers 244.0 to 303.4 ps; setup -4.2 ps at ``ret_data[128]`` and -1.6 ps at ``ret_data[165]``, both still behind shared hold cells; hold +10.0 ps
   * - 9d, 3852625 with the split threshold at 100 ps
     - Every return output below 100 ps of setup behind a shared hold cell taken off it (51 outputs), each behind an HB1 or HB2 that kept 15 ps of hold at FF on placement estimates
     - as 9c
     - skew 74.1 ps; setup -7.4 ps at ``ret_data[84]``, whose HB2 took 58.7 ps at SS, with 53.7 ps of hold at FF; the tree hook had read 22.8 ps of hold there
   * - 9e, 0783a56
     - The moved load gets a delay cell only where placement estimates leave it under 15 - 25 ps of hold at FF; none of the 51 needed one (their least hold there was 0.4 ps)
     - setup met after repair
     - skew 74.9 ps, insertion 318.8 ps, registers 244.1 to 303.6 ps; setup +8.2 ps (``request_near_q``), hold +11.0 ps; no overflow

The split was first written as a hook after the flow's global route (commits e6e8597 and 9f2aa42). In that session every parasitic estimate after the flow's own, and every timing query, stopped with EST-0104 (inconsistent parasitics state), so the split moved to the tree hook, where placement estimates serve.

The hold figures that placement estimates give these outputs at FF lie about 31 ps below those of the global routes, measured on one output in one run (``ret_data[84]``, run 9d). The 25 ps that the split allows for it rests on that one measurement.

Routed (run 9e)
---------------

Detailed routing ended with no violations after six iterations in 1 h 36 min (25,166, 4,592, 3,994, 160, 8 and 0 violations), at 23.3 GB. The tree repair placed 1,267 hold cells and 1,218 port delay cells, and the repair on global routes 416 more hold cells. The routed slice has 61,628 cells (slice run 7: 59,903), 19.4% of them SLVT, at 62.3% utilization. The layout picture is runs/slice_route.png, from ``make -C flow slice-route-image``.

The flow's final report (SS and FF, extracted)::

   slow setup wns_ns -0.017 tns_ns -0.207 failing_endpoints 36
   slow hold wns_ns 0.034 tns_ns 0.000 failing_endpoints 0
   fast setup wns_ns 0.178 tns_ns 0.000 failing_endpoints 0
   fast hold wns_ns 0.009 tns_ns 0.000 failing_endpoints 0
   slow insertion_ps 296.6 (limit 350) earliest_ps 208.2 skew_ps 74.3 (limit 80) skew_with_derates_ps 98.9 met
   fast insertion_ps 190.7 (limit 350) earliest_ps 133.2 skew_ps 48.4 (limit 80) skew_with_derates_ps 64.1 met
   slow registers 12795 late arrival min 222.7 mean 249.7 max 282.5 ps

The skew now meets the slice's 80 ps with 5.7 ps to spare; the earliest sinks are banks 2 and 5, 34 to 36 ps before the register mean. Hold is met at both corners. Setup at SS is missed at 36 endpoints, by 16.8 ps at worst, where the global routes had given +8.2 ps:

- 18 of them are fields of CAM entry 19 (``row``, ``dest``, ``line``) and seven are ``u_evict_select/read_mask_q`` bits. On the path to ``g_entry[19].u_entry/row[1]`` (-13.1 ps) the entry's write select leaves ``place5432`` (BUFx10, 44 loads, 53.8 fF) and takes 175.1 ps to reach and pass one AND2 of the field's hold mux, the wire being most of it, as the path's pin-to-pin delay shows against the cell's 0.6 fF load. On the path to ``read_mask_q[38]`` (-16.8 ps) ``u_tag_cam/place5549`` (BUFx2, ten loads, 15.0 fF) takes 161.6 ps.
- Nine are ``mask`` bits of entry 1, at -2.1 ps at worst, behind ``place5230`` (BUFx6f, 35 loads), and two are fields of entries 7 and 14 (-1.8 and -1.1 ps).

These are the entries' write selects, which since commit cafda72 drive the hold multiplexer of every tag and mask register of the entry. Detailed routing carried their long, wide nets further than the global routes did: the worst setup on global routes was +8.2 ps, so these paths lost at least 25 ps. Nothing in the flow repairs setup after detailed routing, and the slice's ECO stage repairs hold and slew only. The next step is a setup repair of these nets: either a larger setup margin for the repair on global routes, or a setup round in the ECO stage on the routed database.

A trial ``repair_timing -setup -setup_margin 5`` on the routed database with its extracted parasitics, in a session outside the flow, found 48 endpoints below the margin and stopped with signal 11 in the global router's callback at its first cell swap, since no incremental route was open. A setup round on the routed database therefore belongs in the ECO stage's incremental route. The ECO stage's setup repair of this database is recorded in Slice ECO 1.

Sign-off
--------

``signoff run signoff/wcg_slice.toml -j 8 --out build/signoff/wcg_slice`` on this layout at commit d6be708 (the flow's files as at 0783a56), without ``--record``, 61 minutes::

   FAIL  slack        setup/func/SS: -0.017492 ns, u_tag_cam/g_entry[11].u_entry/valid to u_evict_select/read_mask_q[38]; 43 of 26800 endpoints miss, by 0.2363 ns in all
   FAIL  electrical   slew/func/FF and slew/shift/FF: 3 pins over; worst u_tag_cam/g_entry[19].u_entry/_578_/A 0.3226 ns (at most 0.32)
   FAIL  record       13 figures not yet recorded; cell_area_um2 9996.7 against 9544.8, synth_cells 47368 against 43490, wire_length_um 4.2685e+05 against 3.9689e+05 (release 1.0's figures)
   PASS  rtl          536 of 39889 compare points rest on 20000 random cycles
   SIGNOFF FAIL wcg_slice (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three slew misses lie on the same write-select net of entry 19 as the worst setup paths. DRC, LVS, IR drop (power 76.7 mW), the netlist comparisons, the gate-level simulation, the bench, coverage and mutants all passed. The record check fails as expected until a passing run is made with ``--record``.

Not run on this slice: flat timing with the top, the scan and four-state checks, and the top, since the slice is to be repaired first.
