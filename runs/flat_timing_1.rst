Flat timing, run 1
==================

Both levels were timed flat in OpenSTA by ``scripts/flat_timing.tcl``: the top's netlist with the slice's netlist linked under ``u_slice0`` to ``u_slice3``, each level's parasitics read for its own nets (the slice's SPEF once for each instance, by ``read_spef -path``), and the top's constraints as sign-off reads them, one session for each corner and mode. The databases are those of slice route 2 (commit 8b83f53) and top route 2 (commit e5854d3), both rebuilt from an empty build folder. Inputs are judged against the slice budget of the constraint set in use (500 ps each way, minimum 0), counted from the mean clock arrival at the instance's own registers, as at the slice's sign-off.

At global route, estimated parasitics
-------------------------------------

``make flat-timing-estimate`` (``FLAT_STAGE=5_1_grt``) on both levels' global-route databases, with the parasitics estimated from the global routes. This run is an estimate and is failed by the script for that reason alone; it was run to see the boundary before detailed routing ended.

.. code-block:: text

   mode   corner check    WNS (ps)     TNS (ps)  failing
   func   SS   setup        14.9          0.0        0
   func   SS   hold         17.4          0.0        0
   func   FF   setup        53.9          0.0        0
   func   FF   hold        -15.5      -4391.4      622
   shift  SS   setup      7468.0          0.0        0
   shift  SS   hold         17.4          0.0        0
   shift  FF   setup      7589.4          0.0        0
   shift  FF   hold        -15.5      -4391.4      622

Clock arrivals at SS, late, from the clock port (``first`` is the earliest late arrival):

.. code-block:: text

   level      flops sram pins first (ps)  late (ps)  inside (ps)  skew (ps)   derated (ps)
   top        10542        10      462.9      542.5            -       79.5          138.9
   u_slice0   12719        16      514.7      589.4        305.0       74.7          138.1
   u_slice1   12719        16      559.3      634.0        305.3       74.7          143.0
   u_slice2   12719        16      514.8      589.5        305.1       74.7          138.1
   u_slice3   12719        16      559.4      634.1        305.4       74.7          143.0
   FAIL clock SS insertion 634.1 ps (limit 600)
   FAIL clock SS skew across levels 171.2 ps (limit 100), 230.6 ps with derates

The east slices (``u_slice1``, ``u_slice3``) are clocked 44 ps after the west ones, although the top's clock-tree hook had balanced the two columns to within half a buffer at 260 ps. The hook times the trunk with placement parasitics and the resistance of M5. A walk back from each slice clock pin through the trunk, on the same estimated parasitics, shows where the columns part:

.. code-block:: text

   u_slice0: port net to slice_clock_trunk_0/A 45.8 ps (slew 127.2), four balance buffers,
             slice_clock_tap_west/A 235.5 ps, u_slice0/clk 283.9 ps
   u_slice1: slice_clock_trunk_1/A 125.8 ps, slice_clock_trunk_2/A 224.5 ps (wire 51.5 ps, slew 156.5),
             slice_clock_tap_east/A 276.8 ps, u_slice1/clk 328.1 ps

The 110 um segment from ``slice_clock_trunk_1`` to ``slice_clock_trunk_2`` costs 51.5 ps of wire and arrives with a 156 ps slew. Its global route guides run about 67 um on M2 and 32 um on M3, in a staircase east of the FIFO macros, although the top's global route is given M4 to M7 for clock nets; the trunk nets carry the clock signal type. The port net, which also feeds the stock tree's root buffer 141 um east, reaches the first station with a 127 ps slew, and that station takes 76 ps. These two effects, which the hook's placement estimate does not see, put the slice pins 24 ps (west) and 68 ps (east) after the hook's figure.

The hold misses at FF are distribution paths from the top's ``u_dist_port1`` and ``u_dist_port3`` registers to the slice edge registers (``beat_line_q``, ``beat_data_q``) of the late-clocked east slices: all ten worst paths in ``FF_func_hold.rpt`` end there. The slice budget's input minimum of 0 assumes that no input changes before the instance's mean register clock; the estimate gives the distribution bus -78 ps against that mean in ``u_slice3`` at SS. At global route the budget table already showed every input group within its 500 ps maximum (at most 316 ps used, by ``cfg_`` in ``u_slice3``) and the return outputs closest to theirs (473 ps of 500 in ``u_slice3``).

A probe repeated the top's global route with clock nets restricted to M6 and M7 (``set_routing_layers -clock M6-M7``, no repair, in a copy of the build folder; not a committed setting). It needed 30 extra congestion iterations and dropped the non-default rule of some clock nets, and the same segment still ran 41.5 ps of wire (east pin at 314.3 ps, west at 283.6 ps). Its guides climb from the spine's centre line at y = 168 um to y = 192 um and back, on M3 to M7, so the segment is about twice its straight length: the trunk stations sit on the spine's busiest line, and the global router detours the trunk nets around the bus traffic there. The hook cannot see this with placement parasitics, so its balance is off by the detour.

Final databases, extracted parasitics
-------------------------------------

``make flat-timing`` on the slice's sign-off netlist and parasitics (``build/signoff/wcg_slice``) and the top's final netlist and SPEF from the flow (``6_final.v``, ``6_final.spef``, extracted with the platform's rules, the one set that ASAP7 has). Every loaded net was annotated, and each session took about four minutes on two threads. Before this run the script counted ``ret_credit`` with the ``ret_`` outputs, found no output pin on it and left it out; the groups were put in order and the run repeated, which is the run reported here.

.. code-block:: text

   mode   corner check    WNS (ps)     TNS (ps)  failing
   func   SS   setup        23.4          0.0        0
   func   SS   hold          9.6          0.0        0
   func   FF   setup        48.0          0.0        0
   func   FF   hold        -21.7       -645.0      117
   shift  SS   setup      7488.9          0.0        0
   shift  SS   hold          9.6          0.0        0
   shift  FF   setup      7666.6          0.0        0
   shift  FF   hold         -9.3        -69.5       23

Setup is met everywhere. The hold misses at FF in ``func`` are the mesh flit outputs (``u_mesh_port/mesh_data`` to ``mesh_data``, all ten worst paths), which the top's sign-off also fails. In ``shift`` they are distribution paths into the slices' edge registers (``u_dist_port0`` to ``u_slice0/beat_data_q``) and one path to ``scan_out[0]``.

The boundary against the slice budget before its revision (500 ps each way, minimum 0), worst corner of each side:

.. code-block:: text

   instance  group       used (ps) slack (ps) corner  hold (ps) corner
   u_slice0  dist            129.7      370.3     SS      -37.1     SS
   u_slice0  ret             396.7      103.3     SS      -40.2     SS
   u_slice1  cfg             231.2      268.8     SS       23.8     FF
   u_slice1  ret_credit      106.5      393.5     SS      -10.9     FF
   u_slice2  rst_n            95.5      404.5     SS       -0.3     FF
   u_slice3  dist            152.7      347.3     SS      -62.5     FF
   u_slice3  ret             440.9       59.1     SS       53.8     SS
   u_slice3  rst_n           249.9      250.1     SS       81.4     FF
   u_slice0  scan_in (shift) 2259.1   -259.1     SS       29.5     FF

Every group stays inside the 500 ps maximum in ``func``. The minimum of 0 is missed on ``dist_``, ``cfg_``, ``ret_credit`` and ``ret_`` in several instances, and in ``shift`` the scan ports use more than the 2.0 ns that 20% of the period gives, since the top's own scan ports already take 20%. The full table, all four instances and every group, is in the Slice budget record.

Clock arrivals, late, from the clock port:

.. code-block:: text

   level      flops sram pins first (ps)  late (ps)  inside (ps)  skew (ps)   derated (ps)
   top        10542        10      410.0      507.2            -       97.2          150.4
   u_slice0   12719        16      458.8      530.8        288.4       72.0          129.9
   u_slice1   12719        16      498.3      570.2        288.7       72.0          134.2
   u_slice2   12719        16      459.0      530.9        288.4       72.0          129.9
   u_slice3   12719        16      498.8      570.7        288.8       72.0          134.3
   PASS clock SS insertion 570.7 ps (limit 600)
   FAIL clock SS skew across levels 160.8 ps (limit 100), 214.0 ps with derates
   PASS clock FF insertion 376.3 ps (limit 600)
   FAIL clock FF skew across levels 132.6 ps (limit 100), 162.2 ps with derates

Each slice's own tree is met in every instance (288.4 ps of insertion against 350 ps, 72.0 ps of skew against 80 ps at SS; 195.9 ps and 56.8 ps at FF). Insertion to every sink is met at both corners. Skew across levels is missed by 61 ps at SS, for the reasons in Top route, run 2: the east pins 39 ps late, the spine's own 97 ps spread, and the slices' registers 51 to 90 ps after the spine's. Until this run the script judged skew as the latest late arrival less the earliest early one (the spread with derates, printed beside it now); it now judges late arrivals, as the levels' own clock reports do.

After the revision
------------------

The slice budget was revised once from this run (Slice budget record), and ``make flat-timing`` was repeated on the same databases with the revised set, which the script reads from the slice constraints (four budgets, and the shift fraction). Setup, hold and clocks are unchanged, as they should be. Every port group of every instance now meets the budget, in both modes: 68 budget items pass, with at least 159.1 ps left on a maximum (``ret_``, ``u_slice3``, SS) and 17.5 ps of hold against a minimum (``dist_``, ``u_slice3``, FF). The run still fails on four items: hold at FF in ``func`` (-21.7 ps) and in ``shift`` (-9.3 ps), and skew across levels at SS (160.8 ps) and FF (132.6 ps).

Unchecked here: the TT corner, which the script does not time, and the slice's own side of each boundary, which the Slice budget record gives.
