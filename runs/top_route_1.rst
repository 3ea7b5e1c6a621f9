Top route, run 1
================

The top ``wcg_top`` was run from synthesis through clock tree, repair at both corners and global routing, and was in its second pass of detailed routing when this record was written. Fill, the final database, the GDS with the slice's layout merged and the full sign-off follow in the same run. The four slices are placed from the slice flow's own views of its routed database (``wcg_slice.lef`` and ``wcg_slice_SS.lib``, ``_TT.lib`` and ``_FF.lib`` in ``build/slice/results/asap7/wcg_slice/base``), and the SRAMs from their typical-only models, so every timing figure below is an estimate until sign-off confirms it. The back-end stages were first developed on the placed top of the first placement run, with the top's own unplaced slice view, and then on a preview run with a view written from the slice's globally routed database.

What was run
------------

The flow ran on 4 cores, with ``NUM_CORES=4`` and both corners (``CORNERS='slow fast'``) loaded from the clock tree onward.

.. code-block:: text

   make -f flow/Makefile top-slice-ports top-place top-gds TOP_SLICE_VIEWS=build/slice/results/asap7/wcg_slice/base
   signoff run signoff/wcg_top.toml -j 4 -D slice_views=build/slice/results/asap7/wcg_slice/base --out build/signoff/wcg_top

The picture and the sign-off run the commands of ``top-route-image`` and ``top-signoff`` directly once the GDS exists, because the clock tree hook changed during detailed routing and the targets would start the run again from the tree.

Synthesis took 31 s, floorplan 33 s and placement 3 min 23 s. The clock tree stage, with its hook and the repair, took 4 min 39 s, and global routing with its repair 12 min 20 s. Detailed routing started at 05:10 and had not finished when this record was written (see Open and unchecked).

Spine height
------------

With the 50 um spine of the plan, global routing did not converge. After ten extra iterations it still reported 23,586 units of horizontal overflow, almost all of it between x = 135 and 200 um, where the staging and tag SRAMs stand in the spine. The SRAMs block M1 to M4, and the slice abstracts block every layer below M7, so every horizontal wire that crosses the SRAM row has the two bands of about 7 um beside the SRAMs and M6 over them. About 1,600 wires cross there (the distribution buses of the east slices, the return flits of the west slices and the staging FIFO traffic), and each column of routing cells in that range was about 660 tracks short::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
        comment: capacity:11 usage:13 overflow:2
        bbox = (198.3600, 151.0500) - (198.9300, 151.6200) on Layer -

The spine was raised to 70 um (``SPINE_HEIGHT`` in ``flow/top/config.mk``), which adds about 900 horizontal tracks at every cut. Global routing then converged after three extra iterations with no overflow. The die grows from 323.08 x 331.02 um to 323.08 x 351.00 um. The specification's floorplan section still gives 50 um, so it needs the new height and the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine 50 um
     - Spine 70 um
   * - Horizontal overflow after 10 extra iterations
     - 23,586
     - 0 (converged after 3)
   * - Worst column shortfall at the SRAM row
     - 664 tracks
     - none
   * - Die
     - 323.08 x 331.02 um
     - 323.08 x 351.00 um

Clock tree
----------

The clock tree is built in ``flow/top/cts.tcl`` and ``flow/top/post_cts.tcl``. The SRAM and slice clock pins are taken off the clock before the stock tree builder runs, so that it builds a register tree only. After it, the hook balances the subtrees, adds a root delay, builds the slice trunk and hangs each SRAM on the register tree, all measured with late arrivals at the slow corner:

1. Subtree balance. The stock tree left the registers behind different clock gates 55 ps apart in this run (400 to 455 ps) and 94 ps apart on the first placement, which breaks the 30 ps in which port registers must stand from the mean. Each clock gate whose registers are early gets a buffer in front of its clock pin, a round at a time, and then each leaf net that is still early gets one, until every group is within half a buffer of the registers' 90th percentile.
2. Root delay. Buffers go between the port and the root of the register tree until the registers' mean is nearest ``REGISTER_CLOCK_TARGET`` (455 ps), inside the plan's 430 to 500 ps.
3. Slice trunk. Buffers every 110 um along the spine's centre line from the west port, with one tap between the two clock pins of each slice column, and buffers in front of the west tap until both columns arrive together. At a station every 55 um the slice pins were clocked at 250 ps, most of it in the buffers. The trunk also gets buffers in front while the slices' registers, at the pin plus the middle of the slice's own tree from its slow view, stay early of the spine's mean and the pins stay within 220 ps.
4. SRAM taps. Each SRAM gets a buffer above its clock pins, hung on the tree tap that brings it about 25 ps ahead of the registers' mean.

.. code-block:: text

   [INFO FLW-0971] 54 buffers on clock gates, registers from 400.0 to 455.0 ps, target 435.1 ps
   [INFO FLW-0971] 95 buffers on leaf nets, registers from 423.5 to 455.0 ps, target 435.1 ps
   [INFO FLW-0971] 10 buffers on leaf nets, registers from 425.9 to 455.0 ps, target 435.1 ps
   [INFO FLW-0963] 2 delay buffers, register tree mean 460.2 ps
   [INFO FLW-0973] 0 trunk delay buffers, slice registers about 448.5 ps against the register mean 463.3 ps
   [INFO FLW-0964] u_slice0/clk clocked at 212.1 ps, limit 220 ps
   [INFO FLW-0964] u_slice1/clk clocked at 214.0 ps, limit 220 ps
   [INFO FLW-0968] u_stage_fifo/g_lane\[2\].u_lane/u_macro clocked at 417.0 ps, target 438.3 ps

.. list-table::
   :header-rows: 1

   * - Late arrival at SS, spine registers
     - Stock tree
     - Balanced
     - With root delay, SRAMs and slices
   * - Earliest
     - 400.0 ps
     - 425.9 ps
     - 448.5 ps
   * - Latest
     - 455.0 ps
     - 455.0 ps
     - 481.4 ps
   * - Buffers added
     - none
     - 200
     - 2 at the root, 9 on the trunk, 5 for the SRAMs

The clock report (``flow/top/report_clock.tcl``, run by the final stage at SS, TT and FF) gives, at the slow corner on the tree with placement parasitics, the slice views of the preview run and the same scripts:

.. list-table::
   :header-rows: 1

   * - Figure (SS, late arrivals)
     - Value
     - Limit
   * - Port to each slice clock pin
     - 218.7 to 220.9 ps (preview), 212.1 to 214.1 ps (this run, from the hook)
     - 220 ps (plan)
   * - Slice clock pin to its sinks (slice view)
     - 210.9 to 276.0 ps
     - 350 ps
   * - Port to slice sinks
     - up to 496.9 ps
     - 600 ps
   * - Port to spine registers
     - 448.5 to 481.4 ps, mean 464.4 ps
     - 430 to 500 ps (plan)
   * - Port registers from the mean
     - 11.3 ps at most (11.1 ps at FF)
     - 30 ps
   * - Skew across levels
     - 79.7 ps (126.6 ps counting the early derate)
     - 100 ps

The two west staging SRAMs ended 40 ps early of the registers' mean, against the 25 ps aimed at, because the nearest tap with the right arrival lies higher in the tree.

The trunk's station nets carried the names of the buffers that drive them (``slice_clock_trunk_0`` to ``_2``), which gives an illegal Verilog netlist and a SPEF whose reader drops the trunk's nodes. The hook now names them ``slice_trunk_0`` and so on. This run's database was built before that change, so the final stage (``flow/top/final.tcl``) renames every net that shares its name with an instance before the database, DEF, netlist and SPEF are written.

Hold and scan
-------------

``scan_en`` is left free in the flow, so that shift paths get hold repair. At the functional period its 10,000 loads turned into 8,701 failing setup endpoints (WNS -1.76 ns on the SE pins), which the first repair spent its time on. The hook now gives the flow, and only the flow, a multicycle of 10 for setup from ``scan_en`` and of 9 for hold, which is the shift mode's 10 ns. The committed constraints are unchanged, and sign-off holds ``scan_en`` by case analysis.

Every scan shift pair then needs a hold buffer at FF. The first repair stopped at the default share of new buffers::

   [INFO RSZ-0032] Inserted 6821 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With ``-max_buffer_percent 50`` and a hold margin of 5 ps, the repair after the tree inserted 12,039 hold buffers and global routing 1,089 more.

Results after global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS and TNS, both corners in one session
     - -38.96 ps and -142.9 ps, on the 4 bits of ``credit_count``
   * - Hold WNS and TNS, both corners in one session
     - -38.29 ps and -116.9 ps, on the same bits
   * - Global route overflow
     - 0 on every layer (M2 25%, M3 24%, M4 32%, M5 13%, M6 26%, M7 2% used)
   * - Wire length
     - 545 mm
   * - Cells
     - 44,127 without taps (7,567 SLVT, 17.1%), 1,428 of them clock buffers and about 13,100 hold buffers
   * - Cell area
     - 7,254 um2, with 1,358 um2 of SRAMs in the spine
   * - Die
     - 323.08 x 351.00 um, 113,402 um2
   * - Detailed route
     - 13,874 violations after the first pass, 8,549 half way through the second

The mesh credit input
---------------------

The only setup and hold failures left in the flow are the four bits of ``u_mesh_port/credit_count``, behind ``mesh_credit``::

   final |  0 |  5 |  0 |  0 |  0 | +0.0% | -22.983 | -4075.9 | -81.5 | 4 | u_mesh_port/credit_count\[3\]$_SDFFE_PN1P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  0 | 12039 |  0 | +0.9% | -40.596 | -122.724 | u_mesh_port/credit_count[2]$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``mesh_credit`` arrives 300 to 1,100 ps after the clock pin, and the counter's flops are clocked about 460 ps after it (L). Setup leaves about ``0.95 L - 130 ps`` for the path from the port, less the flop's setup time, and hold needs at least ``1.05 L - 300 ps`` plus the hold time and 8 ps of uncertainty, so the window is about ``162 ps - 0.1 L`` wide before the flop's own times. The port feeds the counter's increment logic directly, and its longest and shortest paths differ by about 60 ps, so no hold delay serves both. The counter's registers can't be moved, because port registers must stand within 30 ps of the mean. Setup and hold now miss by 39 ps and 38 ps, so either ``mesh_credit`` is registered in one flop at the port, which takes the logic spread out of the path, or the constraints' minimum input delay for ``mesh_credit`` rises by about 80 ps (to about 380 ps). Neither the RTL nor the constraints were changed here.

Sign-off
--------

The full sign-off of this run had not started when this record was written. It follows the GDS, through ``make -f flow/Makefile top-route-image top-signoff``, into ``build/signoff/wcg_top`` with ``slice_views`` pointed at the slice flow's views. Its verdict can't pass while ``mesh_credit`` misses (items ``setup/func/SS`` and ``hold/func/SS``), and ``levels`` stays open until the slice's own sign-off passes on the same GDS. The slice's own clock report gives 93.6 ps of skew at the slow corner against the specification's 80 ps.

The IR analysis is fed at bump points on M9 (``[power] sources`` in ``signoff/wcg_top.toml``). Each rail has a point on its own M9 straps every 40 um in both directions, VDD at x and y of 30 + 40k um and VSS at 10 + 40k um, so that the two grids stand 20 um apart, 72 points for each rail on the 323.08 x 351.00 um die. The points follow the strap positions of ``flow/top/pdn.tcl`` and must move with them.

Open and unchecked
------------------

- Detailed routing, fill, the final database, extraction, the final timing at SS, TT and FF, the clock report on extracted parasitics, the GDS merge with the slice's layout, the routed picture and the sign-off were still to run when this record was written, so DRC count, routed WNS and TNS, hold at SS and FF after routing and the sign-off verdict are not given here.
- The first pass of detailed routing left 13,874 violations, and the second had 8,549 half way through. At 4 cores each pass takes about half an hour.
- A timing check of the global-routed database with the platform's clock wire estimate (51 ohm/um, against the 19 ohm/um of M5 that the tree was built with) gave 2,390 hold misses at SS (worst -68 ps) and 101 ps of register skew. Only the extracted parasitics show which estimate the routed tree follows.
- ``mesh_credit`` misses setup and hold, which needs a change to the RTL or to the constraints (see above).
- The spine height of 70 um differs from the specification's 50 um.
- The west staging SRAMs are clocked 40 ps ahead of the registers' mean, against 25 ps planned.
- About 13,100 hold buffers were added, nearly all on scan shift pairs, which raises the top to 44,127 cells against the specification's 30,000. The limit file bounds only the synthesised count.
- Flat timing across both levels was not run.
