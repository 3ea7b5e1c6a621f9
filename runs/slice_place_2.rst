Slice placement, run 2
======================

The first placement (Slice placement, run 1) met the placement target by 36 ps only, and all of its 40 worst endpoints lay in one loop of 27 cells. That loop ran from an entry's fill request through the eviction select's priority pick, whose one-hot result was used by the lookup in the same cycle to exclude the selected entry from a hit and to let a miss take it, and on into the mask write enable of another entry. The clock tree and routing would have taken the margin.

The RTL was changed so that the pick is made from registered request flags and held in a one-hot select register. The lookup now excludes the entry in the select register, and a waiting miss may take that entry, both from a flop. The read registers load at the end of the select cycle, so the decision-to-head-flit latency grew from 12 to 13 cycles, inside the bound of 15. ``LINE_ENTRIES`` was set to 24, because the first synthesis gave 55,843 cells at 32 entries and 24 is the value in the accepted range nearest the 27,000-cell estimate. The record path lost the resets of its pure data registers and got one-hot compaction and rotation selects. The slice was then synthesized, floorplanned and placed again with the same flow settings (``make -C flow slice-place slice-report``, 4 cores).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (1591d91)
     - Run 2 (aef2bf7)
   * - Line entries
     - 32
     - 24
   * - Cells at synthesis
     - 55,843
     - 42,295
   * - Deepest lookup-loop path
     - 27 cells
     - 16 cells
   * - Setup WNS at SS, placed
     - -0.014 ns
     - +0.036 ns
   * - Setup TNS at SS, placed
     - -0.743 ns
     - 0
   * - Worst register-to-register slack
     - -0.014 ns
     - +0.086 ns

The worst register-to-register paths of run 2, from a loop report on the placed database (slack in ns, cell levels, start and end)::

   0.086 16 u_free_rows/taken_row_q[3]/QN -> u_in_queue/head_key_q[6]/D
   0.103 15 u_free_rows/taken_row_q[3]/QN -> u_in_queue/slot_valid[3]/D
   0.110 15 u_in_queue/head_key_q[29]/QN -> u_tag_cam/count_part_q[39]/D

The flow's own report gives WNS +0.036 ns, with its worst endpoints on the ``scan_en`` input port, which the flow times at 1 ns on purpose so that shift paths get hold repair. The cell counts of run 2 were read while the record path was still being reworked, and the synthesized RTL is the one committed as aef2bf7. Clock tree, routing and hold were not run in this record.
