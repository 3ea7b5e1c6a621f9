Slice budget record
===================

The slice constraint set (``constraints/wcg_slice.sdc``) is one set of port budgets for all four instances. It started at 500 ps each way with a minimum of 0, and was revised once, from the first flat timing with extracted parasitics (Flat timing, run 1: slice route 2 at 8b83f53 and top route 2 at e5854d3). Every budget counts from the mean clock arrival at the instance's own registers, banks left out.

Revised set
-----------

.. list-table::
   :header-rows: 1

   * - Budget
     - Before
     - After
   * - Input, latest arrival (``func``)
     - 500 ps
     - 450 ps
   * - Input, earliest arrival (both modes), scan ports apart
     - 0 ps
     - -80 ps
   * - Output, latest required (``func``)
     - 500 ps
     - 600 ps
   * - Output, earliest required (both modes), scan ports apart
     - 0 ps
     - -100 ps
   * - Scan ports, earliest (both modes)
     - 0 ps
     - 0 ps
   * - Every port in ``shift``
     - 20% of the period
     - 25% of the period

The top's side of each boundary, worst over the four instances and both corners, as ``make flat-timing`` measured it before the revision (``used`` is the top's share of the cycle, ``hold`` the earliest arrival at an input, or the top's hold need at an output, against the old minimum of 0):

.. list-table::
   :header-rows: 1

   * - Port group
     - Used (ps)
     - Worst instance
     - Hold (ps)
     - Worst instance, corner
   * - ``dist_`` in
     - 164.0
     - ``u_slice1``
     - -62.5
     - ``u_slice3``, FF
   * - ``cfg_`` in
     - 231.2
     - ``u_slice1``
     - -10.3
     - ``u_slice0``, FF
   * - ``rst_n`` in
     - 249.9
     - ``u_slice3``
     - -0.3
     - ``u_slice2``, FF
   * - ``ret_credit`` in
     - 106.5
     - ``u_slice1``
     - -19.3
     - ``u_slice2``, FF
   * - ``dist_credit`` out
     - 167.8
     - ``u_slice2``
     - +84.7
     - ``u_slice2``, FF
   * - ``ret_`` out
     - 440.9
     - ``u_slice3``
     - -40.2
     - ``u_slice0``, SS
   * - ``scan_in`` in (``shift``)
     - 2,259.1
     - ``u_slice0``
     - +21.7
     - ``u_slice2``, FF
   * - ``scan_out`` out (``shift``)
     - 2,224.6
     - ``u_slice1``
     - +39.4
     - ``u_slice2``, FF

The slice's side, from ``scripts/slice_port_slack.tcl`` on the slice's sign-off netlist and parasitics (worst slack of each group inside the slice, ``func``):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - ``dist_`` in
     - 134.2
     - 184.2
     - 15.4
     - -64.6
   * - ``cfg_`` in
     - 199.3
     - 249.3
     - 35.1
     - -44.9
   * - ``rst_n`` in
     - 230.4
     - 280.4
     - 37.0
     - -43.0
   * - ``ret_credit`` in
     - 278.5
     - 328.5
     - 19.3
     - -60.7
   * - ``dist_credit`` out
     - 332.5
     - 232.5
     - 57.5
     - -42.5
   * - ``ret_`` out
     - 269.2
     - 169.2
     - 33.7
     - -66.3

Reasons
-------

The minimums carry the change. The top's distribution registers reach the east slices' edge registers up to 62.5 ps before those slices' mean clock, and the top's return queue needs the west slices' return flits held 40.2 ps past it, because the slices are clocked apart from the spine (Top route, run 2, Final timing and clocks). The next top run aligns the slices' registers with the spine's, which moves the inputs later and the outputs' hold need up by the same 51 ps (west) to 90 ps (east). The output minimum of -100 ps covers the west slices' -40.2 ps moved by 51 ps, and the input minimum keeps 17 ps over today's worst case, which that move only improves. The input maximum falls to 450 ps, which leaves the top at least 200 ps over today's worst use (250 ps, ``rst_n``) and about 110 ps after that realignment, and gives the slice 50 ps for the hold delay that its inputs now need. The output maximum rises to 600 ps, since the return outputs used 441 of 500 ps and the slice's own return path had 269 ps to spare. In ``shift`` the scan ports pass straight through the top, whose own ports take 20% of the period, so the top used 2.26 ns of the slice's 2.0 ns; 25% covers that.

The scan ports keep a minimum of 0. The revision as first committed gave them the new minimums too, and the slice's next run showed at its clock tree what that asks: hold delay on all 12,719 scan enable pins, where repair stalled at -116 ps on the ``SE`` pins after adding 11% of area (``logs/.../4_1_cts.log``). In the same run the banks were hung 54 to 73 ps after their 233 ps target, against 16 to 26 ps in slice route 2; that was not analysed. The top holds ``scan_en`` constant in both modes, and the scan data kept at least 21.7 ps of hold in flat timing, so the scan ports need no minimum below 0. That run was stopped at its clock tree, and the scan ports were put back to 0 before any database was built on the set.

After
-----

The routed slice of run 2 was built to the old set, so against the new set it fails hold on every port group at FF (worst -66.3 ps, ``ret_``) and keeps at least 169 ps of setup at SS: the slice owes the hold delay that the new minimums ask for, which its next run repairs in the flow. The top's side against the new set is in Flat timing, run 1, After the revision. The same set is used for all four instances, and is not revised again.

A second start of the slice on the corrected set (slice run 3b, e337c49) was taken to its clock tree only. Hold repair after the tree found 11,456 endpoints, inserted 4,988 buffers (+11.0% of area) and stopped with ``RSZ-0064`` at -61.2 ps on ``fill_limit_q[3]`` (a ``cfg_`` input register), so the -80 ps input minimum is still costly to repair; the banks were hung as in run 3a. Neither was analysed further, and no later stage of that run was built.


Final flat timing
-----------------

Flat timing, run 3 times the delivered databases (slice run 6, top run 10) against the revised set. The table gives the top's side of each group at every instance as used, room left and hold margin, in ps, in ``func`` (``shift`` for the scan ports, whose ``func`` figures are not budgeted), beside the worst used figure before the revision. ``shift`` gives the same used figures for the other groups against 25% of its 10 ns period. Every group passes at every instance in both modes.

.. list-table::
   :header-rows: 1

   * - Port group
     - Used before (worst)
     - ``u_slice0`` used / left / hold
     - ``u_slice1`` used / left / hold
     - ``u_slice2`` used / left / hold
     - ``u_slice3`` used / left / hold
   * - ``dist_`` in
     - 164.0
     - 119.3 / 330.7 / 65.5
     - 126.5 / 323.5 / 69.5
     - 111.4 / 338.6 / 66.0
     - 124.1 / 325.9 / 73.8
   * - ``cfg_`` in
     - 231.2
     - 171.4 / 278.6 / 90.4
     - 358.7 / 91.3 / 169.2
     - 211.9 / 238.1 / 89.8
     - 369.6 / 80.4 / 173.8
   * - ``rst_n`` in
     - 249.9
     - 171.5 / 278.5 / 122.3
     - 298.5 / 151.5 / 201.0
     - 124.8 / 325.2 / 94.1
     - 302.5 / 147.5 / 204.5
   * - ``ret_credit`` in
     - 106.5
     - 99.8 / 350.2 / 78.5
     - 87.4 / 362.6 / 73.8
     - 92.2 / 357.8 / 72.9
     - 98.5 / 351.5 / 82.5
   * - ``dist_credit`` out
     - 167.8
     - 150.7 / 449.3 / 172.7
     - 120.5 / 479.5 / 168.3
     - 141.1 / 458.9 / 168.9
     - 138.1 / 461.9 / 166.5
   * - ``ret_`` out
     - 440.9
     - 352.7 / 247.3 / 92.4
     - 336.6 / 263.4 / 96.0
     - 357.2 / 242.8 / 94.7
     - 346.2 / 253.8 / 99.1
   * - ``scan_in`` in (``shift``)
     - 2,259.1
     - 2123.1 / 376.9 / 10.6
     - 2246.7 / 253.3 / 80.6
     - 2101.0 / 399.0 / 1.7
     - 2214.5 / 285.5 / 62.3
   * - ``scan_out`` out (``shift``)
     - 2,224.6
     - 2082.6 / 417.4 / 64.2
     - 2181.9 / 318.1 / 127.2
     - 2062.3 / 437.7 / 57.9
     - 2178.4 / 321.6 / 122.6

The least room on a maximum is 80.4 ps (``u_slice3`` ``cfg_``), and the least hold margin is 1.7 ps (``u_slice2`` ``scan_in`` at FF). Neither figure asks for another revision, and the set is not revised again.
