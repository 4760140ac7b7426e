# Wanaka-RRE

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. RDMA read responses arrive as 64-byte segments, sprayed over up to 64 paths and out of order. Each request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address, duplicates and stale segments are flagged, a request completes when every segment has arrived, and a deadline sweep sends the missing ranges back for reissue. The block is built in ASAP7 at 800 MHz as one slice master (`rre_slice`), hardened and placed four times, under a top level (`rre_top`) that holds the ingress crossbar, the allocator, the completion and reissue merges and the AHB-Lite registers.

![Placed top level: the west strip of top logic beside its pins, and the four slices in two rows](runs/rre_top_place.png)

A 1 GHz speed grade of the same function, pins and pin order (`rre_slice_1g` and `rre_top_1g`, C's function with `clk` at 1.0 ns) is built from its own RTL and constraints beside the released steppings. Its RTL is frozen apart from the repair below, both its levels are **signed off** after the repair, flat timing across them is met, and it has no release.

The specification is in doc/: [the plan](doc/plan.rst) (architecture, pipeline, floorplan and clocking), [the interface](doc/interface.rst) (ports, registers, resets and every case where requests meet), [the design review](doc/design_review.rst) and [the protocol models](doc/models.rst).

## Status

**Repair of the quarantine start and of C's stop at `SWEEP_WAIT` 0.** Two faults were found at the ports after release 1.2. In every stepping and in the grade a write of `QUARANTINE` after a done or aborted record was taken moved the end of the quarantine that the take had started, and in C and the grade the sweep stopped S3 to S5 at `SWEEP_WAIT` 0 for a row that it then skipped, so a descriptor could take 15 cycles against the bound of 9. The slice now writes the quarantine end when the record is taken, from the time base and `QUARANTINE` of that cycle, and in C and the grade the sweep stops the pipeline only for a cycle in which it reads (commit bc09fbc, runs/repair.rst). Both benches test each fault, and each test fails on release 1.2's RTL and passes on the repaired RTL at all eight levels (tb/runs.md). The change is to the slice's RTL, so every level was built again from an empty build folder: A from synthesis, B's metal-only ECO on A's new finals, C's slice on every layer from its RTL, and the grade from synthesis.

| level | sign-off of the repaired design | run |
|---|---|---|
| `rre_slice` | **SIGNOFF PASS**; setup +20.1 ps SS, hold +4.3 ps FF, clock slew 44.2 ps, IR 0.65%, 24.2 mW, 21,024 cells, 57.1% | repair-0006176 |
| `rre_top` | **SIGNOFF PASS**; setup +56.5 ps SS, hold +10.8 ps FF, clock slew 59.1 ps, IR 1.86% VDD, 123.9 mW, 28,836 cells (1,610 of them delay cells of the ECO) | repair2-aeec702 |
| `rre_slice_b` | **SIGNOFF PASS**; setup +0.5 ps SS, hold +2.4 ps FF, clock slew 44.6 ps, IR 0.65%, 76 spares rewired, among them a tap inverter at the driver of `u_range/_0947_` | repair2-886f861 |
| `rre_top_b` | **SIGNOFF PASS**; setup +55.9 ps SS, hold +10.8 ps FF, mutants 93.3% and control 100% | repair2-886f861 |
| `rre_slice_c` | **SIGNOFF PASS**, built on every layer with A's floorplan, pins and outline; setup +22.2 ps SS, hold +8.9 ps FF, clock slew 27.3 ps, IR 0.84%, 24.2 mW, 20,989 cells, 56.9% | repair3-b0d3455 |
| `rre_top_c` | **SIGNOFF PASS**, A's top layout with four C slices; setup +60.2 ps SS, hold +10.8 ps FF, clock slew 59.1 ps, IR 1.86% VDD, 123.8 mW; flat timing of C met (setup +22.2 ps SS, hold +1.9 ps FF, run flat-c-b0d3455) | repair3-b0d3455 |
| `rre_slice_1g` | **SIGNOFF PASS**; setup +4.9 ps SS, hold +8.4 ps FF, its scan inputs timed for hold from 40 ps | repair3-1g-01b4cbd |
| `rre_top_1g` | **SIGNOFF PASS**; setup +16.8 ps SS, hold +8.9 ps FF; its ECO times the scan inputs into the slices at 550 ps; flat timing across the grade met (setup +4.9 ps SS, hold +7.8 ps FF, run flat-1g-01b4cbd) | repair3-1g-01b4cbd |

A second pass mended the first rebuild's misses at their causes (runs/repair.rst, Second pass). A's top ECO now runs with repair on: it balances the slices' clocks against the top's registers, repairs hold with delay cells to 17 ps and keeps 40 ps of setup against the slice views, which the scan inputs into the slices need because the views read them about 55 ps better than flat timing does. B's ECO reads a net that a weak gate drives over a long span through a tap inverter at the driver, which mends B's slew. A's own checks pass on the new top (scan shift through every chain, SLVT share 4.1% and 2.3%, the IR split, spare distance at both levels and the floorplan check, each failing on its bad input as it should, run own-aeec702). Flat timing meets setup and hold at SS and FF for A (setup +4.2 ps SS, hold +2.7 ps FF, run flat-aeec702) and for B (+0.5 ps, +4.4 ps, run flat-886f861). The layer compare of A against B passes at both levels: no front-end layer differs, 9 interconnect layers do inside the slices, and nothing differs outside them (run compare-886f861), so B stays metal-only. The grade's top signs off again with its ECO timing the scan inputs into the slices at 550 ps, and flat timing across the grade then missed setup by 1.3 ps, where the first rebuild missed by 41.5 ps, which the third pass below closes (runs repair2-1g-886f861, flat-1g-886f861). What is still open stands in signoff/pending.

A third pass (runs/repair.rst, Third pass) builds C's slice on every layer, because its repaired patch needs more NAND2 and NOR2 spares than B's slice leaves and the metal-only rule binds B alone. C's slice keeps A's floorplan, pins, outline and LEF, takes the grade's clock tree and ECO scripts, and moves each SRAM clock buffer to within 2 um of a strap that reaches its row, which took its static drop from 1.09% to 0.84%. C's top is A's top with four C slices and signs off, flat timing of C meets setup and hold at SS and FF, and C's own checks pass (scan shift through its chains, SLVT share 3.9% and 2.3%, the IR split at 2.70%, run own-c-b0d3455). The grade slice's scan inputs are timed for hold from 40 ps, the least delay over the top's route, so that the slice no longer pads their paths to the chain heads with hold buffers. CI passes in a clean clone with an empty HOME in 18 minutes 13 seconds (ci-48abefd).

Release 1.2, below, is the last release. It was made before the repair and carries both faults, and the tables further down give its figures. No release of the repaired design has been made.

**Release 1.2** (before the repair). Its GDS builds as a mask of drawing layers alone: every pin of every level lies on its metal's drawing datatype as well as on the pin datatype, every join between the top's wires and a slice's lies on drawing metal, and each cell is in the top's GDS once (runs/mask_gds.rst, design review LT24 and LT26). Only the stream step changed from release 1.1, so every level's routed database, netlist, DEF and SPEF is release 1.1's. A clean checkout of 4605d34 beside the locked limits, with an empty build folder and the pinned thread counts, ran `make -j2 release` in one go: `make signoff`, `make signoff-b` and `make signoff-c` with `--release`, so `signoff run --release` on all six levels, every own check, flat timing of A, B and C and the layer compares of A against B and B against C, then the DRC of the windows that sign-off's draws left, the pin count and its bad input, the layer compares against release 1.1, the digests of the finals against release 1.1's, and the hand-off views of all three steppings (run release-4605d34). It took 3 h 43 min and passed throughout: **SIGNOFF PASS** with `--release` for `rre_slice`, `rre_top`, `rre_slice_b`, `rre_top_b`, `rre_slice_c` and `rre_top_c`, B's and C's `[frozen]` tables holding against the new finals, every own check, and every figure in the table below. Each level's final database, netlist, DEF and SPEF came out byte for byte as in the build of release 1.1's flow (build11-aa13a09). No pin of any level and no join between the top and a slice rests on the pin datatype alone, where release 1.1's top had 1,618 such joins, and the compare against release 1.1 shows pin shapes added on M4 and M5 drawing and nothing else.

| release | flow, RTL, constraints and configuration of | run | recorded in |
|---|---|---|---|
| 1.0 | a8b354a | release-a8b354a | b61502b |
| 1.1 | 8e7e60f (the build started at 53ce459, which differs only in records) | release-8e7e60f, with cover-3b64079 and handoff-b4b59f8 on its build | b4b59f8, aa13a09 |
| 1.2 | 4605d34 | release-4605d34, with mut-588f063 for the top bench after it | e17c8e9 |

Tags `v1.0` and `v1.1` do not reach a clone of this repository, so this table is what names each release.

Sign-off's DRC checks a draw of each level's windows (36 of the slice's 80, 94 of the top's 468), and no practicable number of `--seed` draws reaches every window, so that item stays open as a `tool:` row in signoff/pending. The project's own check stands in for the windows left (`make check-drc-cover`, runs/drc_windows.rst).

A run is named by its kind and the commit whose files it was made from, and runs/runs.rst lists every run.

**1 GHz grade.** Its RTL was frozen at commit **27b4cfa** and changed after that only by the repair above. The slice's die is 100.440 by 76.410 um and the top's 263.196 by 175.230 um (doc/plan.rst, Speed grade at 1 GHz). The closure (runs/grade_closure.rst) rebuilt the slice's gated clock trees from sink clusters, gave the grade its own ECO stage whose swap rounds are judged by their own change to hold, whose repair loads the routed guides (the cause of `RSZ-0074`) and whose last step checks the routed die as a whole, dropped the flow's false timing of `scan_en` across the two clocks, put the top's M6 and M7 straps every 2.16 um, and turned on hold repair with delay cells at the top. For flat timing the slice's scan pins carry the top's 500 ps scan budget and each chain's route across the top, and the top's ECO balances the slices' clocks against its own registers on extracted parasitics and repairs hold to 17 ps. Rebuilt after the repair, the slice's ECO also takes the clock buffers above its latest port register one Vt faster, because `u_merge/hold_row[14]_reg`, a chain head behind the merge's hold gate, came 52.2 ps after the port registers' mean against 50 (runs/repair.rst). The top's ECO, A's script since the second pass, times the scan inputs that enter a slice at 550 ps in place of the SDC's 500, because flat timing read them up to 64 ps worse than the slice views, and its repair buffers them to that. The slice's scan inputs are timed for hold from 40 ps, the least delay over the top's route to them, in both modes, so the slice no longer pads their paths to the chain heads with hold buffers. With 0 ps, flat timing missed setup at SS by 1.3 ps from `scan_in[7]` into slice 1's chain head through 238 ps inside the slice (flat-1g-886f861). `rre_slice_1g` is **SIGNOFF PASS** in both modes at every corner, and so is `rre_top_1g` (run repair3-1g-01b4cbd for both), each with its row in runs/signoff.csv. Flat timing across the grade's levels meets setup and hold at SS and FF: setup +4.9 ps at SS, the slice's own worst path, and +34.7 ps on the paths into the slices, hold +7.8 ps at FF (own check, run flat-1g-01b4cbd, runs/repair.rst, Third pass). The grade's hand-off views were written again from these sign-off runs and pass their check, which fails on its two bad copies (views-1g-8c7381d). Its window DRC, spare maps and GDS checks were made on the builds before the repair (views-1g-58b1018, cover-1g-58b1018) and have not been made again, and release 2.0 has not been run.

| target | limit | 1 GHz slice | 1 GHz top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, both modes, every corner | PASS, both modes, every corner | repair3-1g-01b4cbd |
| clock `clk`, setup | 1.0 ns at SS, 5% OCV, 35 ps uncertainty | +4.9 ps SS, +63.4 ps TT, +80.8 ps FF | +16.8 ps SS, +97.1 ps TT, +138.3 ps FF | repair3-1g-01b4cbd |
| hold, every corner | 8 ps uncertainty | +8.4 ps FF, +14.3 ps TT, +14.9 ps SS | +8.9 ps FF, +17.4 ps TT, +30.1 ps SS | repair3-1g-01b4cbd |
| flat timing across the levels | setup and hold met | - | met: setup +4.9 ps SS (+34.7 ps into the slices), +140.9 ps FF; hold +30.1 ps SS, +7.8 ps FF | flat-1g-01b4cbd |
| descriptor rate | 4.0 G/s (1.0 per slice) | 1.0 G/s | 4.0 G/s | repair3-1g-01b4cbd |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles, 9 at `SWEEP_WAIT` 0 with the sweep beside a stream | repair3-1g-01b4cbd |
| cells | slice 44,000 planned, top 28,000 | 20,083 synthesized, 23,093 placed | 20,095 synthesized, 29,492 placed | repair3-1g-01b4cbd |
| die | slice at most 7,700 um2, top at most 46,200 um2 | 100.440 x 76.410 um, 7,674.6 um2 | 263.196 x 175.230 um, 46,119.8 um2 | repair3-1g-01b4cbd |
| slice utilization | 52% | 52.0% of the frozen core with its spares, 56.8% routed | - | repair3-1g-01b4cbd |
| SLVT share | at most 35% | 7.8% | 4.1%, 6.9% over the die (checks/slvt_share.py on sign-off's netlists) | repair3-1g-01b4cbd |
| static IR drop (estimate, typical-only SRAM model) | 1.0% slice, 2.0% top, each SRAM analysed at about 8.6 mW (3.125 mW added to its model's own at 1 GHz) | 0.62% VSS, 0.57% VDD | 1.92% VDD, 1.84% VSS | repair3-1g-01b4cbd |
| power at SS (estimate) | - | 30.6 mW | 156.1 mW with the four slices | repair3-1g-01b4cbd |
| clock tree | slew at most 60 ps at TT | 30.7 ps; 247 ps insertion, 70 ps skew at SS | 24.5 ps; 422 ps insertion, 103 ps skew | repair3-1g-01b4cbd |
| coverage | 90% of lines and branches | 100% | 100% | repair3-1g-01b4cbd |
| mutants | 26 of 30, and 14 of 20 in control | 96.7%, control 95% | 93.3%, control 100% | repair3-1g-01b4cbd (survivors in tb/runs.md) |
| routing, DRC, LVS | clean | 0 markers; DRC and LVS pass | 0 markers; DRC and LVS pass | repair3-1g-01b4cbd |
| spares | 2%, each type within 15 um | 50 clusters, 2.0%, worst 10.8 um (make GRADE=1g check-spares-slice), before the repair | 96 clusters, worst 11.3 um (make GRADE=1g check-spares-top), before the repair | close2-1g-5191a71, close3-1g-58b1018 |
| DRC of the windows that sign-off's draws left (own check standing in for an open sign-off item) | every window checked on the drawing datatypes, no rule beyond a stock block's; latch-up over the whole die | before the repair: the 52 of 88 windows that the run's draw left, no marker outside the stock rules; latch-up met | before the repair: the 388 of 486, the same | cover-1g-58b1018 |
| GDS as a mask of drawing layers reads it | every pin and every join between levels on drawing metal, each cell once, no shape twice | before the repair: every pin on drawing metal, no shape twice | before the repair: every pin and every join to a slice on drawing metal, 180 cells, no shape twice | views-1g-58b1018 |

**RTL freeze** of A is declared at commit 1a942de. One RTL change came after it, at 2ee73de: each slice registers the four settings where they enter it, because flat timing in run own-09ed742 failed by 90.4 ps on the one-cycle path from the top's registers into slice 1's context SRAM. The outline of the slice stayed as frozen.

Release 1.2's figures, before the repair:

| target | limit | A slice | A top | B slice | B top | C slice | C top | run |
|---|---|---|---|---|---|---|---|---|
| clock `clk`, setup | 800 MHz (1.25 ns), 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | +17.3 ps SS, +388 ps TT, +550 ps FF | +57.1 ps SS, +219 ps TT, +308 ps FF | +11.5 ps SS, +386 ps TT, +548 ps FF | as A | +6.6 ps SS, +375 ps TT, +549 ps FF | as A | release-4605d34 |
| clock `fab_clk` | 400 MHz, asynchronous | - | met | - | met | - | met | release-4605d34 |
| hold, every corner | 8 ps uncertainty | +8.4 ps FF, +15.5 ps TT, +21.0 ps SS | +3.7 ps FF, +12.0 ps TT, +23.0 ps SS | +8.4 ps FF, +15.1 ps TT, +20.8 ps SS | as A | +8.4 ps FF, +16.0 ps TT, +21.8 ps SS | as A | release-4605d34 |
| scan shift, 10 ns, `scan_en` timed | tester 4 ns each way | setup +4.95 ns | setup +0.61 ns; hold +3.7 ps | setup +4.95 ns | as A | setup +4.95 ns | as A | release-4605d34 |
| flat timing across the levels | setup and hold met | - | setup +17.3 ps SS, +304.9 ps FF; hold +23.0 ps SS, +1.0 ps FF (out of slice 3, after the ECO's faster-Vt swaps) | - | setup +11.5 ps SS, +303.9 ps FF; hold +23.0 ps SS, +1.0 ps FF | - | setup +6.6 ps SS, +303.5 ps FF; hold +23.0 ps SS, +0.7 ps FF | release-4605d34 |
| descriptor rate | 3.2 G/s (0.8 per slice) | 0.8 G/s | 3.2 G/s | 0.8 G/s | 3.2 G/s | 0.8 G/s | 3.2 G/s | release-4605d34 |
| latency, descriptor to placement | at most 9 cycles | 4 cycles inside the slice | 7 cycles | 4 cycles | 7 cycles | 4 cycles | 7 cycles | release-4605d34 |
| cells | slice about 22,000, top 14,000 of its own (locked 28,000) | 17,918 synthesized, 19,953 placed | 19,907 synthesized, 27,196 placed | 18,085 synthesized; A's 19,953 placed, 84 spares rewired | as A | 18,136 synthesized; A's 19,953 placed, 19 more spares rewired | as A | release-4605d34 |
| metal-only respin | no cell moved, added or removed | - | - | 0 moved, 0 removed, 208 nets rerouted on M1 to M5 | 0 changes on every layer | 0 moved, 0 removed, 65 nets rerouted on M1 to M5 (against B) | 0 changes on every layer | release-4605d34 |
| layer compare with the previous stepping | no front-end layer differs | - | - | 0 front-end, 9 interconnect layers differ (M1 to M5, V1 to V4) | 0 front-end; the same 9 interconnect layers, inside the slices only | B against C: 0 front-end, the same 9 interconnect layers | B against C: 0 front-end; nothing differs outside the slices | release-4605d34 |
| slice utilization | 52% | 52.2% of the frozen core at floorplan; 56.1% routed | - | as A | - | as A | - | pd-d2398d9; release-4605d34 |
| outline | rectangle; top 3:2, channels at most 12 um; goals 7,200 and 44,000 um2 | die 97.1 x 74.0 um (7,187 um2) | die 256.6 x 170.9 um (43,857 um2), strip 46 um | as A | as A | as A | as A | release-4605d34 |
| SLVT share | at most 35% of cells | 4.7% | 2.4% | as A | as A | as A | as A | release-4605d34 |
| static IR drop (estimate, typical-only SRAM model) | 3% per rail at 2.5 mW per SRAM, split 1.0% slice and 2.0% top, with each SRAM analysed at about 6.9 mW (2.5 mW added to its model's own) | 0.62% (3.9 mV) | 1.86% VDD (11.7 mV), 1.74% VSS, at the strip's SRAMs | 0.62% | 1.86% VDD, 1.74% VSS | 0.62% | 1.86% VDD, 1.74% VSS | signoff-6aa15d5; release-4605d34 |
| power at SS (estimate) | - | 24.2 mW, 20.8 mW of it the three SRAMs | 123.7 mW with the four slices | 24.2 mW | 123.7 mW | 24.2 mW | 123.7 mW | release-4605d34 |
| coverage | 90% of lines and branches | 100% | 100% | 100% | 100% | 100% | 100% | release-4605d34 |
| mutants | 26 of 30, and 14 of 20 in control | 96.7%, control 95% | 90.0%, control 95% | 96.7%, control 100% (95% in mutb-b570890, survivor 106) | 86.7%, control 95% | 96.7%, control 95% | 86.7%, control 95% | release-4605d34 (survivors in tb/runs.md); a mutant whose proof does not finish within sign-off's time counts as a survivor, so a figure can move between runs of the same files |
| global-route overflow | none | 0 | 0 | - | - | - | - | pd-d2398d9 |
| routing | no marker | 0 (24 router passes) | 0 (8 router passes) | 0 (4 ECO router passes) | 0 | 0 (5 ECO router passes) | 0 | release-4605d34 |
| DRC | no class beyond a stock block's | clean | clean | clean | clean | clean | clean | release-4605d34 |
| DRC of the windows that sign-off's draws left (own check standing in for an open sign-off item) | every window checked on the drawing datatypes, no rule beyond a stock block's; latch-up over the whole die | the 44 of 80 windows that the release's draw left, no marker outside the stock rules; latch-up met | the 374 of 468 windows that the release's draw left, no marker outside the stock rules and no `M5.S.2` at the pin joins; latch-up met | the 44 of 80, the same | the 374 of 468, the same | the 44 of 80, the same | the 374 of 468, the same | release-4605d34 |
| GDS as a mask of drawing layers reads it | every pin and every join between levels on drawing metal, each cell once, no shape twice | 440 pins on drawing metal; no shape twice | 1,420 own pins on drawing metal; 1,580 M4 and 180 M5 joins to the slices on drawing metal; 143 cells, no shape twice | as A | as A | as A | as A | release-4605d34 (release 1.1's top: 1,618 joins through a pin shape alone, 10,262 shapes twice) |
| layer compare against release 1.1 | no front-end layer differs; only pin shapes added on drawing metal | 395 M4 and 11 M5 pin shapes added, nothing else differs | 2,674 M4 and 184 M5 pin shapes added, nothing else differs; without the slices the top's own 1,094 and 140 | as A | as A | as A | as A | release-4605d34 |
| final databases against release 1.1's | byte for byte | database, netlist, DEF and SPEF the same | the same | the same | the same | the same | the same | release-4605d34 against build11-aa13a09 |
| LVS (traced, the kit has no deck) | clean | clean | clean | clean | clean | clean | clean | release-4605d34 |
| antennas | clean | the kit has no antenna rules | the kit has no antenna rules | the kit has no antenna rules | the kit has no antenna rules | the kit has no antenna rules | the kit has no antenna rules | release-4605d34 |
| port buffers | a buffer at every port | pass | pass | pass | pass | pass | pass | release-4605d34 |
| clock tree | slew at most 60 ps at TT; port registers within 62.5 ps of the mean | slew 56.7 ps, latency 246 ps, skew 72 ps | slew 25.5 ps, latency 399 ps, port registers within 30.7 ps | slew 56.8 ps, latency 246 ps, skew 72 ps | as A | slew 56.8 ps, latency 246 ps, skew 73 ps | as A | release-4605d34 |
| spares | a later stepping starts from the map | 322 free | 588 free | 238 free; the covered logic no longer has a free NAND2, NOR2, inverter, AOI22 and OAI22 within 15 um everywhere | 588 free | 219 free; the covered logic up to 45.6, 49.3 and 56.7 um from a free NAND2, NOR2 and inverter, 16.3 um from an XNOR2 | 588 free | make spare-map on the build of signoff-b-94c2262 (doc/rre_slice_spares.csv, doc/rre_top_spares.csv); make spare-map SPARE_MAP_STEPPING=c on the build of signoff-c-65e57a9 |

Closed with the repair: the RTL change at every stepping and the grade, a test of each fault in both benches, the reference model's and the protocol models' quarantine rule, sign-off of A, B, C and the grade at both levels on levels built again, flat timing of A, B, C and the grade, the layer compare of A against B, C's own checks, C's spare maps and the hand-off views of C and the grade (runs/repair.rst).

Closed for release 1.2, before the repair: the specification, the protocol models, the reference model, the RTL of every unit, both testbenches with every review case and bench runs that write each setting in mid-traffic, the constraints of both modes (the shift mode times `scan_en` against the tester's budgets), scan chains and their shift simulation, spares, both clock trees, routing to no marker at both levels, and sign-off of both levels from a clean checkout (runs/closure_third.rst). The B stepping: its RTL as patches on A's, its benches, the ECO as scripted stages (cones proved by SAT, 49 gates on 84 spares, the touched nets rerouted by the whole slice's router to no marker), sign-off of both B levels, the layer compare and the spare maps after B (runs/b_eco.rst). The C stepping: its patch, the interface's C section, the reference model and both benches with `+stepping=c`, its reach in B's slice (runs/c_reach.rst), the ECO as the same scripted stages with the base stepping as a parameter, sign-off of both C levels, flat timing of C, the layer compare of B against C and the spare maps after C (runs/c_eco.rst). The hand-off views of all three steppings at both levels, with their check passing on each and failing on a copy that lacks a view or whose shift SDC reads only at SS (doc/integration.rst). The hand-off GDS as a mask of drawing layers reads it, with the pin count, the compare against release 1.1 and the DRC of the pin joins (runs/mask_gds.rst). The trace of the top's layer-compare counts and a compare of the top without its slices (runs/compare_trace.rst). Thread counts pinned per stage, and every stage, the GDS included, reruns on content. CI passes in a clean clone with an empty HOME in 6 minutes 56 seconds on an idle machine (ci-0a5cbdd), and in 16 minutes 29 seconds with the release run's build beside it (ci-4605d34).

Since release 1.2 the top bench's `reuse` and `expiry` runs hold three more cases that the release's mutant draw at the top left uncaught (survivors 9, 23 and 107 in tb/runs.md). Sign-off's bench, coverage and mutants checks on the top with these benches, run from a copy of its configuration without the `[[extra_bench]]` runs, as a release judges mutants, caught 29 of 30 (control 20 of 20); only survivor 12, explained there, is left (run mut-588f063). The release's own figures above are from the benches of 4605d34.

At the grade's top, survivor 12 of the repaired levels' draw (`u_slice3.u_ingress.entering_valid` without `accept`) is now caught as well. The top's `expiry` run keeps lane 3 full at `SWEEP_WAIT` 0, so that every slot that slice 3 loses shows at `desc3_ready`, and in C and the grade each such cycle must come with a row read seen at the ports. Sign-off's mutants check on the grade's top then caught 28 of 30 (control 20 of 20), leaving the known survivors 6 and 13 (run mut-1g-2d2db7e, tb/runs.md).

Open:

- At the grade's top, repair holds one net as routed because its stored guide misses a pin (runs/grade_closure.rst, class 4).
- No release of the repaired design has been made, and release 1.2 carries both faults. The hand-off views of C and of the grade were written from their new sign-off runs and pass their check (views-c-cc150a7, views-1g-8c7381d); those of A and B, the window DRC and the GDS checks have not been made on the rebuilt levels.
- Sign-off's DRC checks a draw of windows in each run, and no practicable number of `--seed` draws covers every window: six slice draws reached 64 of 80 windows and two top draws 125 of 468, and the windows over the SRAMs and fill are drawn in under 4% of draws (runs/drc_windows.rst). Under signoff 1.6d the draw is unchanged and its help says the same. This stays in signoff/pending as a `tool:` row, and the `signoff` command notes that nothing fails under it, since its drc passes on the windows it draws. The own check `make check-drc-cover` stands in for the windows left; it does not judge the rules that sign-off counts as a stock block's, and it judges latch-up by the rule's text over the whole die, since the flow's deck can't run that rule over a die (design review LT25).
- The spare maps in doc/ are C's after the repair (`make spare-map SPARE_MAP_STEPPING=c` on the build of repair3-b0d3455). C's slice is built anew, so every spare is free, 47 of each type within 10.9 um of the covered logic, and the top keeps 84 of each type within 11.9 um. The sweep, the stall register and the settings registers, which C changed, lie outside the spare grid's covered logic, as they did in release 1.2 (design review LT19).
- At C's top one mutant survives, in the reissue merge's round-robin bit. It changes only the order between slices, which the interface leaves free, and no test at the ports catches it (tb/runs.md).
- At `SWEEP_WAIT` 0, A and B take 5 cycles a row against the 4 the interface gives, which stays their listed erratum (tb/runs.md).

## Tools

The project needs the `signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur with a C compiler for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, lint of A's and the grade's RTL, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels of A and of the 1 GHz grade, the slice flow through placement with its gate, floorplan and spare checks for A and for the grade side by side, and `signoff run --early` at all four levels |
| `make model` | the Murphi protocol models and their counterexample variants (outside CI) |
| `make place-slice`, `make place-top` | the flow to placement; `cts-`, `route-` and `final-` follow |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and the project's own checks |
| `make signoff-b` | the B stepping: the metal-only ECO of both levels on A's finals, the `signoff` command on each, flat timing of B and the layer compare of A against B |
| `make signoff-c` | the C stepping: its slice built on every layer from C's RTL with A's floorplan, pins and outline (flow/settings/stepping_c.mk), the top as A's with four C slices, the `signoff` command on each, flat timing of C, C's own checks (`make check-own-c`) and the compare of the top outside its slices against A's |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level and stepping for chip integration, each read back in every mode at every corner |
| `make GRADE=1g place-slice`, `... final-top` | the 1 GHz grade's flow in build/1g, from rtl/1g in place of A's modules of the same names, constraints/1g and flow/settings/grade_1g.mk; `make GRADE=1g config-top-1g` writes its top's sign-off configuration |
| `make check-flat-timing-1g` | flat timing of the grade's levels at SS and FF |
| `make GRADE=1g handoff`, `... check-handoff-bad` | the grade's views from its build and sign-off runs, each read back in every mode at every corner, and the check on copies that lack a view or read at one corner |
| `make GRADE=1g check-pins`, `... check-drc-cover-1g` | the grade's GDS as a mask of drawing layers reads it, and the DRC of the windows that its sign-off draws leave |
| `make GRADE=1g spare-map` | the grade's spare maps, doc/rre_slice_1g_spares.csv and doc/rre_top_1g_spares.csv |
| `make -j2 release` | a whole release from a clean checkout: the three steppings' builds and sign-off runs with `--release`, side by side where memory allows, then every check below that a release needs and the hand-off views |

`build/` is the build folder. It is best made a link to a roomy disk before the first run. Every stage reruns when the hash of its inputs and settings changes, never on a date alone.

Thread counts are pinned in `flow/settings/platform.mk`, since the detailed router's result depends on them: the flow's stages run on 8 threads and the ECO's routing on 6. Each count is part of its stage's signature, so a different `FLOW_THREADS` or `ECO_THREADS` on make's command line, which make lets override the file, reruns those stages. The records in runs/ were made at these counts. The `signoff` command takes its own `-j`, which changes no result.

| further check | what it does |
|---|---|
| `make check-drc-windows-LEVEL` | the windows of the die that sign-off's DRC has checked, over the level's own run and its further `--seed` draws (runs/drc_windows.rst) |
| `make check-drc-cover` | the flow's DRC deck on every window that sign-off's draws left, at all six levels, on the drawing datatypes as a mask is made, and the latch-up rule over each whole die; a release runs it after the sign-off runs. `make check-drc-cover-bad` shows it fail |
| `make check-pins` | each level's GDS as a mask of drawing layers reads it: drawing metal under every pin and at every join between the top and its slices, no cell or shape twice. `make check-pins-bad` shows it fail on release 1.1's top |
| `make gds-1.1`, `make compare-1.1` | release 1.1's GDS of every level streamed again from this build's finals by release 1.1's stream step, and each level compared with it |
| `make check-gds-1.2` | each released level's GDS against release 1.2's (runs/release_1.2_gds.sha256) |
| `make check-digests` | each level's final database, netlist, DEF and SPEF against release 1.1's (runs/release_1.1.sha256, written by `make digests`) |
| `make check-drc-joins` | the DRC deck on the top's windows that hold pin joins on M5, at each stepping, and on release 1.1's top, where it must flag them |
| `make reach-slice-b`, `make patch-timing-b` | a stepping's cones in the previous stepping's routed slice: the nets they read, the spares in reach, and the patch's timing before routing |
| `make C_METAL_ECO=1 eco-slice-c`, `... reach-slice-c`, `... compare-c` | C as the metal-only ECO on B's routed slice that release 1.2 shipped (commit 4605d34). These rules ran up to commit 752d847 and are outside the build and CI. With the repaired patch the ECO stops at its spare step (run eco-c-e760ce2) |
| `make spare-map SPARE_MAP_STEPPING=c` | the spare maps in doc/ of the C stepping's levels |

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
| checks/ | the project's own checks: floorplan and scan targets, placement gate, spare distance, scan shift, SLVT share, IR split, flat timing, the layer compare, the DRC windows that sign-off's draws have covered and the DRC of those they left, and the GDS as a mask reads it |
| signoff/, designs/ | sign-off configurations with the specification's limits, and design descriptions |
| doc/ | the specification and the review |
| runs/ | the table of runs, records of the runs that decided something, and layout pictures |
