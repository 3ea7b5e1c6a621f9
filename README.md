# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Placed top level](runs/top_place.png)

The design is not signed off. The RTL, testbench, protocol models and both levels through placement are in place. Slice route 1 reached GDS and a full sign-off run, which failed on the items in signoff/pending. Slice route 2, on the frozen RTL, reached a routed database with no router violations and its GDS; its sign-off run had not ended when this state was recorded. Top route 2 reached global route with no overflow and was in detailed routing. So neither level of the frozen RTL has a sign-off verdict or flat timing yet, and the slice budget has not been revised.

## RTL freeze

The RTL is frozen at commit 6ca8032. Its last changes were a ninth record slot (design review T5: a 24-line flush burst needs nine records in flight) and a register on `mesh_credit` at the port (the credit's 300 to 1,100 ps arrival window left no delay through the counter logic that met setup and hold at the top's global route). The RTL and designs/ have not changed since. Later changes to the frozen design are ECOs: a script on the routed database, with any RTL or test change as a patch in eco/ and its own sign-off configuration.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `+test=workload`, 66024d6 | met |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `+test=stride`, 66024d6 | met |
| Eviction decision to head flit | 15 cycles | 13 | bench `+test=latency`, 66024d6 | met |
| Bench mutants, both levels | 26 of 30, 14 of 20 | 29 of 30; 19 (top) and 18 (slice) of 20 | sign-off function checks (`make function-top function-slice`), 6e7e261 | met |
| Bench coverage, lines and branches, both levels | 90% | 100% and 100% at each level | sign-off function checks, in CI since 53ca765, 6e7e261 | met |
| Slice setup at SS after placement | WNS -0.050 ns or better | +0.067 ns | runs/slice_route_2.rst, 8b83f53 | met |
| Slice setup and hold, both modes, SS and FF, routed | 0 ns | route 1 sign-off: setup met, hold -0.035 ps at FF on one endpoint; route 2 flow report: hold +29 ps (SS) and +8 ps (FF), setup -22 ps at SS only from `scan_en` timed at 1 GHz, sign-off not yet run | runs/slice_route_1.rst, af5e867; runs/slice_route_2.rst, 8b83f53 | open |
| Slice clock insertion | 350 ps | 298.7 ps at SS | runs/slice_route_2.rst, 8b83f53 | met |
| Slice clock skew | 80 ps | 79.6 ps at SS as the un-derated spread of late arrivals (104.0 ps with the derates on both ends) | runs/slice_route_2.rst, 8b83f53 | met by 0.4 ps as the spread; open with derates |
| Slice static IR drop per rail | 1.0% | passed, fed at the M6 pins | slice sign-off run, af5e867 | met (estimate: macro power from the limits) |
| Slice DRC and LVS | no error beyond a stock block's | passed (DRC on 48 of 240 windows) | slice sign-off run, af5e867 | met |
| Slice cells (synthesis) | 54,000 | 43,541 | slice synthesis of slice route 2, 8b83f53 | met |
| Slice SLVT share | 28% | 20.7% routed | runs/slice_route_2.rst, 8b83f53 | met |
| Slice starting utilization | 50% | 51.3% at global placement (cells after scan and banks over the core) | CI floorplan check on slice route 2, 8b83f53 | met within the check's 45% to 55% |
| Top's own cells | 30,000 | 26,352 synthesized; 32,193 placed with taps and placement repair | top synthesis and runs/top_route_2.rst, e5854d3 | met at synthesis; placed count above it |
| Channel between slices | 12 um | 12 um | runs/top_place_1.rst, 1591d91 | met |
| Insertion to every sink | 600 ps | 497 ps at SS, global route estimate | runs/top_route_1.rst, e544393 | estimate, not routed |
| Skew across levels | 100 ps | 79.7 ps from late arrivals, 126.6 ps with the early derate, global route estimate | runs/top_route_1.rst, e544393 | open |
| Top setup and hold at SS | 0 ns | setup +7.9 ps; hold -101.6 ps on `credit_q` only, with the fast corner's 300 ps credit arrival that the flow and the locked limit apply at SS (the specification gives 600 ps there), global route estimate | runs/top_route_2.rst, e5854d3 | open |
| Slice clock pins from the top's port (plan, design review R9) | 220 ps | 260.1 to 260.7 ps at SS, placement parasitics | runs/top_route_2.rst, e5854d3 | open |
| Top static IR drop per rail | 2.0% | not run | | open |
| Flat setup and hold with extracted parasitics, both modes | 0 ns | not run | | open |
| Slice and top GDS and full sign-off on the frozen RTL | SIGNOFF PASS | detailed routing of both levels running when recorded | runs/slice_route_2.rst, runs/top_route_2.rst | open |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, KLayout and, for `make model`, Rumur. The test command of the continuous integration is `make ci`, which runs the function checks of both levels, the slice flow through global placement, the floorplan and scan check, and the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | Continuous integration checks |
| `make bench` | Testbench on the RTL through the sign-off command, both levels |
| `make model` | Murphi models of the line protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make top-place` | Each level through detailed placement |
| `make images` | Layout pictures in runs/ |

The documents are in doc/: the specification, the interface, the model checking, the design review and the integration notes. Run records are in runs/.
