Size count, run 1
=================

The specification gave only the estimates for the size of each level, while synthesis gives 1.6 times the slice estimate and 1.8 times the top's. This run counts the cells of every unit at synthesis and every kind of cell that layout adds, so that the Specification, section Size, can state the planned size from measured counts. Nothing in the design or the flow was changed.

What was run
------------

- Slice synthesis. The figures are read from ``reports/.../synth_stat.txt`` of the slice rebuilt from an empty ``build/slice`` at commit 593f305, whose slice sources, constraints and flow equal the release's. It gave 43,490 cells, as slice run 6.
- Top synthesis. The top's ``build/top`` did not exist when this run began, so the top was synthesized in a separate work folder with the flow's own configuration, ``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk ... do-yosys-canonicalize do-yosys`` on 3 threads. The slice's port list was written by hand from ``rtl/wcg_slice.sv`` as a black box (``SYNTH_BLACKBOXES=wcg_slice``), and the slice's Liberty was left out of ``ADDITIONAL_LIBS``. It gave 26,343 cells, as top run 10.
- Slice at 32 entries. The same slice synthesis on a copy of the RTL with ``LINE_ENTRIES`` set to 32, in a separate work folder.
- Flattened synthesis. Both levels again with ``SYNTH_HIERARCHICAL=0``.
- Layout. Every instance of the slice's floorplan, placed, clock tree, global route, routed and final databases, and of the top's up to global route, was listed by name and master with ``openroad -no_init -threads 1`` and compared by name with the synthesized database (``1_synth.odb``). The hold cells were traced forward through other hold and port delay cells to the pin at which each chain ends.

Both levels are synthesized with their hierarchy kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), and the reader makes one module for every instance. Every module of the netlist is therefore used exactly once, and the local cell counts of the modules below a unit add up to the unit. The sum over all units equals the flow's total::

   === design hierarchy ===
       43498 8.77E+03 wcg_slice
   ...
        8 1.83E+03   fakeregfile_64x64

The 43,498 includes the eight banks, so the slice has 43,490 standard cells. The top's total of 26,352 includes its five SRAMs and the four slice instances.

Slice at synthesis
------------------

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Cells
     - Flip-flops
     - Inverters
     - Buffers
     - Other
   * - Edge registers and reset (``wcg_slice``, with ``u_beat_gate``)
     - 715
     - 350
     - 350
     - 8
     - 7
   * - Input queue (``u_in_queue``)
     - 3,837
     - 2,040
     - 51
     - 242
     - 1,504
   * - Tag CAM entries (``u_tag_cam/g_entry[0..23]``)
     - 11,570
     - 3,048
     - 3,213
     - 330
     - 4,979
   * - Tag CAM match, pick and selection (``u_tag_cam``)
     - 3,829
     - 75
     - 93
     - 483
     - 3,178
   * - Free-row list (``u_free_rows``)
     - 615
     - 71
     - 40
     - 40
     - 464
   * - Eviction select (``u_evict_select``)
     - 2,001
     - 299
     - 459
     - 28
     - 1,215
   * - Line buffer, write and read path (``u_line_buffer``)
     - 1,171
     - 297
     - 8
     - 61
     - 805
   * - Line queue (``u_record_path/u_queue``)
     - 6,130
     - 3,106
     - 18
     - 485
     - 2,521
   * - Compressor (``u_record_path/u_compress``)
     - 8,907
     - 2,866
     - 302
     - 500
     - 5,239
   * - Packer (``u_record_path/u_pack``)
     - 4,707
     - 566
     - 314
     - 474
     - 3,353
   * - Record path, own logic (``u_record_path``)
     - 8
     - 1
     - 3
     - 0
     - 4
   * - Slice
     - 43,490
     - 12,719
     - 4,851
     - 2,651
     - 23,269

"Other" holds the logic cells, the 85 clock gates and the 2 tie cells. Entry 8 of the CAM has 461 cells and each other entry 483 (127 flip-flops, 134 inverters, 2 clock gates, 14 buffers and 206 logic cells). At 32 entries the slice has 48,916 cells, 5,426 more than at 24: the CAM grows by 4,871, the eviction select by 581 and the record path varies by 26.

Of the 4,851 inverters, 4,056 are driven by a flip-flop's QN output (counted on ``1_synth.odb``), on 4,030 of the 12,719 flip-flops.

Top at synthesis
----------------

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Cells
     - Flip-flops
     - Inverters
     - Buffers
     - Other
   * - Store input (``u_store_in``)
     - 2,892
     - 649
     - 354
     - 226
     - 1,663
   * - Register bank (``u_reg_bank``)
     - 1,577
     - 564
     - 562
     - 43
     - 408
   * - Distribution ports (``u_dist_port0`` to ``3``, 689 each)
     - 2,756
     - 1,336
     - 1,344
     - 4
     - 72
   * - Return queues (``u_ret_queue0`` to ``3``, 2,839 each)
     - 11,356
     - 6,256
     - 44
     - 716
     - 4,340
   * - Injection arbiter (``u_inject_arb``)
     - 1,308
     - 272
     - 279
     - 124
     - 633
   * - Header builder (``u_header_builder``)
     - 3,642
     - 918
     - 742
     - 238
     - 1,744
   * - Staging FIFO, control and data path (``u_stage_fifo``)
     - 2,246
     - 281
     - 135
     - 166
     - 1,664
   * - Mesh port (``u_mesh_port``)
     - 552
     - 264
     - 262
     - 1
     - 25
   * - Top, own logic (``wcg_top``)
     - 14
     - 2
     - 2
     - 8
     - 2
   * - Top
     - 26,343
     - 10,542
     - 3,724
     - 1,526
     - 10,551

"Other" holds the logic cells, the 98 clock gates and the 3 tie cells. Within each module, 3,584 of the 3,724 inverters are driven by a flip-flop's QN output. The top was not counted across module boundaries, so this figure is a lower bound.

Sign-off's size count
---------------------

The sign-off size check holds the synthesized netlist, without buffers, inverters, delay cells and tie cells, to 1.5 times the specification's limit (81,000 for the slice, 45,000 for the top). From the tables that count is 43,490 - 2,651 - 4,851 - 2 = 35,986 for the slice and 26,343 - 1,526 - 3,724 - 3 = 21,090 for the top. Both were worked out here from the counts. The release records keep only the sign-off's ``synth_cells`` (43,490 and 26,343 in ``runs/signoff.csv``), which counts every cell.

Flattened synthesis
-------------------

The top, flattened before mapping, has 26,110 cells, 233 (0.9%) fewer than with its hierarchy kept. It has 537 fewer inverters, 54 more buffers and 250 more other cells. Flat, 3,116 inverters are driven by a flip-flop's QN output against at least 3,584 with the hierarchy kept, so most of the difference is inverters that the mapper merges into the logic of the next module once no boundary lies between them. The flattened slice did not finish: Yosys stayed in ``fsm_extract`` for an hour at constant memory and was stopped, so its figure is missing. The flow keeps the hierarchy, so its totals are the ones that the tables above add up to.

Slice layout
------------

The flow removes every synthesis buffer at global placement and buffers the design again::

   [INFO RSZ-0026] Removed 2651 buffers.
   [INFO RSZ-0027] Inserted 350 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 260 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 2133 buffers in 206 nets.
   [INFO FLW-0950] 12804 scan enable pins below net382, 355 buffers removed

The final report of the rebuilt slice gives the count of slice run 6::

   cells 58380 (LVT 48244, SLVT 10136, other 0)

Each flip-flop is rebuilt as the SDFH scan flop of the same drive at the floorplan, under its own name, so scan replacement changes no count. The cells of each database, by stage, counted as the final report counts them (core cells without taps, tie cells and fill):

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Added in the stage
   * - Synthesis (``1_synth.odb``)
     - 43,490
     -
   * - Floorplan (``2_floorplan.odb``)
     - 43,488
     - the 2 tie cells of synthesis become 35 tie cells, which are not counted, and 1,679 taps are placed
   * - Placement (``3_place.odb``)
     - 43,263
     - -2,651 synthesis buffers, +610 port buffers, +1,339 design repair, +469 scan enable tree, +8 scan output buffers (tie cells 27)
   * - Clock tree (``4_cts.odb``)
     - 56,949
     - +2,643 tree cells, +1,218 port delay cells, +9,829 hold cells, -4 scan enable buffers
   * - Global route (``5_1_grt.odb``)
     - 58,380
     - +1,477 hold cells, +1 design repair, -42 hold cells and -5 port delay cells removed by the repair
   * - Final (``6_final.odb``)
     - 58,380
     - 50,690 fill and decap cells, which are not counted

Against synthesis, the final database holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
     - Cells
   * - Synthesized cells kept (12,846 of them resized or made scan flops)
     - synthesis names
     - 40,837
   * - Clock tree buffers
     - ``clkbuf_*``, ``delaybuf_*``, ``bank_clkbuf_*``
     - 1,571
   * - Clock tree dummy loads
     - ``clkload*``
     - 1,072
   * - Port buffers
     - ``input*``, ``output*``
     - 610
   * - Port delay cells
     - ``port_delay_*``
     - 1,213
   * - Scan enable tree and scan output buffers
     - ``scan_enable_*``, ``scan_out_buffer_*``
     - 473
   * - Design repair (slew, capacitance, fanout, long wires)
     - ``place*``, ``wire*``, ``load_slew*``, ``rebuffer*``
     - 1,340
   * - Hold repair after the tree
     - ``hold*`` (HB4xp67)
     - 9,787
   * - Hold repair at global route
     - ``hold*`` (BUFx2)
     - 1,477
   * - Counted cells
     -
     - 58,380
   * - Taps, not counted
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - 1,679
   * - Tie cells, not counted
     - ``TIELOx1``
     - 27
   * - Fill and decap, not counted
     - ``FILLER_*`` (24,015 DECAP, 26,675 FILLER)
     - 50,690

The synthesized cells kept are the 43,490 less the 2,651 buffers and the 2 tie cells. The hold cells are divided by where their chains end in the table under Top layout.

Top layout
----------

The top was rebuilt in ``build/top`` once the slice had ended, on the rebuilt slice's views, and its synthesis, floorplan, placed, clock tree and global route databases were read as the slice's were. Its synthesis gives the same units as the synthesis of this run above. Its count at global route, 41,110, equals the final count of top run 10, and the stage added 748 hold cells, which top run 10 records as 549 from the hook and 199 from the flow's repair. The top's global placement is not timing driven, so the flow keeps the 1,526 buffers of synthesis::

   [INFO RSZ-0027] Inserted 359 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 292 BUFx2_ASAP7_75t_L output buffers.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Added in the stage
   * - Synthesis (``1_synth.odb``)
     - 26,343
     -
   * - Floorplan (``2_floorplan.odb``)
     - 26,340
     - the 3 tie cells of synthesis become 272 tie cells, which are not counted, and 2,885 taps are placed
   * - Placement (``3_place.odb``)
     - 29,004
     - +651 port buffers, +2,013 design repair (tie cells 264)
   * - Clock tree (``4_cts.odb``)
     - 40,265
     - +2,067 tree cells of the stock builder, +652 tree cells of the hooks, +8,540 hold cells, +2 design repair
   * - Global route (``5_1_grt.odb``)
     - 41,110
     - +748 hold cells, +95 design repair, +2 slice clock balance buffers

Against synthesis, the global route database holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
     - Cells
   * - Synthesized cells kept (11,047 of them resized or made scan flops)
     - synthesis names
     - 26,340
   * - Clock tree buffers of the stock builder
     - ``clkbuf_*``, ``delaybuf_*``
     - 1,305
   * - Clock tree dummy loads
     - ``clkload*``
     - 762
   * - Clock tree hooks
     - ``clock_balance_*`` (635), ``sram_clock_buffer_*`` (5), ``slice_clock_*`` (8), ``clock_trunk_*`` (3), ``clock_delay_*``, ``spine_clock_root``
     - 654
   * - Port buffers
     - ``input*``, ``output*``
     - 651
   * - Design repair
     - ``wire*``, ``load_slew*``, ``rebuffer*``
     - 2,110
   * - Hold repair after the tree
     - ``hold*`` (HB4xp67, 2 BUFx2)
     - 8,540
   * - Hold repair at global route
     - ``hold*`` (BUFx2)
     - 748
   * - Counted cells
     -
     - 41,110
   * - Taps, not counted
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - 2,885
   * - Tie cells, not counted
     - 260 ``TIEHIx1``, 4 ``TIELOx1``
     - 264

Hold cells by the pin at which their chain ends:

.. list-table::
   :header-rows: 1

   * - End of the chain
     - Slice
     - Top
   * - Scan input
     - 8,383
     - 6,637
   * - Flip-flop data input
     - 610
     - 238
   * - SRAM input
     - 88
     - 202
   * - Other logic
     - 640
     - 1,033
   * - Buffer
     - 461
     - 634
   * - Output port
     - 0
     - 50
   * - Net with several loads
     - 1,082
     - 494
   * - Hold cells
     - 11,264
     - 9,288

What was not measured
---------------------

- The top's routed and final databases, whose route had not ended when this record was written, so the top's fill is not counted. Its count at global route equals the final count of top run 10.
- The flattened slice, stopped in Yosys's FSM extraction.
- The top's synthesis of this run used the slice as a Verilog black box, where the flow reads the slice's Liberty. The two netlists hold the same instances by name and type, but their connections were not compared.
