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

