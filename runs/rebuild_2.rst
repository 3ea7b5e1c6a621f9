Rebuild 2
=========

The machine was replaced between sessions, and ``build/`` came back empty. Both levels were therefore built again from the committed files, as ``make signoff`` builds them: ``make -C flow slice-gds slice-views`` and then ``make signoff-top-layout``, at the same thread counts (slice front end 6, back end 8, top 6). The commits were 593f305 for the slice and 947a540 for the top, whose only flow change is that the top's stage stamps name the slice views relative to the checkout (design review of release 1.0, finding 2).

Slice
-----

The slice came out as slice run 6. Its detailed route gave the same violations after each iteration (23,066, 4,397, 3,421, 162, 16, 4, 1, 1 and 0), and its final timing report the same figures::

   slow setup wns_ns 0.003 tns_ns 0.000 failing_endpoints 0
   slow hold wns_ns 0.027 tns_ns 0.000 failing_endpoints 0
   fast setup wns_ns 0.175 tns_ns 0.000 failing_endpoints 0
   fast hold wns_ns 0.006 tns_ns 0.000 failing_endpoints 0

Synthesis to GDS and the views took 2 h 10 min, 1 h 25 min of it in detailed routing, beside other runs.

Top
---

The top came out as top run 10 as far as it was compared. Its detailed route gave the same violations after each iteration (17,760, 2,737, 2,039, 79, 15, 7, 3, 3 and 0), in 2 h 11 min beside other runs. Its synthesis, floorplan, placement, clock tree and global route took 31 min.

Sign-off of the rebuilt slice
-----------------------------

``make -C flow slice-signoff`` on the rebuilt slice gave ``SIGNOFF PASS wcg_slice: 29 passed``, its ``record`` check finding all 19 recorded figures within 2% of release 1.0's rows in runs/signoff.csv. The top's release 1.0 sign-off was not run again. The top's ``eco`` stage found no miss at any corner or mode (setup +55.3 ps at SS, hold +4.1 ps at FF) and passed the routed database on, and the whole-block scan run passed on it.

What was not compared
---------------------

The release's databases were lost with the machine, so the rebuilt ones could not be compared with them byte for byte as in rebuild 1. The comparison rests on the router's iteration figures and the timing reports.
