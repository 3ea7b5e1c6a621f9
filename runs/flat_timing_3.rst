Flat timing, run 3
==================

Both levels were timed flat by ``scripts/flat_timing.tcl`` (``make flat-timing``), one session for each corner and mode, as the first release attempt's ``make signoff`` ran it (runs/release_1_0.rst): slice run 6's sign-off netlist and parasitics, linked under ``u_slice0`` to ``u_slice3``, and top run 10's final netlist and parasitics from its flow results. Top run 10's ECO stage changed nothing, so its ``eco`` database, which sign-off and the views read, is the same layout. These are the delivered databases of both levels. The full log is ``build/flat/flat_timing.log``.

.. code-block:: text

   mode   corner check    WNS (ps)     TNS (ps)  failing
   func   SS   setup        24.3          0.0        0
   func   SS   hold         20.4          0.0        0
   func   FF   setup        77.3          0.0        0
   func   FF   hold          4.1          0.0        0
   shift  SS   setup      7517.9          0.0        0
   shift  SS   hold         20.4          0.0        0
   shift  FF   setup      7679.5          0.0        0
   shift  FF   hold          4.1          0.0        0
   PASS clock SS u_slice0: 295.1 ps from u_slice0/delaybuf_18_clk/A (limit 350), skew 78.5 ps (limit 80), 133.0 ps with derates
   PASS clock SS insertion 562.5 ps (limit 600)
   PASS clock SS skew across levels 90.0 ps (limit 100), 147.1 ps with derates
   PASS clock FF u_slice0: 199.6 ps from u_slice0/delaybuf_18_clk/A (limit 350), skew 54.5 ps (limit 80), 94.0 ps with derates
   PASS clock FF insertion 385.9 ps (limit 600)
   PASS clock FF skew across levels 73.9 ps (limit 100), 109.5 ps with derates
   flat_timing: PASS

Insertion and skew per level at SS, late arrivals from ``clk``:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - First (ps)
     - Late (ps)
     - Inside the slice (ps)
     - Skew (ps)
   * - top
     - 10,542
     - 472.5
     - 526.3
     -
     - 53.8
   * - ``u_slice0``
     - 12,719
     - 483.7
     - 562.2
     - 295.1
     - 78.5
   * - ``u_slice1``
     - 12,719
     - 481.6
     - 560.1
     - 295.1
     - 78.5
   * - ``u_slice2``
     - 12,719
     - 484.0
     - 562.5
     - 295.1
     - 78.5
   * - ``u_slice3``
     - 12,719
     - 481.2
     - 559.7
     - 295.1
     - 78.5

Every one of the 68 boundary groups of the four instances meets the revised slice budget in both modes (68 ``PASS budget`` lines). The least room on a maximum is 80.4 ps (``u_slice3`` ``cfg`` in ``func``, 369.6 ps used of 450 ps), and the least hold margin 1.7 ps (``u_slice2`` ``scan_in`` in ``shift`` at FF). Each group's figure at every instance is in the Slice budget record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat timing 2 (top run 7)
     - Flat timing 3 (top run 10)
   * - Setup, func, SS
     - +24.3 ps
     - +24.3 ps
   * - Hold, func, FF
     - -14.5 ps, 95 endpoints
     - +4.1 ps
   * - Hold, shift, FF
     - +6.8 ps
     - +4.1 ps
   * - Insertion, SS
     - 530.1 ps
     - 562.5 ps
   * - Skew across levels, SS
     - 83.2 ps
     - 90.0 ps
   * - Skew across levels, FF
     - 62.9 ps
     - 73.9 ps
   * - Least room on a boundary maximum
     - 121.1 ps
     - 80.4 ps
   * - Least boundary hold
     - 18.9 ps
     - 1.7 ps

The flit outputs, the one miss of run 2, now meet hold at FF: the top's global route hook repairs them 45 ps clear of their bound (runs/top_run_10.rst). The worst FF hold in both modes is a scan path between two spine registers (+4.1 ps). Skew across levels, flat, is 0.5 ps above the top's own clock report at SS (89.5 ps) and 11.1 ps above it at FF (62.8 ps), because the flat session times the slices' registers on their own extracted wires rather than from the slice's timing views. Both stay inside 100 ps. The TT corner is not timed flat, and neither is the top's ``eco`` netlist as a separate file, since the stage passed the routed database on unchanged.
