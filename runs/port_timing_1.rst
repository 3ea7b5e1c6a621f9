Port timing 1: the store port against the clock pin, on global routes
=====================================================================

The top's constraints now time the store port and ``rst_n`` against the ``clk`` pin with the compute tile's registers clocked 600 ps after it at SS, and the neighbours' TT and FF figures are scaled from top run 10's tree (Specification, section Port timing; commit d2b9ab5). Before the top is laid out on a routed slice, the top was taken through global route on views written from slice run 7's clock tree database (``make -C flow top-views top-synth top-place``, then ``make -C flow slice-clock-grt`` for the slice's clock report, then ``top-cts top-grt``), to see what the new figures ask of the flow. These views and this clock report are not the ones the layout uses, so the run is a trial and its database is not kept.

The flow's session takes the SS figure of 600 ps for the earliest store input, because it times both corners with one set of figures and the fast corner's 390 ps would have asked for delay on every store input at SS. The global route hook now also repairs ``st_ready`` 45 ps clear of its hold bound, as it does the flit outputs::

   [INFO FLW-0991] 260 flit and st_ready output hold bounds repaired 45.0 ps clear of the estimate

Each port group was then timed with the sign-off roles of each corner (``SIGNOFF_ROLE`` slow at SS, fast at FF) on the global route database with estimated parasitics, by a script outside the project:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - Store inputs and ``rst_n``
     - +345.5
     - +85.1
     - +255.3
     - +35.6
   * - ``st_ready``
     - +290.2
     - +199.5
     - +658.8
     - +71.0
   * - ``mesh_credit``
     - +115.2
     - +235.9
     - +9.8
     - +72.5
   * - Flit outputs
     - +110.8
     - +113.2
     - +495.1
     - +53.9

Global route ended with no overflow (23.5% of the resources used). Every port group meets its figures with room. The store inputs need no delay cells, and ``st_ready`` holds at FF without a repair of its own. The tightest port is ``mesh_credit``, whose figures did not change, at +9.8 ps of setup at FF. Its latest arrival is 1,100 ps at every corner, while the capture clock comes about 160 ps earlier at FF than at SS. The worst slack of the whole top on these estimates is +9.8 ps for setup and +10.0 ps for hold.

Not checked here: detailed routing, extraction and sign-off of the top, which follow in top run 11 on the routed slice's views.
