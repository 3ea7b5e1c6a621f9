ECO credits 1: the mesh credit pool register on the released top
================================================================

The release 1.1 ECO was run on release 1.0's top as rebuild 2 built it again (top run 10's ``eco`` variant), by ``make -C eco credits`` at commit 8fbf3a0 on six threads, into the top's ``credits`` variant. It is the first change made to the frozen layout.

Patch
-----

The patched RTL was synthesized as the released top was (26,401 cells against 26,343). ``eco/cones.py`` compared the two syntheses module by module and took from the patched one every cell in the input cones of the registers and outputs that changed: in ``u_mesh_port`` the five count registers (``credit_count[4]`` new), the eight pool copies and ``credit_ok``, and in ``u_reg_bank`` the four ``mesh_credits`` registers. ``eco/credits.tcl`` then made the edit on the routed database:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 117: 95 logic cells of the cones, 13 scan flops (SDFHx1), 9 repeaters (BUFx4f)
   * - Start cells moved or removed
     - none but fill: 3,684 fill cells cleared round the new cells, 3,621 placed again after the route
   * - Registers whose data input moved to a new cone
     - 4 (``credit_count[0]`` to ``[3]``)
   * - Old driver released from its net
     - 1 (``u_mesh_port/_566_`` no longer drives ``mesh_credit_ok``; its cone stays in place without loads)
   * - Nets routed again
     - 147
   * - Scan chains changed
     - the chain of ``u_reg_bank/fill_limit[0]`` gains 4 flops and the chain of ``u_mesh_port/credit_count[0]`` gains 9, each right after that register

The new registers are clocked from the leaf net of the register beside them, and take their scan enable from the same net. The copy of the pool across the spine (148 um) gets two repeaters on each bit, and ``mesh_credit_ok`` one, because its new driver stands 80 um from the staging FIFO's loads.

A first try stopped in detailed placement (DPL-0036 on six cells) because fill was cleared in a window only two rows high. The window is now square, 16 um a side.

Route
-----

The incremental route lifted the non-default rule from the 285 routed clock nets that kept their wires (runs/eco_route_1.rst) and converged in its fourth iteration, 20 min in all::

   [INFO FLW-0988] 117 cells added, 3684 fill cells removed, 147 nets to route
   [INFO FLW-0990] 285 routed nets leave their non-default rule for the route
   [INFO DRT-0199]   Number of violations = 484.
   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0966] detailed route ends with no violations
   [INFO DPL-0001] Placed 3621 filler instances.

The first iteration's 484 violations were shorts and end-of-line spacing between the new wires and the kept ones, mostly on M2 to M4. They fell to 0 once the router could move the kept wires near them.

Timing
------

Timing of the extracted ECO database at each corner and mode, with sign-off's constraints and the routed slice's views (``credits-timing``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps), released top
     - Setup (ps), ECO
     - Hold (ps), released top
     - Hold (ps), ECO
   * - SS ``func``
     - 55.3
     - 56.5
     - 20.4
     - 20.4
   * - SS ``shift``
     - 7,558.3
     - 7,560.4
     - 18.9
     - 13.8
   * - TT ``func``
     - 116.0
     - 121.2
     - 11.1
     - 11.1
   * - TT ``shift``
     - 7,650.2
     - 7,651.9
     - 15.6
     - 9.5
   * - FF ``func``
     - 77.2
     - 81.8
     - 4.1
     - 4.1
   * - FF ``shift``
     - 7,699.8
     - 7,701.3
     - 8.3
     - 7.7

The released top's figures are those of the same timing sessions on rebuild 2's ``eco`` variant. The scan shift paths through the new registers lower hold in ``shift`` at SS and TT by about 5 ps, still above 9 ps.

No endpoint misses setup or hold at any corner in either mode, and no pin misses slew, capacitance or fanout. The ECO stage's repair therefore had nothing to mend.

Sign-off
--------

``make signoff-eco-check`` (``signoff run signoff/wcg_top_eco.toml -j 6 --out build/signoff/wcg_top_eco``), 47 min, run beside the slice's own sign-off::

   PASS  frozen       4 of 4 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 117 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wcg_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wcg_top-eco: run once with --record, and commit it
   SIGNOFF FAIL wcg_top-eco (not signed off): 30 passed; failed: levels, record; not applicable: antenna, rebuilt

- ``frozen``: ports, pin shapes, outline and placement have 0 changes against release 1.0's top. Its figures: cells_added 117, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 468. The clock tree and the netlist are not kept, since the new registers are new sinks and new cells.
- ``equiv``: 10,555 of 10,555 registers' next states, clocks and resets, 260 of 260 outputs and 2,172 macro inputs proved equal to the patched RTL's synthesis, and ``rtl`` the same against the patched RTL.
- ``slack``: setup +56.5 ps (``func``, SS), hold +4.1 ps (FF), met in both modes at every corner. Power 381.8 mW.
- ``goals``: the pool figures of the bench (1.000, 0.900, store rate 1.000 and 0.800 with pool 8) and the release goals.
- ``levels`` failed because the slice's own sign-off of rebuild 2 had not yet ended, as in the third release 1.0 run. ``record`` had no row for the new configuration.

The configuration was run again with ``--record`` after the slice's own sign-off had passed (``SIGNOFF PASS wcg_slice: 29 passed``), 43 min, and ``runs/signoff.csv`` holds its rows. It ended ``SIGNOFF FAIL wcg_top-eco (not signed off): 30 passed; failed: levels``, with the same message for ``wcg_slice``. The levels check needs the slice's own passing run on the same GDS and RTL. The likely cause, not yet tested, is that the ECO's design reads the slice's RTL from the patched copy, whose ``wcg_pkg`` gained the new register index, so the slice's sources differ from the ones its own run judged although the slice's logic does not change. Moving the index out of the package, or judging the slice with the same copy, is the next step.

The own checks on the ECO's top: ``make check-scan-block`` with release 1.1's chain table passed (chains 1 and 4 at 1,322 and 1,326 flops), and ``make level-report`` on the ECO top passed (SLVT 23.1% of the top's cells, 18.2% over both levels).

What was not run
----------------

Release 1.1 needs one ``make signoff`` from a clean checkout, which builds the ECO and signs it off after release 1.0's verdicts. Flat timing of the ECO's top with the released slice (``make flat-timing`` with the ECO's settings, on the first sign-off run's netlist and parasitics and rebuild 2's slice sign-off) passed at SS, TT and FF in both modes: setup +24.3 ps at SS, hold +4.1 ps at FF, insertion 563.2 ps and skew across levels 88.7 ps at SS, 73.6 ps at FF, as release 1.0's figures. ``make ir-instances`` on the same runs gave 2.65% at worst against 3.0%, an estimate.
