# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

The design is **not signed off**. Both levels are synthesized, placed, through the clock tree and globally routed with no overflow, and detailed routing is being brought up. The figures below come from commit b6484e0 (run `ci-b6484e0`, a clean build of `make ci`) unless the table says otherwise. runs/runs.rst lists every run.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock `clk` | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | WNS +33 ps placed, +2 ps at global route | WNS -3 ps placed, -154 ps at global route, all on the flow's free `scan_en` | ci-b6484e0; pd-40f35b6; pd-1243a42 |
| clock `fab_clk` | 400 MHz, asynchronous | - | met at placement | pd-40f35b6 |
| hold at FF | 8 ps uncertainty | +10 ps after the tree | +10 ps after the tree | pd-1243a42 |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | ci-b6484e0 |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | ci-b6484e0 |
| cells | slice about 22,000, top 14,000 of its own | 17,845 synthesized (`ROWS` = 128, 19% below at the bound) | 19,914 synthesized | ci-b6484e0 |
| slice utilization | 52% | 52.0% placed | - | ci-b6484e0 |
| outline | rectangle; top 3:2, channels at most 12 um | 97.1 x 74.0 um | 245.6 x 163.6 um, channels 11.99 and 10.8 um | ci-b6484e0; pd-6df7c9f |
| SLVT share | at most 35% of cells | 5.3% | 3.9% (4.5% over the die) | ci-b6484e0; own-8274805 |
| spares | 2% of cell area, every type within 15 um | 2.03%, worst 11.6 um | 2.03%, worst 11.2 um | sp-3711b04 |
| static IR drop | 3% per rail, split 1.0% slice and 2.0% top | open | open | - |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | ci-b6484e0 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | ci-b6484e0 |
| global-route overflow | none | 0 | 0 | pd-1243a42 |
| routing, DRC, LVS, antennas | clean | open: 232 router violations at iteration 12, run stopped while still converging | open | pd-1243a42 |
| clock tree | H to the slice pins | 224 to 305 ps at the flops | 226 ps at the four slice pins (0.7 ps skew), strip port registers 31 ps of skew | pd-1243a42 |

Closed: the specification, the protocol models, the reference model, the RTL of every unit, both testbenches with every review case, the constraints of both modes, and the flow through placement and the clock tree of the slice. Open: routing, GDS and a whole `signoff run` of each level, the flat timing across the hierarchy on routed netlists, the IR split, and RTL freeze. signoff/pending will list each miss once the first whole runs exist.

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
