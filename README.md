# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

The design is **not signed off**. Both levels have been taken to GDS and through a whole `signoff run`: **SIGNOFF OPEN** at both (slice run `signoff-2aaf00b`, top run `signoff-02efadc`), every failing check listed in signoff/pending. Figures come from the runs the table names; a run is named by its kind and the commit whose files it was made from, and runs/runs.rst lists every run. `signoff-efff2c9` and `signoff-b0727bf` are the first whole runs of slice and top, with the same timing, routing, DRC and LVS figures as the reruns; `own-b0727bf` and `own-b35949f` are the project's own checks on their outputs.

**RTL freeze** is declared at commit 1a942de, whose RTL every run since was built from. A later RTL change needs a reason from a report, a review or a failing test.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock `clk`, setup at SS | 800 MHz (1.25 ns), 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | **-72.7 ps** (202 of 6,137 endpoints, TNS -4.43 ns) | +7.0 ps, with the slices as their Liberty views | signoff-efff2c9; signoff-b0727bf |
| clock `fab_clk` | 400 MHz, asynchronous | - | met (in the +7.0 ps) | signoff-b0727bf |
| hold, every corner | 8 ps uncertainty | +4.5 ps | +1.8 ps | signoff-efff2c9; signoff-b0727bf |
| flat timing across the levels | setup and hold met | - | **-95.9 ps** setup at SS (top register to slice 1's context SRAM); **-65.4 ps** hold at FF (slice 3 to the top's placement output registers), which the top's own run, on the slice views, does not see | own-b0727bf |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | signoff-efff2c9; signoff-b0727bf |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | signoff-efff2c9; signoff-b0727bf |
| cells | slice about 22,000, top 14,000 of its own | 17,842 synthesized (`ROWS` = 128), 20,105 placed | 19,907 synthesized, 23,219 placed | signoff-efff2c9; signoff-b0727bf |
| slice utilization | 52% | 52.0% placed; 56.2% after the tree and repair | - | ci-b6484e0; signoff-efff2c9 |
| outline | rectangle; top 3:2, channels at most 12 um | die 97.1 x 74.0 um, core 92.8 x 69.7 um | die 246.4 x 164.2 um, core 242.1 x 159.8 um, channels 11.99 and 10.8 um | signoff-efff2c9; signoff-b0727bf |
| SLVT share | at most 35% of cells | 4.6% | 2.6%; 4.2% over the die's 103,639 cells | own-b35949f |
| spares | 2% of cell area, every type within 15 um | 2.03%, worst 11.6 um (11.58 um again on the routed slice) | 2.03%, worst 11.2 um | sp-3711b04; own-b0727bf |
| static IR drop | 3% per rail, split 1.0% slice and 2.0% top | 0.55% (3.5 mV) | **11.4%** on VSS, 11.1% on VDD, with the slices' own power; own IR split: 11.9% in all on VSS | signoff-efff2c9; signoff-02efadc; own-02efadc |
| power at SS | - | 24.1 mW, 20.8 mW of it counted to the three SRAMs | 26.9 mW of its own; 123.3 mW with the four slices | signoff-efff2c9; signoff-b0727bf; signoff-02efadc |
| coverage | 90% of lines and branches | passed | passed | signoff-efff2c9; signoff-b0727bf |
| mutants | 26 of 30, and 14 of 20 in control | 93.3%, control 95% | 93.3%, control 95% | signoff-efff2c9; signoff-b0727bf |
| global-route overflow | none | 0 | 0 | pd-29b0119; pd-47fc14c |
| routing | no marker | **454** router markers, all in one 30 x 20 um area of `u_rows` | **23** markers in the strip | signoff-efff2c9; signoff-b0727bf |
| DRC | clean | **23** markers | **34** markers (on 85 of the 425 windows the deck drew) | signoff-efff2c9; signoff-b0727bf |
| LVS (traced, the kit has no deck) | clean | **42** shorts in the `u_rows` area | **4** shorts, one of them VDD to VSS | signoff-efff2c9; signoff-b0727bf |
| antennas | clean | the kit has no antenna rules | the kit has no antenna rules | signoff-efff2c9; signoff-b0727bf |
| clock tree | H to the slice pins | latency 249 ps, skew 82 ps; **73 ps** clock slew at TT on 27 pins (at most 60) | latency 449 ps, skew 105 ps; **110 ps** clock slew at TT on 44 pins | signoff-efff2c9; signoff-b0727bf |
| scan | chains shifted through | 4 chains of 736 flops, pass on the routed slice | 5 chains (4 of 1,017 to 1,020 flops on `clk`, 77 on `fab_clk`), pass on the routed top | own-b0727bf; own-b35949f |

Closed: the specification, the protocol models, the reference model, the RTL of every unit (frozen), both testbenches with every review case, the constraints of both modes, scan chains and their shift simulation, spares, both clock trees, routing and GDS of both levels, and a whole sign-off run of each. Open, each in signoff/pending or above: the slice's routing in one crowded area of `u_rows` and its setup; the top's IR drop (11.4%, against a 2% share); signal and clock slew at both levels; buffers on both levels' inputs; the top's constant outputs and unread inputs, not yet traced to the interface's reserved fields; the flat timing across the levels (hold out of slice 3 and setup into slice 1); the top's routing, DRC and LVS shorts in the strip. The ECO stage only times the routed database for now: its repair made the router crash (runs/route_first.rst). `make signoff` has not yet been run end to end from a clean checkout; run now, it would stop at the flat timing and the IR split, which fail. Known weaknesses of the flow: with repair on, the ECO stage would lose the router's patches on nets it leaves alone; the top's ECO and final stages read hold at FF differently on the same routed database (-38 ps against +2 ps, sign-off +1.8 ps); and helper scripts that stages source (fanout_tree.tcl, report.tcl, clock_report.tcl) are not in the stage signatures, so a change to one alone redoes no stage.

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
