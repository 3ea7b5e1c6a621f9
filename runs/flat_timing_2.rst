Flat timing, run 2
==================

Both levels were timed flat by ``scripts/flat_timing.tcl`` (``make flat-timing``), one session for each corner and mode: slice run 6's sign-off netlist and parasitics, linked under ``u_slice0`` to ``u_slice3``, and top run 7's routed netlist and parasitics as its sign-off run wrote them before the ECO stage (given to the script by ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``, since that sign-off run had its own output folder). Top run 7 is not the delivered database: its tree hook had taken 11 header builder registers off their clock gate (runs/top_run_7.rst). Their clock timing is that of a free-running leaf, so the figures below stand for run 7's tree and not for the fixed one. The full log is ``flat_timing.log`` in the run's work folder.

.. code-block:: text

   wcg_slice: sign-off run
   wcg_top: netlist given, parasitics given
   PASS setup func SS WNS 24.3 ps, TNS 0.0 ps
   PASS hold func SS WNS 10.6 ps, TNS 0.0 ps
   PASS setup func FF WNS 68.6 ps, TNS 0.0 ps
   FAIL hold func FF WNS -14.5 ps, TNS -574.5 ps, 95 endpoints
   PASS setup shift SS WNS 7509.8 ps, TNS 0.0 ps
   PASS hold shift SS WNS 15.4 ps, TNS 0.0 ps
   PASS setup shift FF WNS 7670.2 ps, TNS 0.0 ps
   PASS hold shift FF WNS 6.8 ps, TNS 0.0 ps
   PASS clock SS u_slice0: 295.1 ps from u_slice0/delaybuf_18_clk/A (limit 350), skew 78.5 ps (limit 80), 129.1 ps with derates
   PASS clock SS insertion 530.1 ps (limit 600)
   PASS clock SS skew across levels 83.2 ps (limit 100), 133.8 ps with derates
   PASS clock FF insertion 361.3 ps (limit 600)
   PASS clock FF skew across levels 62.9 ps (limit 100), 96.0 ps with derates
   flat_timing: FAIL, 1 items

Every one of the 68 boundary groups of the four instances (``cfg``, ``dist``, ``dist_credit``, ``ret``, ``ret_credit``, ``rst_n`` and, in ``shift``, ``scan_in`` and ``scan_out``) meets the revised slice budget in both modes. The least room on a maximum is 121.1 ps (``u_slice3`` ``cfg`` in ``func``), and the least hold margin 18.9 ps (``u_slice0`` ``scan_in`` in ``shift``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat timing 1 (top route 2)
     - Flat timing 2 (top run 7)
   * - Setup, func, SS
     - +23.4 ps
     - +24.3 ps
   * - Hold, func, FF
     - -21.7 ps, 117 endpoints
     - -14.5 ps, 95 endpoints
   * - Hold, shift
     - -9.3 ps, 23 endpoints
     - +6.8 ps (FF)
   * - Insertion, SS
     - 570.7 ps
     - 530.1 ps
   * - Skew across levels, SS
     - 160.8 ps
     - 83.2 ps
   * - Skew across levels, FF
     - 132.6 ps
     - 62.9 ps

The one failure is hold on the ``mesh_data`` outputs at FF against the router's 400 ps capture, the same 95 endpoints as in run 7's sign-off (worst ``mesh_data[201]``, clocked at 289.1 ps). The top's ECO stage puts a delay cell on each of them; the ECO's database had not been routed when this run was made, so flat timing after it has not been run. Skew across levels, flat, is 8.6 ps above the top's own clock report (74.6 ps), which takes the slice's registers from its own clock report. Both are inside 100 ps.
