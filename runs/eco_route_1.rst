ECO route 1: the null ECO
=========================

Top runs 7 and 9 showed that the ECO stage's incremental detailed route does not converge on this top: the routed database, reloaded in a new session and routed again with no edit at all, grew 395 violations by 20% of the router's first iteration and 2,240 by its end, 86% of them metal spacing on M1 and M2, where its own route had left none (runs/top_run_9.rst). This record finds the cause and shows a null ECO that ends clean with its wiring unchanged, on the slice and on the top.

Cause
-----

Every level's clock tree builder gives the upper clock nets a non-default rule of double spacing at the default widths (``CTS_NDR_*``). When the router draws such a net, it marks the segments and vias at the pins as taper, which are drawn and checked by the default rule. The routed database keeps those marks, and ``write_def`` prints them as ``TAPER``. A new session's router reads the wires without the marks, so the default-rule vias at the pins of every clock buffer and gate on those nets count against the double spacing. That gives metal spacing on M1 (the pin) and M2 (the via's landing) at pin access, and the router cannot move those wires before its fourth iteration, because its first three keep every net that has wiring.

The router's own lines, from the slice's routed database reloaded and routed again with the rule kept (slice run 6 as rebuild 2 built it again, first iteration, four threads)::

   [INFO DRT-0199]   Number of violations = 683.
   Viol/Layer          M1     M2     M3
   Metal Spacing      249    433      1

Fix
---

``eco/route.tcl``, which both the null ECO and the release 1.1 ECO use, takes the rule off every net that keeps its wires for the length of the route and puts it back afterwards. The rule's widths are the default ones, so no shape changes, and the taper marks of the rewritten segments only name the rule by which their shapes are drawn anyway. A net whose wires the ECO removes keeps its rule and is routed with it, tapers included.

The flow's own sample design, routed and reloaded in a scratch folder outside the project, showed the same in two minutes: four M1 metal spacing violations on its clock trunk at two clock buffers after a reload, with the only difference in the wiring the lost ``TAPER`` marks, and none with the rule lifted. That reproduction is not kept.

Results
-------

Slice null ECO: ``eco/null.tcl`` on the slice's routed database (slice run 6 as rebuild 2 built it again), in the slice's ``null`` variant, four threads, by hand (the make target ``null-eco`` runs the same script on the top)::

   [INFO FLW-0990] 179 routed nets leave their non-default rule for the route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0966] detailed route ends with no violations
   [INFO DPL-0001] Placed 0 filler instances.
   compared 1491249 lines of components and wiring, 0 differ
   PASS null ECO: components and wiring unchanged

.. list-table::
   :header-rows: 1

   * - Slice, database reloaded and routed again
     - Rule kept (as top runs 7 and 9)
     - Rule lifted for the route
   * - Violations after the first iteration
     - 683 (249 M1, 433 M2, 1 M3, all metal spacing)
     - 0
   * - Iterations
     - stopped at 40% of the second, still at 683
     - 1, 19 min
   * - Wiring and components against the start
     - not compared
     - equal (``eco/same_wires.tcl``)

The wiring comparison writes both databases as DEF and compares the components, supply nets and signal nets line by line, with ``TAPER`` left out. It was seen to fail once on a start whose fill cells had been removed.

Top null ECO: ``make -C eco null-eco`` on release 1.0's top as rebuild 2 built it again (top run 10's ``eco`` variant, the start of the release 1.1 ECO), six threads, 15 min from start to end of the comparison::

   [INFO FLW-0990] 285 routed nets leave their non-default rule for the route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:51:07, elapsed time = 00:09:09, memory = 13115.00 (MB), peak = 14841.05 (MB)
   [INFO FLW-0966] detailed route ends with no violations
   [INFO DPL-0001] Placed 0 filler instances.
   compared 1139947 lines of components and wiring, 0 differ
   PASS null ECO: components and wiring unchanged

.. list-table::
   :header-rows: 1

   * - Top, database reloaded and routed again
     - Rule kept (top run 9)
     - Rule lifted for the route
   * - Violations during the first iteration
     - 395 at 20%, 875 at 60%, 2,240 at its end (86% metal spacing on M1 and M2)
     - 0 at every step
   * - Pin without access point (DRT-1231)
     - stopped the route at 60%
     - none
   * - Wiring and components against the start
     - not compared
     - equal

What was not run
----------------

The run that kept the rule on the slice was stopped in its second iteration, still at 683 violations, since its first three iterations cannot move the wires concerned. The top's figures with the rule kept are top run 9's, on that run's database. Top run 9's pin without access point was not looked into further, since it did not recur with the rule lifted.
