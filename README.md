# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Placed top level](runs/top_place.png)

The design is not signed off. The RTL, testbench, protocol models and both levels through placement are in place; clock trees, routing, GDS and the sign-off runs of both levels are the current work.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `+test=workload`, aef2bf7 | met |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `+test=stride`, aef2bf7 | met |
| Eviction decision to head flit | 15 cycles | 13 | bench `+test=latency`, aef2bf7 | met |
| Slice setup at SS after placement | WNS -0.050 ns or better | +0.036 ns | slice placement, aef2bf7 | met at placement |
| Slice cells (synthesis) | 54,000 | 42,295 | slice synthesis, aef2bf7 | met |
| Top's own cells | 30,000 | 28,806 placed | runs/top_place_1.rst, 1591d91 | met, little margin |
| Slice SLVT share | 28% | 13.2% placed | runs/slice_place_1.rst, 1591d91 | met at placement |
| Slice starting utilization | 50% | 50.5% | runs/slice_place_1.rst, 1591d91 | met |
| Channel between slices | 12 um | 12 um | runs/top_place_1.rst, 1591d91 | met |
| Setup and hold, both modes, flat with extracted parasitics | 0 ns | not run | | open |
| Clock insertion, top port to every sink | 600 ps | not run | | open |
| Clock insertion inside a slice | 350 ps | not run | | open |
| Skew across levels, inside a slice | 100 ps, 80 ps | not run | | open |
| Static IR drop per rail | 2.0% top, 1.0% slice | not run | | open |
| Bench mutants (slice draw) | 26 of 30, 14 of 20 | passed | sign-off function checks, aef2bf7 | met |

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
