# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

The design is **not signed off**. `make signoff` ran end to end in a fresh clone from an empty build folder (runs `signoff-09ed742` and `own-09ed742`, made from commit 09ed742): both levels to GDS, a whole `signoff run` of each in both modes at every corner, and the project's own checks. Both verdicts were **SIGNOFF FAIL**, partly because rows of signoff/pending that the run had cleared were still listed; signoff/pending now holds exactly the misses of that run. Figures come from the runs the table names; a run is named by its kind and the commit whose files it was made from, and runs/runs.rst lists every run. The runs were made in a clone outside this folder, so sign-off's comparison with the locked limits reported N/A there.

**RTL freeze** is declared at commit 1a942de, whose RTL every run since was built from. A later RTL change needs a reason from a report, a review or a failing test.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock `clk`, setup at SS | 800 MHz (1.25 ns), 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | +41.2 ps (after 126 VT swaps; -7.7 ps as routed) | **-19.6 ps** (5 of 9,402 endpoints), with the slices as their Liberty views | signoff-09ed742 |
| clock `fab_clk` | 400 MHz, asynchronous | - | met | signoff-09ed742 |
| hold, every corner | 8 ps uncertainty | **-1.1 ps** at FF (one endpoint), +2.3 ps SS | **-7.7 ps** FF, -4.2 ps TT, -1.6 ps SS | signoff-09ed742 |
| flat timing across the levels | setup and hold met | - | **-90.4 ps** setup at SS into slice 1's context SRAM; hold out of the slices **-14.5 ps** at SS and -12.9 ps at FF (was -65.4 ps); -46.3 ps on top input ports | own-09ed742 |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | signoff-09ed742 |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | signoff-09ed742 |
| cells | slice about 22,000, top 14,000 of its own | 17,842 synthesized (`ROWS` = 128), 19,647 placed | 19,907 synthesized, 27,980 placed | signoff-09ed742 |
| slice utilization | 52% | 52.0% placed; 55.6% after the tree and repair | - | ci-b6484e0; signoff-09ed742 |
| outline | rectangle; top 3:2, channels at most 12 um | die 97.1 x 74.0 um, core 92.8 x 69.7 um | die 246.4 x 164.2 um, core 242.1 x 159.8 um, channels 11.99 and 10.8 um | signoff-09ed742 |
| SLVT share | at most 35% of cells | 5.5% | 2.6%; 4.7% over the die's 106,568 cells | own-09ed742 |
| spares | 2% of cell area, every type within 15 um | 2.03%, worst 11.6 um; the check passes again on the routed slice | 2.03%, worst 11.2 um; passes again on the routed top | sp-3711b04; own-09ed742 |
| static IR drop | 3% per rail, split 1.0% slice and 2.0% top | 0.39% (2.5 mV) | 1.78% (11.2 mV) with the slices' own power; own IR split passes | signoff-09ed742; own-09ed742 |
| power at SS | - | 24.1 mW, 20.8 mW of it counted to the three SRAMs | 123.7 mW with the four slices | signoff-09ed742 |
| coverage | 90% of lines and branches | 100% | 100% | signoff-09ed742 |
| mutants | 26 of 30, and 14 of 20 in control | 93.3%, control 95% | 93.3%, control 95% | signoff-09ed742 |
| global-route overflow | none | 0 | 0 | pd-2d123d8 |
| routing | no marker | 0 | **1,641** router markers at the strip's west edge | signoff-09ed742 |
| DRC | clean | clean | **281** markers, 78 of them the M7 straps' width | signoff-09ed742 |
| LVS (traced, the kit has no deck) | clean | clean | **106** shorts at the strip's west edge | signoff-09ed742 |
| antennas | clean | the kit has no antenna rules | the kit has no antenna rules | signoff-09ed742 |
| port buffers | a buffer at every port | inputs buffered; **131** outputs driven from logic | inputs buffered; **7** scan outputs driven from flops | signoff-09ed742 |
| clock tree | H to the slice pins | latency 234 ps, skew 94 ps; **81 ps** clock slew at TT on 19 pins (at most 60) | latency 557 ps, skew 186 ps; **70 ps** clock slew at TT on 17 pins | signoff-09ed742 |
| scan | chains shifted through | 4 chains of 736 flops, pass on the routed slice | 5 chains, 4,155 flops, pass on the routed top | own-09ed742 |

Closed: the specification, the protocol models, the reference model, the RTL of every unit (frozen), both testbenches with every review case, the constraints of both modes, scan chains and their shift simulation, spares, both clock trees, routing and GDS of both levels, `make signoff` from a clean checkout, and a whole sign-off run of each level. The slice now routes clean and passes routing, DRC, LVS, IR and signal slew, since its three SRAMs stand in one row along the south edge (runs/route_first.rst). The top passes IR with its new grid (runs/ir_top.rst), structure with its reserved port bits listed, and signal slew and capacitance.

Open, each in signoff/pending: the slice's one hold endpoint, its clock slew and its output buffers; the top's routing, DRC and LVS shorts at the strip's west edge, where the denser grid left too few tracks, and its M7 straps, which break the deck's maximum width; the top's setup and hold, its clock slew and seven scan outputs; flat timing into slice 1 and out of the slices; the figures to record with the next whole run. The commits after 09ed742 buffer the slice's outputs in its ECO stage: at 499b050 the 193 buffers routed to no marker, but that run's VT swaps were all taken back by a rule that wanted 5 ps of hold, and the slice stayed at -7.8 ps (pd-499b050). The rule now takes back a round only when hold turns negative. Neither change has been through sign-off yet. The ECO stage's timing repair with new buffers stays off, because its router crashed on the old floorplan (runs/route_first.rst). Known weaknesses of the flow: the top's sign-off times hold against the slice views, which give only each output's latest clock path, so hold out of the slices rests on the flat timing; the views carry no OCV on their inputs, so the top's flow keeps 40 ps of setup margin instead.

## Tools

The project needs the `signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur with a C compiler for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, lint, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement with its gate, floorplan and spare checks, and `signoff run --early` at both levels |
| `make model` | the Murphi protocol models and their counterexample variants (outside CI) |
| `make place-slice`, `make place-top` | the flow to placement; `cts-`, `route-` and `final-` follow |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and the project's own checks |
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
