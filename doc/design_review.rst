Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again later from the same material. Each finding came with a concrete failing case. The table keeps the case, its severity, the fix that went into the plan, and the test or run that shows it. The result names the run that showed it, from the runs table in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR1
     - A request lacks only segment 5. D1 brings it, and a duplicate D2 one cycle behind merges with D1's bypassed row, finds nothing missing and completes the request a second time, freeing the row twice.
     - high
     - Only a descriptor that sets a new bit completes. Completion, abort and re-arm act only while the row is active with the generation that was read.
     - top bench run ``test=reuse``, slice bench run ``test=duplicates`` (duplicate and out-of-range descriptor right behind the completing segment, row reused at once); murphi pipeline model
     - pass (ci-b6484e0)
   * - DR2
     - D1 reads row R, D2 to R skips the read and the sweep uses the slot for row S. D2 then merges with S's context word. A stall gives the same fault through a slot given away while merge is held.
     - high
     - The bypass register holds the context word as well as the row. A stalled merge keeps its read data in hold registers.
     - top bench runs ``test=stress`` and ``test=expiry`` (back-to-back descriptors on one row while other rows expire, with placement back-pressure); murphi pipeline model, variants ``CONTEXT_BYPASS`` and ``HOLD_REGISTERS``
     - pass (ci-b6484e0)
   * - DR3
     - The sweep reads row R while D1's bit is in flight and, on the last expiry, aborts a request that D1 completes a cycle later. A row just reused is swept with the old request's bits.
     - high
     - The sweep skips rows in S3 or S4, applies the fresh flag, and decides only while the row holds the state and generation that it read and no descriptor to it is in S3 to S5.
     - top bench runs ``test=expiry`` and ``test=reuse``, slice bench run ``test=sweep`` (final segment in each cycle around the sweep's visit, a fresh row expiring)
     - pass (ci-b6484e0)
   * - DR4
     - With a 3-bit generation and first-free allocation the same ID returns after 32 issues, and a slow original of a reissued segment sets a bit of the new request.
     - high
     - Rows are given out from a rotating pointer, and a freed row waits ``QUARANTINE`` ticks, at least an eighth of the longest segment lifetime.
     - top bench run ``test=reuse`` at the shortest quarantine; murphi message model
     - pass (ci-b6484e0)
   * - DR5
     - ``rst_n`` pulses during an AHB write: the fabric side answers ERROR while the core, out of reset, still finds the request high, makes the write, and later acknowledges the next access at once with old data.
     - high
     - Each reset is copied into the other domain, holding registers are not reset, the core takes a request only after seeing it low since its reset, and the fabric side starts one only with the acknowledge low and the core out of reset.
     - top bench runs ``test=reset_core``, ``test=reset_fab``, ``test=reset_ahb`` and ``test=reset_random`` (each reset in every cycle of a transfer, an access in the first cycle after each reset, both at minimum length from a random start)
     - pass (ci-b6484e0)
   * - DR6
     - A 15-bit deadline can't hold a 15-bit timeout: at time 30,000 a timeout of 5,000 gives deadline 2,232, which an unsigned compare sees as past.
     - medium
     - The timeout is 14 bits, expiry is the sign of the 15-bit difference, and the sweep's revisit time is bounded.
     - top bench run ``test=wrap`` and slice bench run ``test=wrap``, across the time base's wrap with the longest and shortest timeouts
     - pass (ci-b6484e0)
   * - DR7
     - Five rows missing every second segment expire while ``reissue_ready`` is low: 320 ranges for 256 places.
     - medium
     - Ranges leave the slice under valid/ready, and the sweep and extractor hold their row without stalling descriptors.
     - top bench run ``test=expiry`` and slice bench run ``test=expiry``, with ``reissue_ready`` low while many rows expire, every range checked once
     - pass (ci-b6484e0)
   * - DR8
     - B's clip needs the row's last segment, but A's extractor uses only the row bits, so synthesis leaves nothing that a metal-only change can use.
     - medium
     - The sweep keeps the whole context word beside the extractor until its whole-word re-arm write.
     - ECO run on the routed A slice, equivalence with the patched RTL, layer compare
     - open: no ECO run yet
   * - DR9
     - The slice at 90 by 65 um can't reach 52%: the flops, other cells, macros and taps fill 62% of it.
     - high
     - The slice is sized from its synthesized area for 52%.
     - slice placement run with the floorplan check
     - pass, 52.0% (ci-b6484e0)
   * - DR10
     - A 25 um west strip holds neither the three top SRAMs beside their pins nor the top's cells, and the lane registers sat far from the descriptor pins.
     - high
     - A 34 um strip laid out in pin order, die about 246 by 164 um.
     - top placement run, congestion map and layout picture
     - placed at -3 ps, channels clear (pd-40f35b6)
   * - DR11
     - By the table's own rule ``placeN_valid`` first rose in cycle 9, with no spare.
     - medium
     - The record is complete in S5 and enters the FIFO at its end. The latency is 7.
     - workload run printing ``FIGURE max_latency_cycles``
     - pass, 7 cycles (ci-b6484e0)
   * - DR12
     - With every slice pin on its west edge, a clock trunk reaches the near slices only in about 210 um.
     - medium
     - Each slice's clock pin is at the middle of the edge facing the middle channel, fed by an H.
     - clock tree run, insertion delay and skew at the slice pins, flat timing
     - open: top clock tree not yet built
   * - DR13
     - On a 20 um spare grid the centre of a square is 20 um away along x plus y.
     - medium
     - A grid of at most 12 um, clusters on a macro moved to its edge.
     - spare-distance script on the placed slice and top
     - pass, 11.6 um worst (sp-3711b04)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - SR1
     - A request lacks only segment 9 while ``place0_ready`` is low and a record is queued. Segment 9's placement waits in the FIFO, but the done record leaves on ``cpl`` at once, and the requester reuses a buffer that still lacks 64 bytes. An aborted record can pass queued placements the same way.
     - high
     - Each done or aborted record carries the count of earlier placements not yet accepted at ``placeN`` and leaves the slice only when it reaches zero.
     - top bench run ``test=order``, slice bench run ``test=order``; murphi pipeline model, variant ``COUNT_OWN_PLACEMENT``
     - pass (ci-b6484e0)
   * - SR2
     - A core reset restarts the generations, so a segment delayed across the reset matches the next request given the same row and is placed unflagged.
     - high
     - ``issue_ready`` stays low after a core reset until 8 x ``QUARANTINE`` ticks have passed.
     - top bench run ``test=reset_core`` with segments delayed across the reset; murphi message model, variant ``ISSUE_HOLD``
     - pass (ci-b6484e0)
   * - SR3
     - The sweep is held by reissue back-pressure while the request completes. Its re-arm then overwrites the quarantine end, and on a last expiry it can abort a request that is also done.
     - high
     - Abort, re-arm and count update act only while the row is still active with the generation read and no descriptor to it is in S3 to S5. A re-arm whose row has left the active state is dropped.
     - top bench runs ``test=reuse`` and ``test=expiry``, slice bench run ``test=sweep``; murphi pipeline model
     - pass (ci-b6484e0)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - PM1
     - Request A expires and its range is held by ``reissue_ready``. A then completes, and its done record is held by ``cpl_ready``. The quarantine, counted from the completion inside the slice, runs out while the transmit side still sends reads for A. The row lives eight more times within one segment lifetime, and a late response is placed unflagged for a new request with A's ID.
     - high
     - The quarantine counts from the acceptance of the done or aborted record on ``cpl``, reported to the slice by ``cpl_taken``. The transmit side sends no read for a request after its record and drops late ranges.
     - murphi message model, variant ``QUARANTINE_FROM_CPL``; murphi pipeline model, variant ``ENDED_WAITS_FOR_TAKEN``; slice bench run ``test=rows`` with ``cpl_taken`` held back
     - pass (model-first, ci-b6484e0)
   * - PM2
     - A segment is sent just before a tick, then the core is reset. The hold ends on the 8 x ``QUARANTINE``-th tick, less than that many tick periods after the segment left, and the segment matches the first new request.
     - low
     - The segment lifetime must be at most 8 x (``QUARANTINE`` - 1) ticks, which the reset value covers for 1 ms.
     - murphi message model
     - pass (model-first)
   * - PM3
     - After an expiry the range is held and a descriptor to the live request arrives. A re-arm dropped for that descriptor leaves the deadline in the past, and the request is aborted one expiry early.
     - medium
     - The re-arm waits while a descriptor to the row is in S3 to S5 and is dropped only when the row has left the active state or changed generation.
     - murphi pipeline model; top bench run ``test=expiry``
     - pass (model-first, ci-b6484e0)

Layout and timing
-----------------

These findings come from reading the first whole sign-off run of both levels (run signoff-09ed742) and its flat timing (run own-09ed742).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - LT1
     - The top's strip does not route: 1,641 router markers and 106 shorts at x 3 to 15 um, y 89 to 127 um, where the descriptor lanes enter the crossbar. The strip was 34 um wide with the SRAM column in it, and its cells stood at 90 to 100% in the 20 um beside the pins.
     - high
     - The pin band's routing budget (the plan, Floorplan) shows tracks to spare and cells packed against the pins. The strip is 46 um wide, the die 256.6 x 170.9 um within the goal, and the top is placed routability-driven at a target density of 0.65.
     - placed density map and global-route overflow of the top; router markers, DRC and LVS in sign-off
     - global route 0 overflow, router 0 markers after seven passes (pd-cd2a309); top routing passes, one LVS short left at two slice pins (signoff-13e4e5b)
   * - LT2
     - The 1.088 um M7 straps exceed the deck's 0.64 um maximum width (M7.W.2, 78 markers).
     - medium
     - M7 straps of 0.544 um every 2.7 um, the same copper as before. The bumps stand on staggered 50 um columns.
     - sign-off DRC and IR of the top; IR split
     - no M7.W.2 marker; 77 M5 markers at one spot over slice 0; IR 2.58% on VDD at the strip's north SRAM, over 2.0% (signoff-13e4e5b)
   * - LT3
     - Settings are one-cycle paths across the die: flat setup -90.4 ps from ``u_regs/cfg_rearm[2]`` through the re-arm adder into slice 1's context SRAM, and -19.6 ps into ``u_slice3`` in the top's own run.
     - high
     - Each slice registers the four settings where they enter it, so a setting reaches the sweep one cycle after its register. The interface says when a written setting takes effect.
     - flat timing; top and slice bench runs that write each setting in mid-traffic
     - bench runs pass (bench-f7ac29e); flat setup +17.3 ps at SS (own-13e4e5b, was -90.4 ps), top setup met (signoff-13e4e5b)
   * - LT4
     - The top's own run and the flat run disagree: -19.6 against -90.4 ps of setup, -7.7 against -14.5 ps of hold out of the slices and -46.3 ps at the top's input ports.
     - medium
     - The views time the slice from an ideal edge at its clock pin, with their latest clock arcs only and no OCV at their inputs, and the flat run takes the port budgets from the mean arrival of every register, the slices' included, which ran 100 to 150 ps ahead of the strip's. The H is now balanced against the strip, so both runs see the same skew. The slice's 300 ps budgets bound only its own paths: the view's arcs carry its real delays, so they do not mislead the top.
     - top sign-off and flat timing from one build
     - setup met in both; hold -0.9 ps at FF in both, on the same path in ``u_xbar`` (signoff-13e4e5b, own-13e4e5b)
   * - LT5
     - Clock slew at TT of 81.1 ps on 19 slice pins and 70.2 ps on 17 top pins, over the 60 ps limit. Top latency 557 ps with 186 ps of skew.
     - medium
     - Each SRAM's clock pins hang on a buffer of their own instead of a leaf, whose two extra pins and wire made the slow leaves. The top's trunk buffers stand 75 um apart and only wires over 80 um get repeaters, which took the strip's flops from 594 to 400 ps, and delay stages ahead of the H balance the slices against the strip.
     - clock slew, latency and skew in sign-off; the clock report of each level by group
     - slice 56.7 ps, skew 72 ps (signoff-caec10e); top 74.1 ps on 7 pins, strip flops at 400 ps, balanced with the slices (signoff-13e4e5b)
   * - LT6
     - 131 slice outputs and 7 top scan outputs are driven straight from logic or flops.
     - medium
     - Every output that no buffer or tie cell drives gets a buffer beside its pin at placement, as the inputs already did.
     - sign-off port buffers
     - slice pass (signoff-caec10e); top pass (signoff-13e4e5b)
   * - LT7
     - Hold misses of -1.1 ps in the slice and up to -7.7 ps at the top, and the ECO stage's repair was off after its router crashed.
     - medium
     - The ECO stage repairs setup and hold on extracted parasitics with the slices' final views at the top, legalizes only new and resized cells, and routes the touched nets again. It repairs hold with delay cells at both levels. The router's stop with DRT-1231 on a pin it did not touch is handled by routing that pin's net again (closure_second.rst, repair.rst).
     - sign-off hold at every corner
     - slice +8.4 ps at FF (signoff-caec10e); top -0.9 ps at FF with repair off (signoff-13e4e5b), +3.7 ps at FF with the Vt swaps and the repair still off (signoff-6aa15d5), +10.8 ps at FF with 1,610 delay cells (repair2-aeec702)
   * - LT8
     - The router stopped after a fixed number of passes with markers left.
     - medium
     - The router runs to its own end at both levels and in the ECO stage.
     - router markers in sign-off
     - slice 0 markers after 24 passes, top 0 after 7 (pd-cd2a309)
   * - LT9
     - Both modes held ``scan_en`` constant, so its tree to every scan flop and clock gate was never timed.
     - medium
     - The shift mode leaves ``scan_en`` free, with the tester's budgets of 4 ns each way on the scan ports (the interface, Scan).
     - sign-off setup and hold in the shift mode
     - slice shift setup +4.95 ns, ``scan_en`` to a clock gate's SE (signoff-caec10e); top shift setup met (signoff-13e4e5b)
   * - LT10
     - The B stepping must be reachable in A's routed slice before its layout closes.
     - high
     - B's cones were traced in A's routed slice before the layout closed: every net they read exists, and every spare type they need lies within 15 um (runs/b_reach.rst).
     - runs/b_reach.rst
     - every one of the 34 nets present, spares of each type within 10.2 um (reach-2a3b1d2)

The second closure pass left the top with the misses of run signoff-13e4e5b. These are their causes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - LT11
     - 77 M5 markers and a short between the rails and two slice nets, all over the slices. The top's M5 straps crossed the slices 2.5 um off the slice's own straps and touched its M5 signal wires.
     - high
     - The slice's M5 cover goes down as routing blockages ahead of the top's grid, so the top's M5 straps stop at each slice.
     - sign-off DRC and LVS of the top
     - clean (signoff-d2398d9)
   * - LT12
     - A spare flop 75 ps off the port registers' clock: it ended scan chain 19, 100 um from its ``scan_out`` pin.
     - medium
     - Each top chain is rotated to end on its flop nearest its ``scan_out`` pin.
     - sign-off port skew; scan shift simulation
     - port registers within 30.7 ps; every chain shifts (signoff-d2398d9, own-d2398d9)
   * - LT13
     - 74.1 ps of clock slew on one top leaf, whose buffer stood 41 um from its flops in the middle channel.
     - medium
     - Leaf buffers more than 4 um from the middle of their sinks move there before legalization.
     - sign-off clock slew
     - 25.5 ps at TT (signoff-d2398d9)
   * - LT14
     - 2.58% of VDD drop at the north SRAM, whose supply crossed 23 um of M6 from the nearest bump.
     - medium
     - Bumps on a staggered lattice with a column over the strip's SRAMs and rows through the slice rows' middles.
     - sign-off IR; IR split
     - 1.86% VDD, 1.74% VSS (signoff-d2398d9)
   * - LT15
     - Hold at FF out of slice 3 into ``u_place_out3``'s north-channel registers, whose clock comes 124 ps after the slice's flops; the top's ECO could not add delay cells while its router stopped with DRT-1231.
     - medium
     - Vt swaps for hold in the ECO stage: gates and buffers one Vt slower, and where none is left the capturing flop or its nearest clock buffer one Vt faster. Since the repair, the top's ECO balances the slices' clocks against its own registers and repairs hold with delay cells.
     - flat timing
     - -2.4 ps at FF (own-d2398d9); +1.0 ps with the capturing flops and their leaf buffer one Vt faster (own-b275601), and the same in the whole run own-6aa15d5 and in release-a8b354a; -22.9 ps after the repair's rebuild (own-dfb35bd), +13.6 ps on every path out of the slices with the delay cells (flat-aeec702)


Release 1.1
-----------

These findings come from reading release 1.0 (release-a8b354a) and from building the C stepping on B's routed slice.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - LT16
     - At ``SWEEP_WAIT`` 0 a row that needs a read takes the sweep 5 cycles while descriptors stream, against the ``SWEEP_WAIT`` + 4 of the interface, in A and B: the sweep asks for its free cycle only after a cycle without a slot.
     - medium
     - The C stepping adds the sweep's request at ``SWEEP_WAIT`` 0 to the stall register's next state, so the pipeline stops for the bubble cycle and the sweep reads in it (the interface, C stepping). A and B keep the 5-cycle row as a listed erratum.
     - ``sweep_wait_zero`` at both levels in all three steppings
     - C 3.994 cycles apart at the slice and 4.000 at each slice of the top, bound 4.063; A and B 5.0, failing as listed (bench-65e57a9, tb/runs.md)
   * - LT17
     - C's first patch raised the bubble in the cycle that finds no slot. It put the row table's state, the patch and S3's 200-bit load enable in one cycle (-623 ps before routing), and its cones changed every S3 data register (over 300 spare gates).
     - high
     - The request goes into the stall register's next state instead, so only that register's input changes. The cone search takes the late request at the patch's last gates.
     - patch timing before routing; sign-off of C
     - 19 spare gates; +289 ps on the patch's own path before routing; C's slice +6.6 ps at SS (signoff-c-65e57a9)
   * - LT18
     - The cone search found no changed register for C: its random patterns share one bias per chunk, so ``SWEEP_WAIT`` all zeros while the sweep waits never came up. A routed form of the patch missed setup by 180 ps, because B had taken the NAND2, NOR2 and inverter spares of the west half and the late input crossed 50 um to a free inverter.
     - high
     - 32 more pattern chunks with a bias per register bus, and stand-in spares: a nearby AOI22, OAI22 or XNOR2 serves a far NAND2, NOR2 or inverter, with inputs joined or tied low. Both are set for C alone, and B's patch comes out the same. This held for release 1.2's C. The repaired patch needs 218 spare gates where B leaves 206, so C's slice is now built on every layer from its RTL (runs/repair.rst, Third pass).
     - the cones' SAT proof; routed timing; sign-off equiv and rtl of C
     - patch proved; spares 6.3 um from their pins on average (24.8 before); equiv 2,981 of 2,981 registers (signoff-c-65e57a9)
   * - LT19
     - C's logic stands outside the spare grid's covered logic (merge, retire, range and FIFO control): no free spare of any type C needs lies within 15 um of all of ``u_sweep``, the stall register and the settings registers.
     - medium
     - Recorded as a finding of C's reach (runs/c_reach.rst); release 1.2's C used the spares that were left, and its timing, not its reach, decided. C's slice is now built on every layer with spares of its own (runs/repair.rst, Third pass).
     - ``make reach-slice-c``
     - fails as recorded: inverter 57.8 um, NOR2 50.6 um, NAND2 44.3 um, OAI22 21.2 um (reach-c-77e6e09)
   * - LT20
     - The Makefile defaulted to 4 threads while the records were made at 8 (flow) and 6 (ECO routing), and the detailed router's result depends on the count, so the README's commands did not rebuild the records as written.
     - medium
     - The counts are pinned per stage in the flow settings and are part of each stage's signature.
     - a build from an empty folder with the README's commands
     - A's databases, netlists and DEF of both levels come out byte for byte as in release 1.0 from an empty build folder (rel-53ce459)
   * - LT21
     - One sign-off run checks 36 of the slice's 80 windows and 94 of the top's 468, and the draws favour windows with many wires, so the slice's windows over ``u_context``, ``u_bitmap_hi`` and fill were never drawn in six draws.
     - medium
     - ``checks/drc_windows.py`` reads which windows each run checked. No practicable number of seeds covers every window (runs/drc_windows.rst), so the item stands open with a reason that starts with ``tool:``. The own check ``checks/drc_cover.py`` stands in for the windows left: the flow's deck on each of them, clipped with 1 um round it, judged by the rules that sign-off's runs list as stock, and the latch-up rule over the whole die.
     - ``make check-drc-windows-LEVEL``; ``make check-drc-cover``, ``make check-drc-cover-bad``
     - slice 64 of 80 after six draws, top 125 of 468 after two (windows-fd5d002); on the release build every window of all six levels checked, the ones left by the own check with no marker outside the stock rules (cover-3b64079); sign-off's item open as a ``tool:`` row
   * - LT22
     - The layer compare of A against B counted about eight times the slice's M1 and V1 changes at the top, not four, and nothing showed that the top's own layout was unchanged.
     - low
     - Traced: the top's GDS holds each kit cell and via cell twice, as identical copies, so a changed via counts eight times (runs/compare_trace.rst). ``--leave-out rre_slice`` compares the top without its slices.
     - ``make compare``, ``make compare-c``, ``make compare-bad``
     - 0 layers differ outside the slices, A against B (compare-c7ec84f)
   * - LT23
     - The hand-off check read the shift SDC at SS only.
     - low
     - It reads both modes at SS, TT and FF for every level and stepping, and fails on a shift SDC that loads only at SS.
     - ``make check-handoff-bad``
     - the bad copy fails at TT and FF (handoff-196c13c, on the build of release-a8b354a)
   * - LT24
     - The top's GDS, as handed off, holds every kit cell and via cell that the slice uses twice over: the stream step reads the slice's GDS into a layout that already has those cells, and KLayout adds the second copy's shapes to the first.
     - low
     - The stream step reads a block's GDS so that a cell already in the layout keeps its own shapes, after checking that the block's copy is the same, and writes a shape that stands twice in the level's own cell once (runs/mask_gds.rst). Every level was signed off again.
     - ``make check-pins`` (no shape twice in a cell, kit cells as the kit draws them), ``make compare-1.1``, ``make check-pins-bad``
     - closed: 143 cells in each top's GDS, none with a shape twice, where release 1.1's top had 10,262 in 103 cells; flat M1 shapes at the top 2,484,929 against 4,959,242 (release-4605d34)
   * - LT25
     - The flow's DRC deck can't run over a whole released die: its latch-up rule sizes every device by 30 um and merges them, and the slice's run grew past 10 GB in that rule and was stopped by the system.
     - low
     - The own check runs the deck a window at a time and judges the latch-up rule over the whole die by its text (each device within 30 um of a contact), which is stricter than the deck's merged form.
     - ``make check-drc-cover``
     - latch-up met on all six levels, 0 um2 of device area farther than 30 um from a contact (cover-3b64079)
   * - LT26
     - A block's pins are streamed on the pin datatype alone. At the top, all 1,580 M4 pin shapes of the four slices (395 each) and 38 of their 180 M5 pin shapes join the top's wire to the slice's own only through the pin shape: on the drawing datatype the two wire ends stand apart, 17 to 24 nm at the M5 joins that the DRC deck flags (``M5.S.2``).
     - medium
     - The stream step writes each pin of a level on its metal's drawing datatype as well, at every level and stepping, and the own DRC check reads the drawing datatypes alone (runs/mask_gds.rst). Every level was signed off again. Up to release 1.1 the integration notes asked for the pin datatype to be merged into the drawing one.
     - ``make check-pins``, ``make check-pins-bad``, ``make check-drc-joins``, ``make check-drc-cover``
     - closed: 0 joins through a pin shape alone and every pin on drawing metal at all six levels, where release 1.1's top has 1,618 joins; no ``M5.S.2`` in x5y8 and x9y8 or in any window of the tops (release-4605d34)

Speed grade at 1 GHz
--------------------

The plan's section on the 1 GHz grade was reviewed after release 1.2 by one reviewer who had only the requirements and the plan and looked for faults against the budgets and at the limits (SG1 to SG5). The grade's own changes were then reviewed by two reviewers who had only the requirements and the plan, one on the pipeline and its hazards and one on budgets, floorplan and power (GR1 to GR10). The registered sweep lookup (SG2's fix) had landed in the RTL by then and was reviewed as written in the plan. The three port groups registered at the slice's edge were reviewed before their RTL landed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - SG1
     - Durations counted in ``clk`` cycles shrink by 20% at 1.0 ns. With ``TICK_DIV`` at 799 a tick is 0.8 us, so the reset ``QUARANTINE`` covers a segment lifetime of 0.8 ms, not 1 ms. A reset minimum length that counts a ``fab_clk`` edge as 2 ``clk`` cycles is short by half a cycle an edge.
     - high
     - Reset values stay. The interface's section on the grade gives the tick, the lifetime covered and the issue hold at 1.0 ns, and the integration notes ask the firmware for ``TICK_DIV`` = 999. The reset minimum lengths were counted again with a ``fab_clk`` cycle of 2.5 ``clk`` cycles: 10 and 4 cycles needed, 16 and 8 kept.
     - the bench's ``reset``, ``reset_core``, ``reset_fab``, ``reset_ahb``, ``reset_random``, ``wrap`` and ``reuse`` runs at ``+period_ns=1.0``, on C's RTL and on the grade's
     - pass: every run at 1.0 ns, on C's RTL (base-1g-a532a5a) and on the frozen RTL (bench-1g-27b4cfa)
   * - SG2
     - A sweep lookup registered to shorten the worst path either makes a row take ``SWEEP_WAIT`` + 5 cycles, or works on state a cycle old: a descriptor in the retire stage completes row r while the sweep re-arms r or sends an aborted record after the done record.
     - high
     - The lookup register is loaded a cycle ahead for both rows the pointer can hold next, with every update of that cycle forwarded, so it always equals the table and the row time stays ``SWEEP_WAIT`` + 4. Assertion ``sweep_lookup_forwarded``; the grade's pipeline model.
     - murphi model ``rre_pipeline_1g`` and its variant without the completion's forward; the bench's ``expiry``, ``sweep``, ``sweep_wait_zero`` and ``settings`` runs at 1.0 ns
     - pass: the model and its failing variant (model-1g-644937a), every bench run with the assertion (bench-1g-27b4cfa); the assertion fires with the completion's forward taken out
   * - SG3
     - One 130 um wire was taken as the budget of every slice port. From allocation and the merges to the south-far slice the route is about 170 um, so a slice closed against 80 ps fails flat timing on its allocation, free, completion and range ports.
     - medium
     - Each port group's budget comes from its own route at the top, measured on release 1.2's routed top (runs/grade_budgets.rst). ``tick``, ``cpl_taken`` with its row and ``place_data`` did not fit a cycle and are registered at both ends.
     - flat timing across the grade's levels at SS and FF (``make check-flat-timing-1g``)
     - open: -5.0 ps into the slices in the first pass, on the taken row (pass1-1g-4ab3679); the frozen RTL registers it, and its flat timing comes with the closure
   * - SG4
     - With the slice's outline fixed, one added 128-bit stage of scan flops takes it from 52.2% to 52.7%, and upsizing and hold cells add more.
     - medium
     - The slice's outline is set from the grade's synthesis at 52% and frozen with its RTL, the top's from it at 3:2 with 12 um channels.
     - the floorplan script's utilization, and the floorplan check on the placed slice
     - frozen core 96.120 by 72.090 um, 52.0% with the spares, 52.5% placed (trial-1g-af62565)
   * - SG5
     - The SRAMs were kept at 2.5 mW while the logic's power scaled. The top's 1.86% at 800 MHz scales toward 2.3%, above its 2.0% share.
     - medium
     - The grade's limits take each SRAM at 3.125 mW. The top's grid gains capacity, sized from the first pass's drop at the grade's power.
     - sign-off's ir and power at both grade levels
     - open: the top 2.18% on VDD and 2.12% on VSS on A's grid, the slice 0.62% (pass1-1g-4ab3679)
   * - GR1
     - With C's reset values every interval counted in ticks is 20% shorter in time at 1.0 ns, the quarantine included, so a late segment of an earlier life can match a reused row.
     - medium
     - As SG1. The plan points to the interface's section on the grade.
     - as SG1
     - as SG1
   * - GR2
     - The plan calls the grade C's function without saying what C changes, so its claims about the row-state updates, the stall threshold and the row time can't be checked.
     - low
     - The plan has a section on C.
     - none needed
     - closed in the plan
   * - GR3
     - The lookup register's list of forwarded updates leaves out the fresh flag's clear, so a register that held the flag would keep it set after the first write.
     - low
     - The register holds the three state bits alone; generation, fresh flag and reissue count are read from the table as in C. The plan says so.
     - assertion ``sweep_lookup_forwarded`` in every bench run
     - pass in every bench run (bench-1g-27b4cfa)
   * - GR4
     - If a tick restarted a pass, the pointer could jump to row 0 while the register loads the current or the next row.
     - low
     - No fault in the design: the sweep acts on a tick only while idle, and the pointer steps to the next row or, after the last, to row 0. The plan says so.
     - assertion ``sweep_lookup_forwarded``
     - pass in every bench run (bench-1g-27b4cfa)
   * - GR5
     - The slice's core was sized from synthesis without its 2% of spares, so it stands at 52.7% before the tree and repair.
     - medium
     - The frozen core counts the spares as cells: 96.120 by 72.090 um at 52.0%.
     - the floorplan script and the floorplan check
     - as SG4
   * - GR6
     - The grade's die breaks A's goal of 44,000 um2.
     - low
     - The goal is A's. The grade's limits set none, and the plan gives the grade's die.
     - none needed
     - closed in the plan
   * - GR7
     - The budget figures did not add up: a wire cost that gave 190 to 330 ps was quoted as 300 to 690 ps, the registered groups did not follow the stated rule, and two figures were given for the time between flops.
     - low
     - The plan states what the 300 to 690 ps holds and the registered groups' own rule, and uses 930 ps throughout.
     - none needed
     - closed in the plan
   * - GR8
     - The top's port budgets at 1.0 ns were not stated; counted from the clock root, the strip's insertion delay takes the completion outputs past their 340 ps.
     - high
     - No fault in the design: the budgets are the specification's, counted from the mean clock arrival at the port registers, as sign-off counts them. The plan says so.
     - sign-off's slack and port skew at the top
     - the port budgets hold at the top but for ``reissue_ready`` (-41.7 ps, pass1-1g-4ab3679), whose queue the frozen RTL restructures
   * - GR9
     - The slice port budgets add up to exactly 965 ps and leave no room for OCV on the clock paths that the strip and the slices do not share.
     - medium
     - The measured top part holds the launch clock's late derate, and the 50 ps of margin covers the capture side's early derate and the balance between the trees. Flat timing checks the sum.
     - flat timing at SS and FF
     - as SG3
   * - GR10
     - The SRAM read to bitmap write figures rest on a typical view and were not marked as estimates.
     - low
     - Marked as estimates, with the slowdown at which the path would fail (1.38 times).
     - none needed
     - closed in the plan
