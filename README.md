# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

Both levels of the A stepping are **signed off**: `make signoff` in a clean clone gave **SIGNOFF PASS** for `rre_slice` and for `rre_top`, in both modes at SS, TT and FF, and every own check passed, flat timing across the levels included (run `signoff-6aa15d5`, own checks `own-6aa15d5`). The clone's build folder was empty at its first run (`signoff-d2398d9`, build `pd-d2398d9`); the run of record judged the finals that the ECO stage's faster-Vt swaps of b275601 rebuilt there, and no stage's signature had changed since. The lock check ran in this checkout, since the clean clone has no lock folder beside it. A run is named by its kind and the commit whose files it was made from, and runs/runs.rst lists every run.

**RTL freeze** is declared at commit 1a942de. One RTL change came after it, at 2ee73de: each slice registers the four settings where they enter it, because flat timing in run own-09ed742 failed by 90.4 ps on the one-cycle path from the top's registers into slice 1's context SRAM. The outline of the slice stayed as frozen.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock `clk`, setup | 800 MHz (1.25 ns), 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | +17.3 ps SS, +388 ps TT, +550 ps FF | +57.1 ps SS, +219 ps TT, +308 ps FF | signoff-6aa15d5 |
| clock `fab_clk` | 400 MHz, asynchronous | - | met | signoff-6aa15d5 |
| hold, every corner | 8 ps uncertainty | +8.4 ps FF, +15.5 ps TT, +21.0 ps SS | +3.7 ps FF, +12.0 ps TT, +23.0 ps SS | signoff-6aa15d5 |
| scan shift, 10 ns, `scan_en` timed | tester 4 ns each way | setup +4.95 ns | setup +0.61 ns; hold +3.7 ps | signoff-6aa15d5 |
| flat timing across the levels | setup and hold met | - | setup +17.3 ps SS, +304.9 ps FF; hold +23.0 ps SS, +1.0 ps FF (out of slice 3, after the ECO's faster-Vt swaps) | own-6aa15d5 |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | signoff-6aa15d5 |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | signoff-6aa15d5 |
| cells | slice about 22,000, top 14,000 of its own (locked 28,000) | 17,918 synthesized, 19,953 placed | 19,907 synthesized, 27,196 placed | signoff-6aa15d5 |
| slice utilization | 52% | 52.2% of the frozen core at floorplan; 56.1% routed | - | pd-d2398d9; signoff-6aa15d5 |
| outline | rectangle; top 3:2, channels at most 12 um; goals 7,200 and 44,000 um2 | die 97.1 x 74.0 um (7,187 um2) | die 256.6 x 170.9 um (43,857 um2), strip 46 um | signoff-6aa15d5 |
| SLVT share | at most 35% of cells | 4.7% | 2.4% | own-6aa15d5 |
| static IR drop | 3% per rail, split 1.0% slice and 2.0% top | 0.62% (3.9 mV) | 1.86% VDD (11.7 mV), 1.74% VSS, at the strip's SRAMs | signoff-6aa15d5; own-6aa15d5 |
| power at SS | - | 24.2 mW, 20.8 mW of it the three SRAMs | 123.7 mW with the four slices | signoff-6aa15d5 |
| coverage | 90% of lines and branches | 100% | 100% | signoff-6aa15d5 |
| mutants | 26 of 30, and 14 of 20 in control | 96.7%, control 95% | 96.7%, control 100% | signoff-6aa15d5 |
| global-route overflow | none | 0 | 0 | pd-d2398d9 |
| routing | no marker | 0 (24 router passes) | 0 (8 router passes) | signoff-6aa15d5 |
| DRC | no class beyond a stock block's | clean | clean | signoff-6aa15d5 |
| LVS (traced, the kit has no deck) | clean | clean | clean | signoff-6aa15d5 |
| antennas | clean | the kit has no antenna rules | the kit has no antenna rules | signoff-6aa15d5 |
| port buffers | a buffer at every port | pass | pass | signoff-6aa15d5 |
| clock tree | slew at most 60 ps at TT; port registers within 62.5 ps of the mean | slew 56.7 ps, latency 246 ps, skew 72 ps | slew 25.5 ps, latency 399 ps, port registers within 30.7 ps | signoff-6aa15d5 |
| B stepping | signed off at A's targets | patched RTL: bench 13 of 13, coverage 100%, mutants 96.7%; ECO rewired onto spares, its route not finished | not run | eco-91c077c; runs/b_eco.rst |

Closed: the specification, the protocol models, the reference model, the RTL of every unit, both testbenches with every review case and bench runs that write each setting in mid-traffic, the constraints of both modes (the shift mode times `scan_en` against the tester's budgets), scan chains and their shift simulation, spares, both clock trees, routing to no marker at both levels, and sign-off of both levels from a clean checkout. This pass (runs/closure_third.rst) kept the top's M5 straps off the slices, which cleared the 77 M5 markers and the LVS short; ended each top scan chain at its port, which brought the last port register within 30.7 ps of the mean; moved the top's leaf clock buffers to their sinks (74.1 to 25.5 ps of slew); put the bumps on a staggered lattice with a column over the strip's SRAMs (2.58 to 1.86% of drop); and added threshold-voltage swaps for hold to the ECO stage. The B stepping's RTL, its reach in A's routed slice (runs/b_reach.rst), the ECO scripts up to rewiring (runs/b_eco.rst), the layer compare, the spare maps, the hand-off views with their check, and the integration notes (doc/integration.rst) are written.

Open: the B stepping is not yet signed off. Its patch meets setup before routing (+80.6 ps at SS on estimated parasitics, at one range every three cycles, per the interface's B section), and the ECO now routes its touched nets in the whole slice's router to 0 markers (e7208a7); `make signoff-b` builds both B levels and runs the `signoff` command on each, flat timing of B and the layer compare, and its first whole run is still to come. The ECO's repair with delay cells stays off at the top, because its router stops with DRT-1231 on two scan pins; the top meets hold without it. A bench run finds that at `SWEEP_WAIT` 0 a row takes 5 cycles against the 4 the interface gives (tb/runs.md). CI passed in 28 minutes 50 seconds (ci-91c077c) with both levels routing beside it, over its 20-minute aim.

## Tools

The project needs the `signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur with a C compiler for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, lint, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement with its gate, floorplan and spare checks, and `signoff run --early` at both levels |
| `make model` | the Murphi protocol models and their counterexample variants (outside CI) |
| `make place-slice`, `make place-top` | the flow to placement; `cts-`, `route-` and `final-` follow |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and the project's own checks |
| `make signoff-b` | the B stepping: the metal-only ECO of both levels on A's finals, the `signoff` command on each, flat timing of B and the layer compare of A against B |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level for chip integration |

`build/` is the build folder. It is best made a link to a roomy disk before the first run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| sim/ | behavioural models of the SRAM macros and the clock gate |
| tb/ | the self-checking top and slice benches and their scoreboard |
| model/, tests/ | the Python reference model and its tests; tests/cases/ holds the models' counterexample scenarios |
| murphi/ | the message and pipeline models |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for floorplan, pins, macros, scan and spares |
| checks/ | the project's own checks: floorplan and scan targets, placement gate, spare distance, scan shift, SLVT share, IR split, flat timing |
| signoff/, designs/ | sign-off configurations with the specification's limits, and design descriptions |
| doc/ | the specification and the review |
| runs/ | the table of runs, records of the runs that decided something, and layout pictures |
