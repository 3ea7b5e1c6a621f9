# Headcorn-WCG

Headcorn-WCG is the compressing write-combining gateway between a compute tile and its mesh router. It merges 32-byte activation stores into 64-byte lines of 32 BF16 elements in four slices, drops the zero elements of each evicted line, and sends the compressed records to the router as 256-bit flits with a 16-bit sequence tag for each destination. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the slice partition `wcg_slice`, hardened once and placed four times, and the top `wcg_top`, which holds the store input, register bank, return queues, injection arbiter, header builder and staging FIFO in a spine between the slices.

![Top run 10, routed: the top's signal routing on M5 to M7 in the spine between the four slices, supply straps left out](runs/top_route.png)

The design is signed off. One `make signoff` at commit 0d54f02 gave `SIGNOFF PASS wcg_slice` (29 checks passed) and `SIGNOFF PASS wcg_top` (30 checks passed), and every project check passed in the same run: scan shift through the slice's 8 chains and through the top's 40 with each slice as a one-flop shift model, the four-state reset run, flat timing of both levels with extracted parasitics, the level report and the IR drop of every instance (runs/release_1_0.rst). The slice is slice run 6 (runs/slice_run_6.rst) and the top is top run 10 (runs/top_run_10.rst).

## Release 1.0

Release 1.0 is commit 0d54f02, made by the fourth `make signoff` towards it (runs/release_1_0.rst, fourth run, 2 h 4 min). That run reused the layouts already built in `build/` wherever their inputs' content had not changed, as `make` does, except the top's synthesis, floorplan and placement, which the flow then decided by file dates and which gave the same placed database byte for byte. Since the release, those three stages are also redone only when their inputs' content changes (runs/release_1_0.rst, After the release). Both levels were also built again from an empty `build/` in a second checkout of the release commit, and the routed and final databases, netlists, parasitics, slice views and GDS of both levels came out equal to the release's, the GDS and SPEF but for their dates (runs/rebuild_1.rst). The first three runs gave no release: one was stopped for a pending row that no longer applied, one stopped for a make rule fault, and one ran the top's sign-off beside the slice's, which emptied the report that the top's `levels` check reads. signoff/pending holds one row, `mesh_credit_loop_margin`, which is the project's own and not a sign-off miss (see Open items).

## Release 1.1 (in progress)

Release 1.1 makes the mesh credit pool a configuration register, ``MESH_CREDITS`` at index 0x45 (Interface, sections Configuration registers and Mesh port). It resets to 8, so a gateway that is never configured behaves as release 1.0, and the chip sets it to the router's credit return time plus four cycles (Integration notes, section Mesh credit loop). The change is an ECO on release 1.0's signed-off top: the RTL and bench changes are patches in eco/ that `make eco-sources` applies to a copy, the frozen RTL, designs/ and flow scripts stay as they are, and `make -C eco credits` edits the released top's routed database into the top's `credits` variant and routes it incrementally. The slice is not touched. The ECO has its own sign-off configuration, signoff/wcg_top_eco.toml, with the same locked limits, a `[frozen]` table whose start is release 1.0's top, and the ECO's targets as goals.

The incremental route, which had not converged on this top (top runs 7 and 9), was found to fail on the clock nets' non-default rule: a new session's router reads their routed wires without the taper marks at the pins, so the vias there count against the rule's double spacing. With the rule lifted for the length of the route and put back after, the routed database reloaded and routed again with no edit ends with 0 violations and its wiring unchanged, on the slice (683 violations with the rule kept) and on the top (2,240 with it kept, top run 9) (runs/eco_route_1.rst).

What is done: the patched RTL and bench, their function checks (also in CI), the documents and the review rows E1 to E9, the ECO scripts (tried on a placement of the released top), and the null ECO on the slice and on the top. The ECO itself has been made on the rebuilt release top: its incremental route ended with no violation and its timing meets every corner and mode (runs/eco_credits_1.rst). What is not done: the ECO's sign-off and the own checks on its top were running when this was written, and release 1.1 needs one `make signoff` that the README matches. Both levels were rebuilt from an empty `build/` on a new machine for this work (runs/rebuild_2.rst).

| Target | Goal | Measured | Run, commit | State |
|---|---|---|---|---|
| Flit rate, six-cycle router, pool 10 (the rule's least), flits waiting | 1.000 | 1.000 | ECO bench, `stride` | met on the patched RTL |
| Flit rate, same with pool 9 | 9 / 10 = 0.900 | 0.900 | ECO bench, `stride` | met on the patched RTL |
| Store rate, six-cycle router, pool 10 | 1.000 | 1.000 | ECO bench, `stride` | met on the patched RTL |
| Flit rate, six-cycle router, pool left at 8 | 0.800 | 0.800 | ECO bench, `stride` | met on the patched RTL |
| Eviction decision to head flit | 15 cycles | 13 | ECO bench, `latency` | met on the patched RTL |
| ECO bench mutants and coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20 control mutants, none surviving in the changed modules; 100% of lines and branches | ECO function checks | met on the patched RTL |
| Null ECO: routed database routed again with no edit | 0 violations, wiring unchanged | 0 violations and unchanged on the slice and on the top (top: 9 min of routing, 1,139,947 DEF lines equal) | runs/eco_route_1.rst | met |
| ECO's incremental route on the top | 0 violations | 0 after four iterations (484, 91, 92, 0), 117 cells added, no start cell moved, 3,684 fill cells cleared and 3,621 placed again | runs/eco_credits_1.rst, 8fbf3a0 | met |
| ECO top's setup and hold, both modes, SS, TT and FF (flow timing, extracted) | 0 ns | setup +56.5 ps (SS `func`), hold +4.1 ps (FF `func`), no miss at any corner or mode | runs/eco_credits_1.rst, 8fbf3a0 | met (the flow's own timing, not sign-off) |
| ECO top's SLVT share, channels, orientations | 28%, 12 um | 23.1% of the top's cells, 18.2% over both levels, channels 12 um, every macro as planned | `make level-report` on the ECO top | met |
| Flat timing, ECO top with the released slice, both modes, SS, TT and FF | 0 ns, insertion 600 ps, skew 100 ps | setup +24.3 ps (SS), hold +4.1 ps (FF), TT setup +121.1 ps; insertion 563.2 / 448.6 / 386.4 ps and skew across levels 88.7 / 78.1 / 73.6 ps at SS / TT / FF; every slice budget group met | `make flat-timing` on the ECO's first sign-off run, runs/eco_credits_1.rst | met |
| IR drop of every instance from the bumps, ECO top | 3.0% | 2.65% worst (`u_slice0`, VSS), 20 instance rails | `make ir-instances` on the ECO's first sign-off run and rebuild 2's slice sign-off | met (estimate) |
| ECO of the top, sign-off | SIGNOFF PASS | first run: 30 passed, `frozen` (0 changes to ports, pins, outline and placement; 117 cells added, 0 removed or moved), `equiv` and `rtl` proved, slack +56.5 ps / +4.1 ps; failed `levels` and `record`; a second run with `--record` after the slice's own sign-off passed failed `levels` alone, most likely because the ECO's copy of `wcg_pkg`, which the slice also reads, differs from the one the slice's run judged (not yet tested) | runs/eco_credits_1.rst | open |

## RTL freeze

The RTL is frozen at commit 6ca8032. Its last changes were a ninth record slot (design review T5: a 24-line flush burst needs nine records in flight) and a register on `mesh_credit` at the port (the credit's 300 to 1,100 ps arrival window left no delay through the counter logic that met setup and hold at the top's global route). The RTL and designs/ have not changed since. Later changes to the frozen design are ECOs: a script on the routed database, with any RTL or test change as a patch in eco/ and its own sign-off configuration.

## Targets and measured results

Figures named "release" come from the release run, the fourth `make signoff` at commit 0d54f02 (runs/release_1_0.rst), on slice run 6's and top run 10's databases. The third release run at commit 5964354 gave the same figures.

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
| Mesh credit loop margin, release 1.0 only (signoff/pending `mesh_credit_loop_margin`) | 0.800 flits per cycle with a six-cycle router return (bench run `stride`), and 0.890 with a five-cycle return once flits wait in the staging FIFO (a probe, design review E9) | Release 1.0's fixed pool of 8 keeps the port busy only for a return of at most four cycles once flits wait. Release 1.1 makes the pool a register and meets 1.000 with a pool of 10 at a six-cycle return. The row stays for the frozen release 1.0 |
| Release 1.0's ECO stage with cells to place (`make -C flow top-eco`) | not converged on top runs 7 and 9 | The frozen stage keeps the clock nets' non-default rule through its route (runs/eco_route_1.rst). The release 1.1 stage lifts it for the route. The top's misses in release 1.0 were mended in the flow at global route, and the ECO stage had nothing to do on top run 10 |
| Flit output hold margin at global route | 45 ps, from one run's measurement | The error between global route estimates and extraction was measured on top run 9 (19.7 to 44.5 ps) and is used as a fixed margin |
| RTL against the slice's netlist | 531 of 39,586 compare points rest on 20,000 random cycles | Not a full proof for the packer's partial lanes (sign-off note) |
| Scan shift through the whole block of release 1.0 (`make check-scan-block`) | passed on rebuild 2's final databases | The check came after release 1.0, so it ran on the databases that rebuild 2 built again, not on the release run's own, which were lost with the machine |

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
| `make check-scan`, `make check-fourstate` | Scan shift through the slice's chains and through the top's with one-flop slice models, and the four-state reset run |
| `make check-scan-block` | Scan shift through all 40 chains of the whole block at full length, the top's final netlist with the slice's at every instance, against the chain table of the Integration notes |
| `make level-report` | SLVT share, utilization, channels, dies and macro orientations |
| `make ir-top`, `make ir-top-even` | Own static IR analysis of the placed top, each slice drawing where its cells stand or evenly at its pins as the sign-off draws it |
| `make ir-instances` | IR drop of every instance, the slice's own drop added to the top's at its pins, from both sign-off runs |
| `make -C flow slice-clock-cts slice-clock-grt`, `make -C flow top-clock-cts top-clock-grt` | Clock insertion and skew of each level on its clock tree and global route databases, before detailed routing |
| `make -C eco credits`, `make -C eco null-eco` | Release 1.1: the patched top synthesized, the changed cones taken from it, the released top edited and routed incrementally into its `credits` variant, then timed at every corner and mode; and the released top routed again with no edit, its wiring compared with the start |
| `make signoff-eco`, `make views-eco` | Release 1.1's ECO, its sign-off and the own checks on its top (also the last step of `make signoff`), and the hand-off views of its top in build/views_eco |
| `make -C flow slice-eco`, `make -C flow top-eco` | ECO on a level's routed database into its `eco` variant: hold at SS, TT and FF in both modes and slew at SS mended with delay cells that keep SS setup, incremental route, final report and GDS. With no miss it passes the routed database on unchanged, as on top run 10. `make signoff` runs the top's and signs off its database. Its incremental detailed route has not converged on this top (top runs 7 and 9, runs/top_run_9.rst) |
| `make images` | Layout pictures in runs/ |
| `make views` | Hand-off views of both levels from their final databases in build/views: GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist, and the constraints of each mode at each corner |

The documents are in doc/: the specification, the interface, the model checking, the design review and the integration notes. Run records are in runs/. runs/signoff.csv is written by `signoff run ... --record` and holds the figures that the sign-off `record` check compares with.
