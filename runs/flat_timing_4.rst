Flat timing, run 4
==================

Flat timing now covers TT as well as SS and FF. Since release 1.0 (commit 8860b2d) the script's list of corners holds TT, the only change to the script, since sign-off writes the parasitics of both levels at all three corners and the constraints already give TT its own router clock and credit window. Run 4 timed the release's databases, slice run 6 and top run 10, from the release run's sign-off netlists and parasitics, in six sessions of 280 to 346 s each on two threads. The full log is ``build/flat/flat_timing.log``.

.. code-block:: text

   mode   corner check    WNS (ps)     TNS (ps)  failing
   func   SS   setup        24.3          0.0        0
   func   SS   hold         20.4          0.0        0
   func   TT   setup       115.9          0.0        0
   func   TT   hold         11.1          0.0        0
   func   FF   setup        77.3          0.0        0
   func   FF   hold          4.1          0.0        0
   shift  SS   setup      7517.9          0.0        0
   shift  SS   hold         20.4          0.0        0
   shift  TT   setup      7619.4          0.0        0
   shift  TT   hold         11.1          0.0        0
   shift  FF   setup      7679.5          0.0        0
   shift  FF   hold          4.1          0.0        0
   PASS clock TT u_slice0: 233.1 ps from u_slice0/delaybuf_18_clk/A (limit 350), skew 59.3 ps (limit 80), 106.5 ps with derates
   PASS clock TT insertion 448.1 ps (limit 600)
   PASS clock TT skew across levels 78.9 ps (limit 100), 121.9 ps with derates
   flat_timing: PASS

Every SS and FF figure equals Flat timing, run 3. At TT the top's registers lie at 369.2 to 413.3 ps and the slices' at 385.9 to 448.1 ps from ``clk``. Every slice boundary group of every instance meets the slice budget at TT, and the least room over the three corners is still 80.4 ps (``u_slice3`` ``cfg`` at SS) and the least hold 1.7 ps (``u_slice2`` ``scan_in`` in ``shift`` at FF). The TT figures agree with the top's sign-off at TT (setup +115.9 ps, hold +11.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (SS and FF)
     - Run 4 (SS, TT and FF)
   * - Setup, worst corner
     - +24.3 ps (SS)
     - +24.3 ps (SS), +115.9 ps at TT
   * - Hold, worst corner
     - +4.1 ps (FF)
     - +4.1 ps (FF), +11.1 ps at TT
   * - Insertion
     - 562.5 ps (SS)
     - 562.5 ps (SS), 448.1 ps at TT
   * - Skew across levels
     - 90.0 ps (SS)
     - 90.0 ps (SS), 78.9 ps at TT
