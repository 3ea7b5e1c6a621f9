# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Top run 7, routed: the top's signal routing on M5 to M7 in the spine between the four slices, supply straps left out](runs/top_route.png)

The design is not signed off. The slice is: slice run 6, built from commit 1027bb2 on the frozen RTL, routed with no router violations and passed its own sign-off run with `SIGNOFF PASS` (setup +0.36 ps and hold +6.5 ps at the worst corners, skew 78.6 ps in its own clock report). The top is not, and no release has been made.

Top run 9 is the committed flow at commit 23aa7b4 on the routed slice's own results, as `make signoff` lays the top out (runs/top_run_9.rst). It routed with no violations in nine iterations, and its routed clock meets every limit (SS: insertion 561.4 ps, skew across levels 89.2 ps, slice clock pins 3.1 ps apart). The sign-off run of its routed database, before any ECO, gave `SIGNOFF OPEN` with 27 checks passed: equivalence and RTL (the clock gate fault of top runs 6 to 8 is gone), DRC, LVS, IR drop (1.45% on VDD, 1.92% on VSS against 2.0%), setup at every corner in both modes (+58.3 ps at SS), and hold everywhere except 31 flit outputs at FF (-6.9 ps). Slew is missed on two staging FIFO inputs (341.8 ps against 320 ps), and the record still holds top route 2's figures.

The ECO stage that is to mend those two misses is the open fault. On top runs 7 and 9 its repair placed the cells (34 on run 9), but its detailed route did not converge. The same route on run 9's routed database with nothing changed grows the same violations (runs/top_run_9.rst). So the router finds violations in a reloaded routed database of this top that its own run had left clean and that sign-off DRC passes, and the ECO's incremental global route also leaves the nets made by the repair sessions without guides. Flat timing on slice run 6 and top run 7 met setup in both modes, hold in `shift` and every instance's boundary budget, and put skew across levels at 83.2 ps (SS); it missed only the flit outputs' hold at FF (runs/flat_timing_2.rst). Still open: a top database with the flit outputs and the two FIFO inputs mended, its sign-off and flat timing, and one `make signoff` from a clean checkout, from which release 1.0 is to be made.

## RTL freeze

The RTL is frozen at commit 6ca8032. Its last changes were a ninth record slot (design review T5: a 24-line flush burst needs nine records in flight) and a register on `mesh_credit` at the port (the credit's 300 to 1,100 ps arrival window left no delay through the counter logic that met setup and hold at the top's global route). The RTL and designs/ have not changed since. Later changes to the frozen design are ECOs: a script on the routed database, with any RTL or test change as a patch in eco/ and its own sign-off configuration.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `+test=workload`, 66024d6 | met |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `+test=stride`, 66024d6 | met |
| Eviction decision to head flit | 15 cycles | 13 | bench `+test=latency`, 66024d6 | met |
| Bench mutants, both levels | 26 of 30, 14 of 20 | 29 of 30 at each level; 19 (top) and 18 (slice) of 20 control mutants | sign-off function checks in CI (`make ci` in a clean clone), 2bac0d3 | met |
| Bench coverage, lines and branches, both levels | 90% | 100% and 100% at each level | sign-off function checks in CI, 2bac0d3 | met |
| Slice setup and hold, both modes, SS, TT and FF, routed | 0 ns | setup +0.36 ps (`func`, SS, `dist_data[185]` to `beat_data_q[185]`), hold +6.5 ps (FF); slice run 5: setup -4.9 ps on the same path | slice run 6 sign-off, 1027bb2 | met |
| Slice clock insertion | 350 ps | 309.9 ps at SS (own report); 288.4 ps in every instance (flat timing 1) | runs/slice_run_6.rst, 1027bb2; runs/flat_timing_1.rst | met |
| Slice clock skew | 80 ps | 78.6 ps at SS without derates (own report, banks included; registers 228.5 to 295.2 ps); slice run 5: 96.7 ps from one register on an upper tree net | runs/slice_run_6.rst, 1027bb2 | met |
| Slice slew | 320 ps | no pin over the limit | slice run 6 sign-off, 1027bb2 | met |
| Slice RTL against final netlist | no difference | passed (531 of 39,586 compare points rest on 20,000 random cycles); route 2: 1,094 of 12,755 registers paired under wrong names before the synthesis script named register arrays per element | slice run 6 sign-off, 1027bb2 | met |
| Slice static IR drop per rail | 1.0% | 0.73% (5.1 mV), fed at the M6 pins | slice run 6 sign-off, 1027bb2 | met (estimate: macro power from the limits) |
| Slice DRC and LVS | no error beyond a stock block's | passed (DRC on 42 of 210 windows) | slice run 6 sign-off, 1027bb2 | met |
| Slice cells (synthesis) | 54,000 | 43,490 | slice run 6 sign-off, 1027bb2 | met |
| Slice SLVT share | 28% | 17.4% routed | slice run 6 final report, 1027bb2 | met |
| Slice starting utilization | 50% | 51.3% at global placement (cells after scan and banks over the core) | CI floorplan check on slice route 2, 8b83f53 | met within the check's 45% to 55% |
| Top's own cells | 30,000 | 26,343 synthesized; 32,193 placed with taps and placement repair | top route 2 sign-off and runs/top_route_2.rst, e5854d3 | met at synthesis; placed count above it |
| Top SLVT share | 28% | 17.8% routed; 20.3% over both levels | `make level-report`, e5854d3 | met |
| Channel between slices | 12 um | 12 um | `make level-report`, e5854d3 | met |
| Insertion to every sink | 600 ps | 561.4 ps at SS, 434.8 ps at TT, 375.0 ps at FF (own clock report on top run 9's routed and extracted database); top run 7: 528.8 ps at SS; flat timing 2 (top run 7): 530.1 ps at SS; top run 6 with LVT tree buffers: 608.7 ps at SS on global routes (estimated) | runs/top_run_9.rst, 23aa7b4; runs/flat_timing_2.rst (1027bb2, 4cbeab0) | met on top run 9; flat timing on the delivered top open |
| Skew across levels | 100 ps | 89.2 ps at SS, 66.5 ps at TT, 62.3 ps at FF from late arrivals (own clock report on top run 9's routed database, the slice's registers from its own clock report and views); top run 7: 74.6 ps at SS, flat timing 2 on it 83.2 ps; flat timing 1: 160.8 ps at SS before the tree was rebuilt | runs/top_run_9.rst, 23aa7b4; runs/flat_timing_2.rst (1027bb2, 4cbeab0) | met on top run 9 (own report); open until the delivered top is timed flat |
| Spread of the four slice clock pins (Specification, section Clock tree) | 10 ps | 3.1 ps at SS (263.1 to 266.2 ps, top run 9 routed); top run 7: 3.8 ps; top route 2: 39 ps | runs/top_run_9.rst, 23aa7b4 | met on top run 9 |
| Top setup and hold, both modes, SS, TT and FF | 0 ns | setup +58.3 ps at SS, met at every corner in both modes; hold met at SS and TT and in `shift` (+3.7 ps at FF), missed at FF on 31 of 300 flit outputs by up to 6.9 ps (top run 9 sign-off, before any ECO); top run 7: 95 by up to 14.5 ps; top route 2: -21.7 ps at FF, -125.0 ps at TT, -9.9 ps in `shift` | top run 9 sign-off, 23aa7b4 | open (the ECO stage's route does not converge) |
| Top slew | 320 ps | 341.8 ps and 340.3 ps on two staging FIFO inputs at SS (top run 9 sign-off); top run 7: 325.1 ps on one injection arbiter input; top route 2: 337.7 ps on 7 staging FIFO pins | top run 9 sign-off, 23aa7b4 | open (the ECO stage's route does not converge) |
| Top static IR drop per rail | 2.0% | 1.45% (10.1 mV) on VDD and 1.92% (13.4 mV) on VSS, each slice drawing 76.6 mW at its pins; top run 7: 1.44% and 1.92%; top route 2 on the old grid: 6.2% and 5.8% | top run 9 sign-off, 23aa7b4 | met (estimate: macro power from the specification) |
| Top DRC and LVS | no error beyond a stock block's | passed (DRC, 258 rules on 211 of 1,054 windows; LVS traces metal to pins, no ASAP7 deck) | top run 9 sign-off, 23aa7b4 | met |
| Flat setup and hold with extracted parasitics, both modes | 0 ns | setup +24.3 ps at SS; hold met in `shift` (+6.8 ps) and at SS, missed at FF in `func` on 95 flit outputs by up to 14.5 ps (slice run 6 and top run 7 before its ECO); flat timing 1: -21.7 ps and -9.3 ps in `shift` | runs/flat_timing_2.rst (1027bb2, 4cbeab0) | open (flit outputs, mended by the ECO stage, not yet timed flat) |
| Slice boundary paths against the slice budget, every instance | revised budget | every group of every instance, both modes: at least 121.1 ps left on a maximum and 18.9 ps of hold; before the revision the old minimum of 0 was missed by up to 62.5 ps | runs/flat_timing_2.rst (1027bb2, 4cbeab0), runs/slice_budget.rst | met |
| Slice and top GDS and full sign-off on the frozen RTL | SIGNOFF PASS | slice run 6: GDS and SIGNOFF PASS; top run 9: GDS and SIGNOFF OPEN, 27 checks passed, equivalence and RTL among them; open: flit hold at FF, slew, record (top run 7: SIGNOFF FAIL on a clock gate bypassed by the tree hook, fixed in 23aa7b4) | runs/slice_run_6.rst (1027bb2), runs/top_run_9.rst (23aa7b4) | open (top) |

Timing at both levels rests on the typical-only SRAM models with a 10% derate, and IR drop on the macro power that the specification estimates, so those figures are estimates.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, KLayout and, for `make model`, Rumur. The test command of the continuous integration is `make ci`, which runs the function checks of both levels, the slice flow through global placement, the floorplan and scan check, and the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | Continuous integration checks |
| `make bench` | Testbench on the RTL through the sign-off command, both levels |
| `make model` | Murphi models of the line protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make top-place` | Each level through detailed placement |
| `make signoff` | Both levels from their sources to GDS, the top's ECO stage, both sign-off runs, and the own checks below (hours, outside CI) |
| `make flat-timing` | Flat timing of both levels with extracted parasitics, the slice budget at every instance, and clock insertion and skew |
| `make slice-port-slack` | Worst slack of each slice port group inside the slice, for the budget record |
| `make check-scan`, `make check-fourstate` | Scan shift through every chain of both levels, and the four-state reset run |
| `make level-report` | SLVT share, utilization, channels, dies and macro orientations |
| `make ir-top`, `make ir-top-even` | Own static IR analysis of the placed top, each slice drawing where its cells stand or evenly at its pins as the sign-off draws it |
| `make ir-instances` | IR drop of every instance, the slice's own drop added to the top's at its pins, from both sign-off runs |
| `make -C flow slice-clock-cts slice-clock-grt`, `make -C flow top-clock-cts top-clock-grt` | Clock insertion and skew of each level on its clock tree and global route databases, before detailed routing |
| `make -C flow slice-eco`, `make -C flow top-eco` | ECO on a level's routed database into its `eco` variant: hold at SS, TT and FF in both modes and slew at SS mended with delay cells that keep SS setup, incremental route, final report and GDS. `make signoff` runs the top's and signs off its database. On top run 7 its repair mended the 97 flit hold misses at FF and the one slew miss with 99 cells, but its detailed route did not converge (1,742, 1,198 and 2,940 violations) and was stopped; on top run 9 the same route on the routed database with nothing changed grew the same violations (runs/top_run_7.rst, runs/top_run_9.rst) |
| `make images` | Layout pictures in runs/ |
| `make views` | Hand-off views of both levels from their final databases in build/views: GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist, and the constraints of each mode at each corner |

The documents are in doc/: the specification, the interface, the model checking, the design review and the integration notes. Run records are in runs/. runs/signoff.csv is written by `signoff run ... --record` and holds the figures that the sign-off `record` check compares with.
