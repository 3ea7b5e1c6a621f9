Slice run 5
===========

The slice ``wcg_slice`` was built again from the flow of commit c83035a (RTL 6ca8032) by ``make -C flow slice-gds slice-views``, front end on 6 threads and back end on 8. The only change from slice run 4 is the synthesis script, which now maps each register array element by element under its own name (``flow/slice/synth_names.tcl``), so that the sign-off's RTL comparison can pair the compressor's and packer's registers. Every stage was run again from synthesis, since its netlist changed.

Synthesis to global route
-------------------------

Synthesis gave 43,498 cells (run 4: 43,533). The tree and its hook behaved as in run 4: three gate balancing passes (register mean 277.0 ps), the banks at 240.2 to 254.5 ps against a target of 235.5 ps, 1,218 port delay cells, and hold repair with 9,861 cells for 10,503 endpoints. Global route had no overflow; repair there met setup (+1.2 ps in the flow's view) and the 15 ps hold margin with 1,133 more hold cells.

Detailed route
--------------

Detailed routing ended with no violations after six iterations in 3 h 6 min on 8 threads (run 4: 2 h 48 min). Violations after each iteration: 22,504, 4,302, 3,321, 149, 13 and 0.

Final figures
-------------

From ``reports/.../6_final_timing.rpt`` and ``6_final_clock.rpt`` (the flow's final report, each corner with its own parasitics)::

   cells 58042 (LVT 47910, SLVT 10132, other 0)
   cell_area_um2 9519.5 macro_area_um2 1872.6 core_area_um2 19046.8 utilization_pct 59.8
   slow setup wns_ns -0.003 tns_ns -0.003 failing_endpoints 1
   slow hold wns_ns 0.022 tns_ns 0.000 failing_endpoints 0
   fast hold wns_ns 0.007 tns_ns 0.000 failing_endpoints 0
   slow insertion_ps 310.9 (limit 350) earliest_ps 199.3 skew_ps 96.7 (limit 80) skew_with_derates_ps 121.5 MISSED

The setup miss is one input path, ``dist_data[185]`` to ``beat_data_q[185]``, at -2.7 ps against the revised input budget.

Skew within the slice
---------------------

Skew is 96.7 ps at SS against the specification's 80 ps (run 4: 66.4 ps). The cause is one register. A session of its own at SS without derates lists every register clock pin: ``u_record_path/u_compress/stage2_shift[5][3]`` is clocked at 210.0 ps, and the next register at 228.1 ps, the latest at 296.1 ps. That register hangs directly on ``clknet_3_0__leaf_u_record_path/u_compress/stage2_clk``, the third level of its clock gate's tree, whose other twelve loads are leaf buffers, so it misses the leaf stage's delay. Without it the registers span 228.1 to 296.1 ps. The stock tree builder made this choice, and neither the hook nor repair checks for it.

The fix is to move that clock pin onto the nearest leaf net of the same gate's tree, as a scripted ECO on this routed database, and to have the tree hook check every register for a clock net that drives tree buffers as well, so that later runs cannot repeat it. Neither has been made yet.

Sign-off
--------

``signoff run signoff/wcg_slice.toml -j 8 --record --out build/signoff/wcg_slice`` on this database, with the pending row of the RTL comparison taken out ahead of it. Lines from its log::

   FAIL  slack        35 of 36 items passed, 253 s
           fail setup/func/SS: -0.004944 ns (at least 0), dist_data[185] to beat_data_q[185]$_DFF_P_/D; 2 of 26648 endpoints miss, by 0.005966 ns in all
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1317 s

Every other check that had ended passed as well: lock, placement, grid, size, structure, design, macros, crossings, parasitics, corners, lvs, coverage, bench, routing, exceptions, constrained, clocks, sdc and power. The DRC deck ran on 42 of the die's 210 windows, and IR drop was fed at the M6 pins with the banks at the power that the limits give them, so it is an estimate. The mutants check passed with the three survivors listed in the Specification, section Verification plan. The run ended with ``SIGNOFF FAIL``: 27 checks passed and slack failed. The RTL comparison, which slice route 2 and slice run 4 failed, passed in 65 minutes::

   PASS  rtl          7 of 7 items passed, 3877 s
           note: not a full proof: 531 of 39586 compare points rest on 20000 random cycles (u_record_path.u_pack.g_partial[0].lane[0], ...)

The 531 points that rest on random cycles are the packer's partial flit lanes, as on the synthesized netlist before. ``runs/signoff.csv`` was renewed from this run by ``--record``.

The setup miss is a new one: slice run 4 met setup at sign-off on the same RTL, constraints and flow, and the two runs differ only in the netlist that synthesis gave. It is to be mended by the ECO stage on this routed database, together with the register whose clock misses the skew.
