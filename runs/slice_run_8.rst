Slice run 8: tag and mask gates open for any entry a store may take
===================================================================

The slice was built from commit cafda72 by ``make -C flow slice-gds slice-views``, back end on 8 threads. The change from slice run 7 opens the tag and mask clock gates of every CAM entry that a store may take in the cycle and holds the registers unless the entry is written (runs/slice_run_7.rst). It takes the victim's late claim off the gate enables, which missed setup in run 7. The run was stopped in its first detailed routing iteration when the session ended, so it has no routed database. Its stages through global route are kept in the build folder, and the next run starts there unless the clock tree changes.

Synthesis gave 47,376 cells, 2,157 more than run 7. Most of them are the holds of the entries' tag and mask registers, 567 cells an entry against 482 in slice run 6.

.. list-table::
   :header-rows: 1

   * - Stage, SS, ideal or estimated parasitics
     - Worst setup (ps)
     - Worst hold (ps)
     - Worst setup endpoint
   * - Detailed placement
     - +9.4
     - not repaired
     - ``u_evict_select/request_near_q``
   * - Clock tree, after repair
     - +10.0
     - -18.1 (a scan input, repaired at global route)
     - ``u_evict_select/request_near_q``
   * - Global route, after repair
     - +10.1
     - met with the 15 ps margin, 901 hold cells
     - ``u_tag_cam/g_entry[14].u_entry/row[1]``

Global route had no overflow (33.4% of the resources used). The clock tree repair placed 2,401 hold cells.

Clock
-----

The slice's clock report on its global routes (``make -C flow slice-clock-grt``)::

   slow insertion_ps 333.8 (limit 350) earliest_ps 232.6 skew_ps 85.4 (limit 80) skew_with_derates_ps 112.9 MISSED
   slow registers 12795 late arrival min 242.5 mean 277.1 max 317.9 ps

Slice run 6 had its registers at 248.3 to 318.4 ps on global routes and at 228.5 to 295.2 ps routed, so routing can be expected to bring the registers about 20 ps earlier and the banks 13 to 16 ps earlier, as in run 7, which still leaves the skew near the 80 ps limit. The latest registers on global routes are the 64 flops of the free-row vector ``u_free_rows/free_q``, at 333 ps with derates. Their clock runs through five delay buffers at the root of the register tree (``delaybuf_24_clk`` to ``delaybuf_28_clk``, about 20 ps each), three levels of the tree and a leaf buffer whose stage takes 57.0 ps with the wire to its 13 sinks. This is the next thing to look at before the slice is routed again. No change has been made for it.

Not run on this slice: detailed routing, the final reports, the sign-off command and the own checks.
