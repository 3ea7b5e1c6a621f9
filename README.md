# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Placed top level](runs/top_place.png)

The design is not signed off. The RTL, testbench, protocol models and both levels through placement are in place, and the slice has been routed to GDS once and run through the full sign-off, which failed on the items in signoff/pending. The top was taken through clock tree and global routing with the routed slice's views, and its detailed routing was still running when this state was recorded, so it has no GDS or sign-off run yet. Flat timing with extracted parasitics has not been run, and RTL freeze has not been declared.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `+test=workload`, 66024d6 | met |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `+test=stride`, 66024d6 | met |
| Eviction decision to head flit | 15 cycles | 13 | bench `+test=latency`, 66024d6 | met |
| Bench mutants, both levels | 26 of 30, 14 of 20 | 29 of 30; 19 (top) and 18 (slice) of 20 | sign-off function checks, 25f1f14 | met |
| Slice setup at SS after placement | WNS -0.050 ns or better | +0.036 ns | runs/slice_place_2.rst, aef2bf7 | met |
| Slice setup and hold, both modes, SS and FF, routed | 0 ns | setup met; hold -0.035 ps at FF on one endpoint | runs/slice_route_1.rst, af5e867 | open |
| Slice clock insertion | 350 ps | 301.5 ps at SS | runs/slice_route_1.rst, af5e867 | met |
| Slice clock skew | 80 ps | 93.6 ps at SS with derates (60.5 ps without) | runs/slice_route_1.rst, af5e867 | open |
| Slice static IR drop per rail | 1.0% | passed, fed at the M6 pins | slice sign-off run, af5e867 | met (estimate: macro power from the limits) |
| Slice DRC and LVS | no error beyond a stock block's | passed (DRC on 48 of 240 windows) | slice sign-off run, af5e867 | met |
| Slice cells (synthesis) | 54,000 | 42,295 | slice synthesis, aef2bf7 | met |
| Slice SLVT share | 28% | 22.3% routed | runs/slice_route_1.rst, af5e867 | met |
| Slice starting utilization | 50% | 44.9% at global placement on the die sized for 32 entries; the die was resized for 24 entries in cea65bb | CI floorplan check | resized die not yet routed |
| Top's own cells | 30,000 | 28,806 placed | runs/top_place_1.rst, 1591d91 | met, little margin |
| Channel between slices | 12 um | 12 um | runs/top_place_1.rst, 1591d91 | met |
| Insertion to every sink | 600 ps | 497 ps at SS, global route estimate | runs/top_route_1.rst, e544393 | estimate, not routed |
| Skew across levels | 100 ps | 79.7 ps from late arrivals, 126.6 ps with the early derate, global route estimate | runs/top_route_1.rst, e544393 | open |
| Top setup and hold at SS | 0 ns | -39 ps and -38 ps on mesh_credit only, global route estimate | runs/top_route_1.rst, e544393 | open |
| Top static IR drop per rail | 2.0% | not run | | open |
| Flat setup and hold with extracted parasitics, both modes | 0 ns | not run | | open |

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
