# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Top run 10, routed (release 1.0, commit 0d54f02): the top's signal routing on M5 to M7 in the spine between the four slices, supply straps left out](runs/top_route.png)

This commit is not signed off. Release 1.0 (commit 0d54f02) was signed off on slice run 6 and top run 10 (runs/release_1_0.rst). Since then the design has changed in three ways, and both levels are being laid out again:

- The mesh credit pool is the `MESH_CREDITS` register at index 0x45 (Interface, sections Configuration registers and Mesh port), which resets to 8 and which the chip sets to the router's credit return time plus four cycles (Integration notes, section Mesh credit loop). It was first made as an ECO on release 1.0's routed top (runs/eco_route_1.rst, runs/eco_credits_1.rst). The RTL now holds it, so the new layout does not need that ECO. Its scripts, patches and sign-off configuration stay in eco/, outside the build and CI, and run at commit b511fbb.
- A store that misses a full slice takes its victim in its own lookup cycle, so a stream of such misses runs at one store per cycle where it ran at 0.250 (runs/victim_path_1.rst).
- The store port and `rst_n` are timed against the `clk` pin with the compute tile's registers clocked at 600 ps at SS, and the TT and FF figures of both neighbours are scaled from top run 10's tree by the Specification's rule (section Port timing).

Slice run 7 routed clean but missed setup by 10.9 ps at the clock gates behind the new victim take and its own skew limit by 1.4 ps (runs/slice_run_7.rst). Slice run 8 moved the gates off that path, but its clock estimate on global routes put the skew at 85.4 ps (runs/slice_run_8.rst). Slice run 9 balances the slice's register tree again, gives a few long-path registers useful skew and takes the return outputs off hold cells that they shared with scan inputs. Routed, it meets the slice's 80 ps skew limit with 74.3 ps and hold at both corners, but misses setup at SS by 16.8 ps at 36 endpoints behind the CAM entries' write selects, which lost at least 25 ps from the global routes to detailed routing (runs/slice_run_9.rst).

The slice's ECO stage repairs the routed database and makes the slice's final database, from which its views and sign-off and the top are taken (runs/slice_eco_1.rst). Its setup session moves cells on the short paths from LVT to SLVT, which keeps their footprint and wires, so the routed parasitics time every swap exactly (190 cells), and splits long nets of high fanout only where swaps are not enough. Its repair sessions split nets whose far loads are over the slew limit at any corner, which took entry 19's write-select net under the limit at FF with four buffers. On the fourth ECO run (commit f9ac317) the slice's sign-off gives `SIGNOFF PASS wcg_slice: 29 passed` at commit 9acf4dc, with setup +6.19 ps at SS and hold +8.83 ps at FF.

Top run 11 lays the top out on those views (runs/top_run_11.rst). Its first attempt missed setup at FF by 25.5 ps at global route on the credit input register, which global placement had put 234 um from its pin beside the register bank that now feeds the credit count. The global placement hook now moves the register beside its pin. The second attempt routed with no violations, and the flow's final report meets setup and hold in `func` at SS, TT and FF (+82.1 ps setup at SS, +0.4 ps hold at FF), with insertion 515.7 ps and skew across levels 69.5 ps at SS. The top's ECO stage then found hold misses in `shift` at two inputs whose registers stand at their pins (-44.4 ps at SS) and five return queue outputs over the slew limit at SS (374.9 ps). It mended them with six delay cells and five split buffers, and after its incremental route it found no miss at any corner in either mode (setup +82.0 ps at SS and +78.9 ps at FF, hold +1.9 ps at FF in `shift`). The top's sign-off, flat timing and the project's checks on this database follow.

## Current design

Function figures are from the sign-off command's function checks on this design's RTL at commit cafda72 (`make ci` runs the same), and the slice's from its sign-off run. The top's layout figures follow from top run 11.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `workload` | met on the RTL |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `stride` | met on the RTL |
| Store rate, misses on a full slice, one-flit records, three-cycle router | 1.0 store per cycle | 1.000 for one slice, for two slices alternating and with a hit between misses (0.250, 0.500 and 0.400 before the victim change), and 0.500 with victims of 8 nonzero elements, as the packer's limit gives | bench `stride` (victim phases), runs/victim_path_1.rst | met on the RTL |
| Eviction decision to head flit | 15 cycles | 13 | bench `latency` | met on the RTL |
| Flit rate, six-cycle router, pool 10 (the rule's least), flits waiting | 1.000 | 1.000, and 0.900 with pool 9, 0.800 with the reset pool of 8 | bench `stride` | met on the RTL |
| Bench mutants | 85% and 70% | slice 28 of 30 and 18 of 20 control mutants, top 29 of 30 and 19 of 20; the survivors are the six that no port reaches (Specification, section Verification plan) | function checks of both levels | met |
| Bench coverage, lines and branches | 90% | 100% at each level | function checks of both levels | met |
| Murphi models of the line protocol and the slice pipeline | no error | no error (pipeline 1,086,275 states, victim run 721,635), and each planted fault found | `make model` | met |
| Slice layout and sign-off | SIGNOFF PASS | `SIGNOFF PASS wcg_slice: 29 passed` at commit 9acf4dc on slice ECO 1's fourth run: setup +6.19 ps at SS, hold +8.83 ps at FF, no pin over the slew limit, skew 60.3 ps (sign-off), mean clock arrival 248.8 ps at SS, IR drop 0.73% (5.1 mV, estimate), 61,659 placed cells at 62.6% utilization, scan shift through its 8 chains passed | runs/slice_eco_1.rst | met |
| Top layout, flat timing, IR drop from the bumps, whole-block scan and four-state checks, top sign-off | SIGNOFF PASS at the top and every own check | not yet measured by sign-off. Top run 11 (commit 3ec5e08) and its ECO (scripts of commit 1584fa4), the ECO stage's own timing on extracted parasitics: setup +82.0 ps at SS, +109.8 ps at TT and +78.9 ps at FF, hold +15.5 ps at SS, +7.2 ps at TT and +1.9 ps at FF (`shift`), no pin over the slew limit; the flow's clock report: insertion 515.7 ps at SS (limit 600), skew across levels 69.5 ps (limit 100) | runs/top_run_11.rst | open |

## Release 1.0

Release 1.0 is commit 0d54f02, made by the fourth `make signoff` towards it (runs/release_1_0.rst, fourth run, 2 h 4 min). One `make signoff` gave `SIGNOFF PASS wcg_slice` (29 checks passed) and `SIGNOFF PASS wcg_top` (30 checks passed), and every project check passed in the same run. Both levels were also built again from an empty `build/` in a second checkout of the release commit, with equal databases (runs/rebuild_1.rst), and once more on a new machine (runs/rebuild_2.rst). The table gives release 1.0's figures. They are of the earlier RTL and constraints, and every one of them is to be measured again on the new layout.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Store rate, whole lines at 50% density | 1.0 store per cycle | 1.000 | bench `+test=workload`, release | met |
| Store rate, one slice at 256-byte stride | 1.0 store per cycle | 1.000 | bench `+test=stride`, release | met |
| Eviction decision to head flit | 15 cycles | 13 | bench `+test=latency`, release | met |
| Bench mutants, both levels | 26 of 30, 14 of 20 | 29 of 30 at each level, 18 (slice) and 19 (top) of 20 control mutants | release sign-off runs | met |
| Bench coverage, lines and branches, both levels | 90% | 100% and 100% at each level | release sign-off runs | met |
| Slice setup and hold, both modes, SS, TT and FF, routed | 0 ns | setup +0.36 ps (`func`, SS, `dist_data[185]` to `beat_data_q[185]`), hold +6.5 ps (FF) | release, slice run 6 (1027bb2) | met |
| Slice clock insertion | 350 ps | 309.9 ps at SS (own report), 256.2 ps mean at SS (sign-off) | runs/slice_run_6.rst, release | met |
| Slice clock skew | 80 ps | 78.6 ps at SS without derates (own report, banks included) | runs/slice_run_6.rst, 1027bb2 | met |
| Slice slew | 320 ps | no pin over the limit (worst 271.5 ps) | release, slice run 6 | met |
| Slice RTL and netlist equivalence | no difference | passed (531 of 39,586 compare points rest on 20,000 random cycles) | release, slice run 6 | met |
| Slice static IR drop per rail | 1.0% | 0.73% (5.1 mV), fed at the M6 pins | release, slice run 6 | met (estimate: macro power from the specification) |
| Slice DRC and LVS | no error beyond a stock block's | passed (258 rules) | release, slice run 6 | met |
| Slice cells, synthesized (estimate 27,000) | 54,000, and 81,000 at sign-off without buffers, inverters and ties | 43,490 (35,986 without buffers, inverters and ties), and 58,380 placed and routed with the clock tree, port, hold and repair cells | release, slice run 6, units and layout additions in runs/size_1.rst | met |
| Slice SLVT share | 28% | 17.4% routed | `make level-report`, release | met |
| Slice starting utilization | 50% | 51.3% at global placement (cells after scan and banks over the core) | CI floorplan check | met within the check's 45% to 55% |
| Top's own cells, synthesized (estimate 15,000) | 30,000, and 45,000 at sign-off without buffers, inverters and ties | 26,343 (21,090 without buffers, inverters and ties), and 41,110 placed and routed | release, top run 10, units in runs/size_1.rst | met at synthesis, and no limit applies to the placed count |
| Top SLVT share | 28% | 23.0% routed, 18.2% over both levels | `make level-report`, release | met |
| Channel between slices | 12 um | 12 um | `make level-report`, release | met |
| Insertion to every sink | 600 ps | 560.7 ps at SS, 434.2 ps at TT, 374.4 ps at FF (own clock report), 562.5 ps at SS, 448.1 ps at TT, 385.9 ps at FF (flat timing) | runs/top_run_10.rst, runs/flat_timing_4.rst | met |
| Skew across levels | 100 ps | 89.5 ps at SS, 66.3 ps at TT, 62.8 ps at FF (own clock report), 90.0 ps at SS, 78.9 ps at TT, 73.9 ps at FF (flat timing) | runs/top_run_10.rst, runs/flat_timing_4.rst | met |
| Spread of the four slice clock pins (Specification, section Clock tree) | 10 ps | 2.8 ps at SS (262.7 to 265.5 ps) | runs/top_run_10.rst | met |
| Top setup and hold, both modes, SS, TT and FF | 0 ns | setup +55.3 ps (SS), hold +4.1 ps (FF), flit outputs +9.96 ps at FF, met at every corner in both modes | release, top run 10 | met |
| Top slew | 320 ps | no pin over the limit, worst 314 ps | release, top run 10 | met |
| Top static IR drop per rail | 2.0% | 1.45% (10.1 mV) on VDD, 1.92% (13.4 mV) on VSS, each slice drawing 76.6 mW at its pins | release, top run 10 | met (estimate: macro power from the specification) |
| IR drop of every instance from the bumps | 3.0% | 2.65% worst (`u_slice0`, VSS), 20 instance rails | `make ir-instances`, release | met (estimate) |
| Top DRC and LVS | no error beyond a stock block's | passed (DRC, 258 rules on 211 of 1,054 windows, LVS traces metal and vias to pins, since ASAP7 has no LVS deck) | release, top run 10 | met |
| Flat setup and hold with extracted parasitics, both modes | 0 ns | setup +24.3 ps (SS), hold +4.1 ps (FF), both modes, slice run 6 and top run 10, and at TT setup +115.9 ps, hold +11.1 ps | release (SS and FF), runs/flat_timing_4.rst (SS, TT and FF) | met |
| Slice boundary paths against the slice budget, every instance | revised budget | every group of every instance, both modes, SS, TT and FF, at least 80.4 ps of room and 1.7 ps of hold | release, runs/flat_timing_4.rst | met |
| Scan shift, slice and top apart | no wrong bit | 96 bits through each chain, none wrong: the slice's 8 chains at full length, the top's 8 at full length and its wiring of the 32 slice chains with each slice as a one-flop model | `make check-scan`, release | met |
| Scan shift through the whole block, each chain's length and inversion as in the Integration notes, section Scan | no wrong bit, no chain off the table | 40 chains at full length, 96 bits each, none wrong and every chain as the table, on rebuild 2's final slice and final release top (runs/rebuild_2.rst), and on the release 1.1 ECO's top with its own table | `make check-scan-block`, after the release | met on rebuild 2's databases, which repeat the release's router figures |
| No unknown control output after reset (four-state) | none | no unknown control output at either level | `make check-fourstate`, release | met |
| Slice and top GDS and full sign-off | SIGNOFF PASS | `SIGNOFF PASS wcg_slice` (29 checks), `SIGNOFF PASS wcg_top` (30 checks), project checks passed | release, 0d54f02, runs/release_1_0.rst | met |

Timing at both levels rests on the typical-only SRAM models with a 10% derate, and IR drop on the macro power that the specification estimates, so those figures are estimates.

## Open items and known weaknesses

| Item | Best figure | Cause or reason |
|---|---|---|
| Top layout and sign-off of this design | slice signed off (`SIGNOFF PASS wcg_slice: 29 passed`, commit 9acf4dc); top run 11 and its ECO meet timing and slew in the ECO's own timing | The top's sign-off has not been run on the new layout. The ECO stage's hold repair checks setup at SS only, while the credit input's tightest setup is at FF, where its `shift` hold delay left +78.9 ps. The tree scales by 0.782 (TT) and 0.662 (FF) on top run 11, against run 10's 0.786 and 0.668 from which the neighbours' TT and FF figures were derived; the constraints stay on the safe side of the rule, and the Specification and Integration notes still give run 10's ratios. The chain table of the whole-block scan check (tests/cases/block_chains.txt, Integration notes, section Scan) holds release 1.0's top chain lengths and must be renewed from top run 11's chains, and runs/signoff.csv holds release 1.0's top figures, so the top's first passing sign-off run needs `--record`. The top's ECO rule follows the routed GDS by date, not the ECO scripts by content, so a change of those scripts does not rerun it. The slice's ECO stage does follow them by content, so the scripts of commit 1584fa4 make it run again, on the slice's signed-off database of commit f9ac317's scripts, whose one slew split made four groups of seven and eight loads, which the new rule for single loads does not change |
| ECO setup and slew sessions | threshold swaps are kept by their setup gain alone, and the slew repair shares message FLW-0977 with the setup session | The swaps do not check hold themselves. On slice ECO 1 the stage's own check after them showed FF hold unchanged at +8.8 ps (runs/slice_eco_1.rst) |
| Placement estimates of the return outputs' hold at FF | about 31 ps below the global routes', from one output in one run | The tree hook's split of shared hold cells allows 25 ps for it (runs/slice_run_9.rst, run 9d) |
| Flit output hold margin at global route | 45 ps, from one run's measurement | The error between global route estimates and extraction was measured on top run 9 (19.7 to 44.5 ps) and is used as a fixed margin, now for `st_ready` too |
| RTL against the slice's netlist | 536 of 39,889 compare points rest on 20,000 random cycles (slice run 9e's sign-off run; 531 of 39,586 in release 1.0) | Not a full proof. The sign-off note names `u_evict_select.second_index_q` bits first and lists the rest only as a count; in release 1.0 they were the packer's partial lanes |
| Model of the victim path | the pipeline model takes any valid entry as the victim and takes it at once | The victim queue, its age search and the one-cycle waits of the registered request flag are not modelled (Model checking) |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, KLayout and, for `make model`, Rumur. The test command of the continuous integration is `make ci`, which runs the function checks of both levels, the slice flow through global placement, the floorplan and scan check, and the early constraint checks of both levels.

| Command | What it does |
|---|---|
| `make ci` | Continuous integration checks |
| `make bench` | Testbench on the RTL through the sign-off command, both levels |
| `make model` | Murphi models of the line protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make top-place` | Each level through detailed placement |
| `make signoff` | Both levels from their sources to GDS, each level's ECO stage, both sign-off runs, and the own checks below (hours, outside CI) |
| `make flat-timing` | Flat timing of both levels with extracted parasitics, the slice budget at every instance, and clock insertion and skew |
| `make slice-port-slack` | Worst slack of each slice port group inside the slice, for the budget record |
| `make check-scan`, `make check-fourstate` | Scan shift through the slice's chains and through the top's with one-flop slice models, and the four-state reset run |
| `make check-scan-block` | Scan shift through all 40 chains of the whole block at full length, the top's final netlist with the slice's at every instance, against the chain table of the Integration notes |
| `make level-report` | SLVT share, utilization, channels, dies and macro orientations |
| `make ir-top`, `make ir-top-even` | Own static IR analysis of the placed top, each slice drawing where its cells stand or evenly at its pins as the sign-off draws it |
| `make ir-instances` | IR drop of every instance, the slice's own drop added to the top's at its pins, from both sign-off runs |
| `make -C flow slice-clock-cts slice-clock-grt`, `make -C flow top-clock-cts top-clock-grt` | Clock insertion and skew of each level on its clock tree and global route databases, before detailed routing |
| `make -C flow slice-eco`, `make -C flow top-eco` | ECO on a level's routed database into its `eco` variant, which the views, the sign-off and the other level read. Setup at SS in `func` is mended by moving cells on the failing paths from LVT to SLVT, then by splitting long nets of high fanout (groups of far loads, each behind a buffer at its centre). Hold at SS, TT and FF in both modes is mended with delay cells that keep SS setup, and slew in `func` at every corner by splitting the net at its far loads. Then come the incremental route, the final report and GDS. With no miss it passes the routed database on unchanged, as on top run 10 (runs/slice_eco_1.rst) |
| `make images` | Layout pictures in runs/ |
| `make views` | Hand-off views of both levels from their final databases in build/views: GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist, and the constraints of each mode at each corner |

The documents are in doc/: the specification, the interface, the model checking, the design review and the integration notes. Run records are in runs/. runs/signoff.csv is written by `signoff run ... --record` and holds the figures that the sign-off `record` check compares with.
