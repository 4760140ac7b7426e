Quarantine start and C's stop at SWEEP_WAIT 0
=============================================

Two faults were seen at the ports of laid-out levels. The first is in every stepping and in the grade: a write of ``QUARANTINE`` after a done or aborted record was taken moved the end of the quarantine that the take had started. The second is in C and the grade: at ``SWEEP_WAIT`` 0 the sweep stopped S3 to S5 for a row that it then skipped, so a stream of descriptors beside the sweep's pointer took up to 15 cycles from ``descN`` to ``placeN_valid`` against the bound of 9. This record gives the causes, the RTL change, the tests, and the rebuild of every level that the change needed.

Causes
------

The slice wrote a row's quarantine end only when the sweep next visited the row in the restart state (``quarantine_end = time_q + cfg_quarantine``), up to a pass after ``cpl_taken``. A pass also waits for ranges and for reissue back-pressure, so a ``QUARANTINE`` written in between set the end of a quarantine that had begun at the take. In one case a row with ``QUARANTINE`` 200 at the take came back 108 ticks later, after a write of 1.

C's patch set the stall register from the sweep's request for its free cycle (``freeze = bubble_set && (cfg_sweep_wait == 0)``), whatever row S3 took at that edge. When that descriptor was to the pointer's row, S3 held it in the frozen cycle, the row was in front and the sweep left it unread, and two cycles later the same happened on the next row. S3 to S5 stopped every other cycle with no read at all.

RTL change
----------

The row table now writes the quarantine end in the cycle that ``cpl_taken`` arrives, ahead of the allocation and the sweep on the context write port, and the row goes from ended straight to quarantined, so the restart state and the sweep's restart write are gone. ``cpl_taken`` comes a cycle after the take at the pins, so the sweep forms the end one cycle ahead from that cycle's time base and registered ``QUARANTINE``. The grade registers ``cpl_taken`` once more at the slice's edge and keeps the end two cycles. An allocation waits a cycle when a take lands.

In C and the grade the sweep asks for its free cycle, and so for the stop, only when it will read the row in that cycle: not when the descriptor in S3 (which moves to S4) or the one that S3 takes at the edge is to the row. At ``SWEEP_WAIT`` 0 a row that S3 or S4 holds is left for the next pass at once, without a slot. The ingress gives the sweep the descriptor that S3 takes next (C's patch ``eco/sweep_no_wait.patch``, and the grade's own copy of the ingress). The plan (Row state, Quarantine, Sweep and ranges) and the interface (C stepping) say what the design does now, the protocol models were brought to it, and the reference model now starts a quarantine when the record is accepted.

Tests
-----

The scoreboard holds a row to the ``QUARANTINE`` in force in the cycle its record was taken, with the interface's one-cycle window. The top's ``reuse`` run and the slice's ``settings`` run write ``QUARANTINE`` from 200 to 1 and from 20 to 3000 while a quarantine runs. Both ``expiry`` runs stream descriptors beside the sweep at ``SWEEP_WAIT`` 0 and bound their latency (9 cycles at the top, 6 at the slice). The slice's ``expiry`` run also ties every slot that the stream loses at ``SWEEP_WAIT`` 0 to a row that the sweep read, which catches the grade slice's mutant 101 (the descriptor that S3 takes next left out of the rule). tb/runs.md lists the runs and their results.

======================== ======================================================= =====================
level                    before the change                                        after
======================== ======================================================= =====================
slices, A, B, C, grade   ``settings``: a row free again before its quarantine      12 of 12 runs pass
                         could end, or still not free thousands of ticks late
tops, A, B, C, grade     ``reuse``: the issued record reuses a row that can't be   12 of 12 runs pass
                         free yet (QUARANTINE 200 at the take)
C and grade, top         ``expiry``: a descriptor took 15 cycles, bound 9          9 cycles at most
C and grade, slice       ``expiry``: 8 cycles against the slice's share of 6       6 cycles at most
======================== ======================================================= =====================

The new benches found one fault of their own: the top's ``settings`` run entered a written setting after its AHB transfer ended, so an abort decided under the new ``MAX_REISSUE`` and seen at the pins before the transfer's response failed B and C. The bench now enters the value when the transfer starts.

Layout
------

Every level was built again from an empty build folder in a clean clone of bc09fbc (run rebuild-bc09fbc), A from synthesis with B's and C's ECOs on its finals, and the grade from synthesis. Each miss on the way was taken to its cause and mended in the flow, and the affected stages ran again in that build:

* A's top route was killed by the kernel when four routes and the bench runs shared the machine's 48 GB (peak 15.7 GB for the top). It ran again alone in 42 minutes.
* A's slice ECO stopped with ``DRT-1231`` on ``u_place/entry[100]_reg/SE``. The handler that the grade's ECO already had (the named pin's net loses its wires, pin access is found again and the router runs once more) is now in A's ECO too, and cleared it.
* A's slice failed sign-off's clock slew: 97.5 ps at TT on ``spare_10_0_sdfh/CLK``, 24 of 2,998 clock pins over 60 ps. The leaf ``clknet_leaf_100_clk_regs`` spanned 48 um, from row flops down to two spare flops at the south edge. The ECO now cuts a leaf whose sinks span more than 38 um in two and gives the far half a buffer of its own on the same parent net (two leaves, 48.4 and 39.5 um).
* C's ECO stopped in the spare step on a net name (``eco_n44``) that B's ECO had made. C's new nets now take the prefix ``eco_c_``.
* C's first patch needed 177 spare gates once the cone search, given 256 biased chunks in place of 32, found all 20 changed register inputs (with 32 it found only the stall register, so the ECO would have left the sweep's bubble, pointer and phase as B's). B had left too few NAND2 spares (``spares: no free nand2 spare is left for part of u_sweep/_1552_``). The patch now lets a row in front count as having its slot at ``SWEEP_WAIT`` 0, so B's own skip leaves it at once and the pointer and phase logic stays B's. The behaviour at the ports is the same, and the benches pass on it. Its cone search then stopped on two registers of C's synthesis that have lost their names and so have no counterpart in B (``cones: B has u_rows/_18992_/D, A has not``, ``FAIL 2 register or macro inputs of B have no counterpart in A``), and C is not signed off after the repair.
* B's slice failed sign-off's electrical check. The ECO loads ``u_range/_0947_``, which an A NOR2x1 drives from 30 um away, with two more spare pins 33 and 55 um further on, and five spare pins see up to 363 ps of slew at SS against 320 (``spare_10_2_nand2/B``). Metal alone cannot mend this: it needs the ECO's spare choice to weigh the driver's strength, or a spare buffer on the net. It is open.
* B's top failed power, IR and levels in its first run, because it started while B's slice run had emptied that run's folder, so the slice's report was missing; every other check passed. Its second run (repair-dfb35bd) fails on levels alone, because B's slice fails.
* The grade's slice failed sign-off's port skew: ``u_merge/hold_row[14]_reg`` 52.2 ps after the port registers' mean at SS against 50. Its ECO now takes the nearest clock buffer above the latest port register one Vt faster while that register is more than 40 ps after the mean (the hold gate's leaf, branch and root buffers to SLVT, 57.3 to 39.4 ps in the ECO's own measure).

Results
-------

The ``signoff`` command on each level of the rebuilt build, beside the locked limits, with each run's figures in runs/signoff.csv:

================ ================== ======================================================== ==========================
level            run                verdict and figures                                      before the repair
================ ================== ======================================================== ==========================
``rre_slice``    repair-0006176     SIGNOFF PASS. Setup +20.1 ps SS, hold +4.3 ps FF, clock  PASS: +17.3 ps, +8.4 ps,
                                    slew 44.2 ps at TT, IR 0.65%, 24.2 mW, 21,024 cells,     56.7 ps, 0.62%
                                    mutants 96.7% and control 100%
``rre_top``      repair-0006176     SIGNOFF PASS. Setup +11.8 ps SS, hold +2.1 ps FF, clock  PASS: +57.1 ps, +3.7 ps,
                                    slew 59.1 ps, IR 1.86% VDD and 1.74% VSS, 123.9 mW,      25.5 ps, 1.86%
                                    mutants 96.7% and control 100%
``rre_slice_b``  repair-0006176     SIGNOFF FAIL on electrical alone (spare pin slew 363 ps  PASS
                                    against 320 at SS). Setup +19.1 ps SS, hold +3.0 ps FF
``rre_top_b``    repair-dfb35bd     SIGNOFF FAIL on levels alone (its slice's run fails);     PASS
                                    setup +11.8 ps SS, hold +2.1 ps FF, mutants 93.3%
``rre_slice_c``  repair-dfb35bd     not signed off: the ECO of the patch's second form       PASS
                                    stops in its cone search (see Layout)
``rre_top_c``    repair-dfb35bd     not signed off, as its slice                             PASS
``rre_slice_1g`` repair-1g-b565404  SIGNOFF PASS. Setup +2.9 ps SS, hold +7.8 ps FF, clock   PASS (close2-1g-5191a71):
                                    slew 28.9 ps, IR 0.62%, 30.6 mW, mutants 96.7% and       +0.9 ps, +9.5 ps
                                    control 95%
``rre_top_1g``   repair-1g-0006176  SIGNOFF PASS. Setup +16.9 ps SS, hold +13.0 ps FF, clock PASS (close3-1g-58b1018):
                                    slew 39.7 ps, IR 1.92%, 156.1 mW, mutants 90.0% and      +2.2 ps, +7.6 ps
                                    control 100%
================ ================== ======================================================== ==========================

Flat timing of the grade (run flat-1g-17f4201) meets hold at SS and FF (+30.1 and +9.8 ps) and setup at FF (+144.4 ps), and misses setup at SS by 41.5 ps, from ``scan_in[7]`` into slice 1's chain head ``u_merge/hold_row[14]_reg`` (13.6 ps into slice 3's). Before the repair that path missed by 12.1 ps. The port-skew swaps now clock that head about 18 ps earlier, on top of the ideal input edge that the slice's Liberty view takes (runs/grade_closure.rst, Flat timing).

Flat timing of A (own check on the sign-off runs' netlists and parasitics) no longer meets: setup -21.4 ps at SS from ``scan_in[15]`` into slice 3's chain head ``spare_10_0_sdfh`` (-5.8 ps into slice 1's), and hold -22.9 ps at FF from slice 3's placement FIFO (``u_place/entry[304]_reg``) into the top's ``u_place_out3/spare_data[48]_reg``. Release 1.2 met both (+17.3 ps and +1.0 ps, the latter after the top ECO's faster-Vt swaps). The chain head is one of the spare flops whose clock leaf the slice's ECO cut, so it is clocked earlier than before. The top's ECO saw the hold miss on its own views (worst hold -25.4 ps), but its round of faster-Vt swaps was taken back because setup fell to 2.4 ps, under its 5 ps margin, and its repair with delay cells is off at A's top. That repair was turned off because the router once stopped with ``DRT-1231`` on two scan pins, which the ECO now handles, so turning it on at A's top is the next step; it reruns the top's ECO and the three tops' sign-off.

At the grade's top one new mutant survives: survivor 12, ``accept`` stuck at 0 in ``u_slice3.u_ingress.entering_valid``. It is the change that the slice bench's read step catches at the slice (survivor 101 there). At the top the lane and crossbar registers absorb the cycles that the sweep takes, so no test at the top's ports separates it yet (tb/runs.md).

A's own checks (run own-dfb35bd): scan shift through every chain, SLVT share (slice 4.1%, top 2.4%, die 3.7%), the IR split, spare distance at both levels and the floorplan check pass, and each fails on its bad input. The layer compare of A against B passes at both levels (0 front-end and 9 interconnect layers differ, nothing outside the slices at the top). CI passes in a clean clone with an empty HOME in 14 min 20 s (ci-5bb228e).

Flat timing of B (run flat-b-dfb35bd) misses as A's does: setup -21.0 ps at SS, hold -22.0 ps at FF, on the same paths.

runs/rre_top_route.png and runs/rre_top_1g_route.png are the rebuilt tops as routed, written by the flow's final stage.

Second pass
-----------

The second pass mended the misses above at their causes and signed off again the levels that they touched.

A's top ECO now runs the grade's top script (``flow/eco_top_1g.tcl`` on ``flow/eco_1g.tcl``) with repair on, and hold is repaired to 17 ps. The script first balances the slices' clocks against the top's own registers on extracted parasitics: three H-tree buffers went to RVT and moved the slices from 18 to 28 ps ahead of the top's mean at SS to within 2 ps. Nineteen Vt swaps followed, then 1,610 delay cells and 16 buffers. The router stopped once with ``DRT-1231`` on ``u_reissue_merge/stage_raddr[3]_reg/D``, the handler routed that net again, and the routed die had no marker. The ECO's setup margin of 40 ps against the slice views also took the scan inputs into the slices from +11.8 ps to +57 and +59 ps against the views (flow timing on the final database), which left flat timing +4.2 ps on the worst of them, so the views still read these paths about 55 ps better than flat timing.

B's ECO now reads a net of A through a tap inverter at its driver when a gate of drive x1 or less drives it over more than 25 um of span. In B only ``u_range/_0947_`` qualifies (the NOR2x1 of the first pass, 33.2 um), and its two patch loads moved to ``spare_2_4_inv`` beside the driver. The patch is 76 spare gates in place of 74, and the electrical check passes. The tap lengthens ``u_range/step[1]_reg`` to ``position[4]_reg`` to +0.5 ps at SS, the slice's worst path.

The top bench's ``expiry`` run now ends with a step that keeps lane 3 full of stale descriptors at ``SWEEP_WAIT`` 0, so that every slot slice 3 loses shows at ``desc3_ready``, and in C and the grade each held cycle must come with a row read seen at the ports. It catches the grade top's survivor 12 (run mut-1g-2d2db7e, tb/runs.md).

The grade's top ECO times the scan inputs that enter a slice against a larger input delay than the SDC's 500 ps, so that its repair buffers them beyond what the slice views ask. At 550 ps the repair took flat timing from -41.5 to -1.3 ps (top buffers to BUFx6f and SLVT, 165 ps from the pin to the slice against 196). The pass from the slice pin to the chain head is the slice's own (two hold buffers and a port buffer, 238 ps) and was left as signed off. A second ECO at 600 ps (run eco-1g-9ee5a14) reached further on the scan inputs, but one of its delay cells, on ``cpl_ready``'s path into ``u_cpl_merge/moved_valid[1]_reg``, left that top path at -1.8 ps of setup at SS after routing (flow timing on the final database), so the grade keeps 550 ps and the first ECO's layout.

C's cone search stopped on two registers of C's synthesis that had lost their names. They are unnamed copies of bits 5 and 6 of ``u_rows/pending_row``: Yosys merges the register into the read port of the row table's ``gen``, and memory mapping takes it out again as seven unnamed flops beside the named one. The netlist writer numbers them, and C's numbers ran two higher than those in B's slice, so pairing by number matched five copies to the wrong bits and left two over. Numbered registers no longer pair by their number: a copy pairs through the named register it copies, the rest by data input as before, and last by the named register, macro and port inputs that it alone reaches (run eco-c-e760ce2). B's patch comes out gate for gate as before. C's patch is then proved at all 20 changed register inputs, after 3 counterexamples, as 218 spare gates (100 NAND2, 68 NOR2, 38 inverters, 7 XNOR2, 3 OAI22, 2 AOI22), where B's slice leaves 206 free (14 NAND2, 25 NOR2, 32 inverters, 47 XNOR2, 44 OAI22, 44 AOI22), so the spare step stops (``spares: no free nor2 spare is left``). C is not signed off.

=============== ================== =========================================================== ======================
level           run                verdict and figures                                         first pass
=============== ================== =========================================================== ======================
``rre_top``     repair2-aeec702    SIGNOFF PASS. Setup +56.5 ps SS, hold +10.8 ps FF, clock    +11.8 ps, +2.1 ps
                                   slew 59.1 ps, IR 1.86%, 123.9 mW, 28,836 cells, mutants
                                   96.7% and control 100%
``rre_slice_b`` repair2-886f861    SIGNOFF PASS. Setup +0.5 ps SS, hold +2.4 ps FF, clock slew FAIL, electrical
                                   44.6 ps, IR 0.65%, mutants 96.7% and control 95%
``rre_top_b``   repair2-886f861    SIGNOFF PASS. Setup +55.9 ps SS, hold +10.8 ps FF, mutants  FAIL, levels
                                   93.3% and control 100%
``rre_top_1g``  repair2-1g-886f861 SIGNOFF PASS. Setup +15.7 ps SS, hold +12.9 ps FF, mutants  +16.9 ps, +13.0 ps
                                   93.3% and control 100% (survivor 12 now caught)
=============== ================== =========================================================== ======================

Flat timing of A (run flat-aeec702) meets setup and hold at SS and FF: setup +4.2 ps at SS (``scan_in[7]`` into slice 1's chain head), hold +2.7 ps at FF (``desc3_data[37]`` into the crossbar's lane register). Flat timing of B (run flat-886f861) meets them too: setup +0.5 ps at SS (B's tap path inside each slice), hold +4.4 ps at FF. The layer compare of A against B passes at both levels on the new layouts: no front-end layer differs, 9 interconnect layers do inside the slices, and nothing differs outside them at the top (run compare-886f861). ``compare-bad`` fails on its moved cell and moved via as it should.

Third pass
----------

The third pass signs off C again and meets the grade's flat timing.

**C built on every layer.** The repaired patch needs 218 spare gates where B's slice leaves 206 (Second pass above). Fewer gates were not found, and the requirements hold B alone to metal-only changes, so C's slice is now built on every layer from its patched RTL with A's floorplan, pin placement and outline (``make final-slice-c`` in build/c, settings in flow/settings/stepping_c.mk). The build checks that the slice's LEF is A's, byte for byte, so C's slices stand in A's top unchanged, and C's top is a copy of A's final top as B's is. Sign-off's ``[frozen]`` table holds C's slice to A's ports, pin shapes, pin order and outline, and C's top to A's top on every layer outside the slices. The metal-only rules of C stay in eco/eco.mk and load only with ``C_METAL_ECO=1``.

A first build of C with A's clock tree and ECO settings, whose build folder and commit did not survive a change of machine, failed sign-off on clock slew at TT (73.6 ps on a gated branch) and on hold at FF from ``scan_in[2]`` into a spare flop that heads a chain (-10.5 ps). Those are the two things that the grade's clock tree and ECO scripts were written for at 1 GHz (runs/grade_closure.rst): gated nets built again from sink clusters, and hold repair on extracted parasitics that takes in the scan inputs. C's slice therefore takes both scripts. Built so from the files of d63eeb3 (run repair3-d63eeb3), it passed every check but IR:

::

    FAIL  ir           0 of 2 items passed, 1018 s
            fail drop/VDD: 1.0914 % (at most 1), 6.88 mV at clkbuf_sram_u_bitmap_hi/u_macro (83.862, 34.29)
            fail drop/VSS: 1.0878 % (at most 1), 6.85 mV at clkbuf_sram_u_bitmap_hi/u_macro (83.862, 34.02)

The clock tree hangs each SRAM's clock pins on a BUFx12f of their own, placed where the pins are. For ``u_bitmap_hi`` that is the east end of row 118, which the macro's halo cuts at 84.456 um. The M5 straps at 84.66 (VSS) and 84.85 um (VDD) lie beyond that end and do not reach the row's rails, so the buffer drew its current over 4.4 um of M1 rail from the straps at 79.3 and 79.5 um. A's slice has the same buffer, but its static drop peaks elsewhere at 0.65%. C's clock tree stage (flow/rre_slice_cts_c.tcl, on the grade's script) now moves each SRAM clock buffer along its row to within 2 um of the nearest strap that crosses the row: 2.41 um for ``u_bitmap_hi`` and 1.26 um for ``u_bitmap_lo``. The slice was built again from its clock tree stage (run repair3-b0d3455).

The slice then signed off (run repair3-b0d3455, recorded), and so did the grade's slice:

================ =================== ========================================================= ==========================
level            run                 verdict and figures                                       before
================ =================== ========================================================= ==========================
``rre_slice_c``  repair3-d63eeb3     SIGNOFF FAIL on IR alone: 1.09% on VDD and VSS at the     no metal-only ECO fitted
                                     ``u_bitmap_hi`` clock buffer. Setup +25.6 ps SS, hold     (eco-c-e760ce2)
                                     +8.4 ps FF, clock slew 26.6 ps
``rre_slice_c``  repair3-b0d3455     SIGNOFF PASS. Setup +22.2 ps SS, +329.7 ps TT, +446.6 ps  as above
                                     FF; hold +22.6 ps SS, +8.9 ps FF; clock slew 27.3 ps,
                                     insertion 249 ps; IR 0.84%; 24.2 mW; 18,810 cells
                                     synthesized, 20,989 placed, 56.9%; mutants 96.7% and
                                     control 100%; ``[frozen]`` ports, pins, pin order and
                                     outline as A's
``rre_slice_1g`` repair3-1g-01b4cbd  SIGNOFF PASS. Setup +4.9 ps SS, +63.4 ps TT, +80.8 ps FF; PASS (repair-1g-b565404):
                                     hold +14.9 ps SS, +8.4 ps FF, shift mode included; clock  +2.9 ps, +7.8 ps
                                     slew 30.7 ps; IR 0.62%; 30.6 mW; 23,093 cells placed
================ =================== ========================================================= ==========================

**The grade's scan inputs.** Flat timing of the grade missed setup at SS by 1.3 ps from ``scan_in[7]`` into slice 1's chain head (flat-1g-886f861), through 238 ps inside the slice from its pin. Most of that was hold padding, because the slice's SDC let each scan input arrive with the clock edge, while over the top's route it arrives at least 40 ps later. The grade slice's scan inputs now carry a least input delay of 40 ps in both modes, and sign-off's port budgets take it. The first sign-off run of the rebuilt slice (repair3-1g-d63eeb3, stopped once it had failed) still read the shift SDC's 0 ps, and missed hold in shift mode by 28.7 ps on ``scan_in[3]``, and its SDC check failed the functional SDC's 40 ps against a budget of 0. Neither file is an input of the flow's stages, so the layout stood, and the slice signed off on its second run.

The grade's top was built again on the new slice views. Its ECO added 1,726 delay cells, routed 3,635 nets again after one ``DRT-1231`` on ``u_xbar/g_lane[3].data_q[42]_reg/SE``, and left no marker.

================ =================== ========================================================= ==========================
level            run                 verdict and figures                                       before
================ =================== ========================================================= ==========================
``rre_top_1g``   repair3-1g-01b4cbd  SIGNOFF PASS. Setup +16.8 ps SS, +97.1 ps TT, +138.3 ps   PASS (repair2-1g-886f861):
                                     FF; hold +30.1 ps SS, +8.9 ps FF; clock slew 24.5 ps; IR  +15.7 ps, +12.9 ps
                                     1.92% VDD and 1.84% VSS; 156.1 mW; 29,492 cells placed,
                                     80.0%; mutants 93.3% and control 100%
================ =================== ========================================================= ==========================

Flat timing of the grade (own check on the sign-off runs' netlists and parasitics, run flat-1g-01b4cbd) now meets setup and hold at SS and FF:

::

    flat_timing: SS worst setup slack (ps): all paths 4.9, into the slices 34.7, out of the slices 78.3
    flat_timing: SS worst hold slack (ps): all paths 30.1, into the slices 58.6, out of the slices 71.4
    flat_timing: FF worst setup slack (ps): all paths 140.9, into the slices 200.5, out of the slices 226.3
    flat_timing: FF worst hold slack (ps): all paths 7.8, into the slices 20.4, out of the slices 19.5

The worst setup path at SS is the slice's own (``u_merge/same_row_q_reg`` to ``u_place/s5_duplicate_reg``, as in the slice's run), and the scan inputs into the slices, -1.3 ps before, are no longer among the worst. The worst hold path at FF runs from ``cpl_ready`` into the top's ``u_cpl_merge/out_record_q[45]_reg``.

C's top is a copy of A's final top with the four C slices in its GDS, and it signed off on their views:

================ =================== ========================================================= ==========================
level            run                 verdict and figures                                       before
================ =================== ========================================================= ==========================
``rre_top_c``    repair3-b0d3455     SIGNOFF PASS. Setup +60.2 ps SS, +212.6 ps TT, +286.0 ps  not signed off after the
                                     FF; hold +37.0 ps SS, +10.8 ps FF; clock slew 59.1 ps; IR repair (eco-c-e760ce2)
                                     1.86% VDD and 1.74% VSS; 123.8 mW; 28,836 cells, 79.4%;
                                     mutants 93.3% and control 100% (survivors 6 and 13);
                                     ``[frozen]`` 24 of 24, no cell of the top added, moved,
                                     removed or resized against A's
================ =================== ========================================================= ==========================

Flat timing of C (run flat-c-b0d3455) meets setup and hold at SS and FF: setup +22.2 ps at SS, the slice's own worst path (``u_place/s5_id[3]_reg`` to ``u_retire/record[3][4]_reg``), +57.8 ps into the slices; hold +29.9 ps at SS and +1.9 ps at FF, the latter from ``desc3_data[37]`` into the crossbar's lane register, the top's own path that A's flat timing reads at +2.7 ps (flat-aeec702). C's own checks pass (run own-c-b0d3455, ``make check-own-c``): scan shift through its 4 chains of 2,998 flops, SLVT share 3.9% in the slice, 2.3% at the top and 3.4% over the die, and the IR split (2.70% VDD and 2.57% VSS in all). The scripts are the same as A's, whose bad inputs fail them (``make check-own-bad``). The compare of A's top against C's outside the slices finds no layer that differs (run compare-c-48dbb3e, ``make compare-top-own-c``).

Sign-off's DRC in these runs still checked a draw of the windows (36 of the slice's 80, 94 of the top's 468, and 36 of 88 and 98 of 486 in the grade), so its ``tool:`` row stays.

C's hand-off views were written from its sign-off runs and read back in every mode at every corner (``make handoff-c``, run views-c-cc150a7). The grade's hand-off views were written again from its new sign-off runs and read back in every mode at every corner (``make GRADE=1g handoff``, run views-1g-8c7381d), and ``make GRADE=1g check-handoff-bad`` failed on its two damaged copies as it should.

Not run
-------

The spare maps in doc/ were written again for C after the third pass (``make spare-map SPARE_MAP_STEPPING=c`` on the build of repair3-b0d3455). The hand-off views of A and B, the grade's spare maps, and the window DRC and the GDS checks of every level were not run on the rebuilt levels, and no release of the repaired design has been made. Release 1.2's digests (runs/release_1.1.sha256, runs/release_1.2_gds.sha256) no longer apply, since every level changed. CI passes in a clean clone with an empty HOME in 17 min 53 s with the top bench's new step (ci-9ee5a14).
