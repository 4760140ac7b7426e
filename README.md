# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

The slice is **signed off**: a whole `signoff run signoff/rre_slice.toml` gave **SIGNOFF PASS** in both modes at SS, TT and FF (run `signoff-caec10e`, on the slice built from the files of commit cd2a309 and its ECO stage, run `pd-cd2a309`). The top is **not signed off**: its whole run (signoff-13e4e5b) fails on the items that signoff/pending lists, and flat timing across the levels (own-13e4e5b) is given below. These runs were made in the project's own build folder, not yet by `make signoff` from a clean checkout; the last run of that kind is `signoff-09ed742`. A run is named by its kind and the commit whose files it was made from, and runs/runs.rst lists every run.

**RTL freeze** is declared at commit 1a942de. One RTL change came after it, at 2ee73de: each slice registers the four settings where they enter it, because flat timing in run own-09ed742 failed by 90.4 ps on the one-cycle path from the top's registers into slice 1's context SRAM. The outline of the slice stayed as frozen.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock `clk`, setup at SS | 800 MHz (1.25 ns), 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | +17.3 ps; +388 ps TT, +550 ps FF | met at SS, TT and FF (the first run's -19.6 ps cleared) | signoff-caec10e; signoff-13e4e5b |
| clock `fab_clk` | 400 MHz, asynchronous | - | met | signoff-13e4e5b |
| hold, every corner | 8 ps uncertainty | +8.4 ps at FF, +15.5 ps TT, +21.0 ps SS | **-0.9 ps** at FF on 2 of 9,425 endpoints (a scan path in `u_xbar`); met at SS and TT | signoff-caec10e; signoff-13e4e5b |
| scan shift, 10 ns, `scan_en` timed | tester 4 ns each way | setup +4.95 ns (`scan_en` to a clock gate) | setup met; hold **-0.9 ps** at FF as in func | signoff-caec10e; signoff-13e4e5b |
| flat timing across the levels | setup and hold met | - | setup +17.3 ps SS, +285.7 ps FF; hold +22.6 ps SS, **-0.9 ps** FF (the same `u_xbar` scan path); out of the slices +72.7 ps SS, +0.6 ps FF (was -90.4 ps setup and -46.3 ps hold) | own-13e4e5b |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | signoff-caec10e; signoff-09ed742 |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | signoff-caec10e; signoff-09ed742 |
| cells | slice about 22,000, top 14,000 of its own | 17,918 synthesized, 19,953 placed | 27,214 placed | signoff-caec10e; pd-cd2a309 |
| slice utilization | 52% | 52.2% of the frozen core at floorplan; 56.1% routed | - | pd-cd2a309; signoff-caec10e |
| outline | rectangle; top 3:2, channels at most 12 um; goals 7,200 and 44,000 um2 | die 97.1 x 74.0 um (7,187 um2) | die 256.6 x 170.9 um (43,857 um2), strip 46 um | signoff-caec10e; pd-cd2a309 |
| SLVT share | at most 35% of cells | 4.7% | 2.3% | pd-cd2a309 |
| static IR drop | 3% per rail, split 1.0% slice and 2.0% top | 0.62% (3.9 mV) | **2.58%** on VDD (16.3 mV) at `u_reissue_stage1`, over the top's 2.0%; VSS within | signoff-caec10e; signoff-13e4e5b |
| power at SS | - | 24.2 mW, 20.8 mW of it the three SRAMs | 123.7 mW with the four slices | signoff-caec10e; signoff-13e4e5b |
| coverage | 90% of lines and branches | 100% | 100% | signoff-caec10e; signoff-13e4e5b |
| mutants | 26 of 30, and 14 of 20 in control | 96.7%, control 95% | 96.7%, control 100% | signoff-caec10e; bench-f7ac29e |
| global-route overflow | none | 0 | 0 | pd-cd2a309 |
| routing | no marker | 0 (24 router passes) | 0 (7 router passes) | signoff-caec10e; signoff-13e4e5b |
| DRC | clean | clean | **77** markers of M5 bends and spacing at one spot over slice 0; the M7 width markers are gone | signoff-caec10e; signoff-13e4e5b |
| LVS (traced, the kit has no deck) | clean | clean | **1** short: VDD, VSS and the nets into `u_slice3/scan_in[2]` and `u_slice1/cfg_max_reissue[0]` | signoff-caec10e; signoff-13e4e5b |
| antennas | clean | the kit has no antenna rules | the kit has no antenna rules | signoff-caec10e |
| port buffers | a buffer at every port | pass | pass | signoff-caec10e; signoff-13e4e5b |
| clock tree | slew at most 60 ps at TT; port registers within 62.5 ps of the mean | latency 246 ps, skew 72 ps, slew 56.7 ps | H balanced, strip flops at 400 ps; **74.1 ps** slew at TT on 7 of 4,180 pins; one spare flop **75 ps** from the port registers' mean (at most 62.5) | signoff-caec10e; signoff-13e4e5b |
| B stepping | signed off at A's targets | patched RTL: bench, coverage 100%, mutants 96.7%; ECO not signed off | not run | bench-b-d2d9c8a; runs/b_reach.rst |

Closed: the specification, the protocol models, the reference model, the RTL of every unit, both testbenches with every review case and bench runs that write each setting in mid-traffic, the constraints of both modes (the shift mode now times `scan_en` against the tester's budgets), scan chains and their shift simulation, spares, both clock trees, routing to no marker at both levels, and the slice's sign-off. The slice's fixes: output buffers at placement, its SRAMs' clock pins on buffers of their own (clock slew from 81.1 to 56.7 ps), and ECO repair of setup and hold with delay cells (runs/closure_second.rst). The top's strip is 46 um wide and routes to no marker where the first one left 1,641; its M7 straps are of legal width; its H is balanced against the strip, which took the strip's flops from 594 to 400 ps (runs/closure_second.rst, doc/plan.rst). The B stepping's RTL, its reach in A's routed slice (runs/b_reach.rst), the ECO scripts, the layer compare, the spare maps, the hand-off views with their check, and the integration notes (doc/integration.rst) are written.

Open, each in signoff/pending with its figure and cause: the top's hold of -0.9 ps at FF on two scan paths in `u_xbar`, left because the top's ECO repair is off (its router stops with DRT-1231 on two scan pins, runs/closure_second.rst); 74.1 ps of clock slew on 7 top pins and one spare flop 75 ps from the port registers' mean; 2.58% of static drop on VDD at the north staging SRAM, against the top's 2.0%; one LVS short where the top's wires meet two slice pins; 77 DRC markers of M5 at one spot over slice 0 and the top's figures to record. The B stepping is not signed off: its ECO was developed on the previous A slice, where the patch missed setup by 348 ps and left one router short, and it has not been run on this slice. `make signoff` does not yet build or sign off B. A bench run finds that at `SWEEP_WAIT` 0 a row takes 5 cycles against the 4 the interface gives (tb/runs.md). CI passed in 27 minutes 45 seconds (ci-d2d9c8a), over its 20-minute aim.

## Tools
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
