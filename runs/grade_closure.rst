Closure of the 1 GHz grade
==========================

The grade's RTL, frozen at 27b4cfa, was routed at both levels with the flow changes below and judged by ``signoff run`` at each level. Each class of miss that the first pass left (runs/grade_first_pass.rst) is taken in turn with its cause, its fix and the run that shows it. Figures from the flow are its own timing on its own extraction, and figures from sign-off name the run.

.. code-block:: text

   make GRADE=1g final-slice route-top final-top
   signoff run signoff/rre_slice_1g.toml -j 4 --out build/signoff/rre_slice_1g
   signoff run signoff/rre_top_1g.toml -j 4 --out build/signoff/rre_top_1g
   make check-flat-timing-1g

Runs
----

=================== =================================================================================
run                 what changed
=================== =================================================================================
g2-1g-d494192       frozen RTL; gated trees rebuilt from sink clusters with one root driving every leaf;
                    scan_en crossings false in the top's flow SDC; top grid at 2.16 um; the grade's
                    ECO script. The first top route was stopped by the system for want of memory.
close-1g-8a1afa7    a branch level in each gated tree; free registers on their nearest leaf; slice
                    rebuilt from the clock tree, top from placement
close-1g-d2bb6b1    the top's ECO with repair on, through its wrapper (flow/eco_top_1g.tcl)
close2-1g-5191a71   for flat timing: the slice's scan pins carry the top's scan budget and route; the
                    top's ECO balances the slices' clocks and repairs hold to 17 ps; both ECOs check
                    the routed die; slice rebuilt from placement (its stages up to routing ran at
                    3b6c63e), top from placement. Slice SIGNOFF PASS; top SIGNOFF FAIL on setup,
                    -1.5 ps at SS from ``place3_ready`` through a new delay cell (9 endpoints)
close3-1g-58b1018   the top's ECO again, its hold repair keeping 10 ps of setup where it adds a cell
=================== =================================================================================

``rre_slice_1g`` is **SIGNOFF PASS** (run close2-1g-5191a71, with its row in runs/signoff.csv). ``rre_top_1g`` is **SIGNOFF PASS** as well (run close3-1g-58b1018, with its row). Flat timing across the two levels meets hold at both corners and setup at FF, and misses setup at SS by 12.1 ps (Flat timing, below). The first two runs of the table signed off both levels before the flat-timing work (close-1g-8a1afa7 and close-1g-d2bb6b1); their figures are kept where a class cites them.

1. Slice clock tree
-------------------

The tree builder clusters sinks only on a net of more than 200 sinks. The slice's six gated nets have 128 to 192 (``CTS-0010`` in the clock tree log), so each register behind a gate hung straight on an H-tree leaf. The merge's hold registers run along the west edges of all three SRAMs, the H-tree's leaves fell on the macros, and legalization moved them away from their sinks. In the first pass the leaf ``clknet_4_10__leaf_u_merge/hold_clk`` sat 50.5 um from the centre of its 16 sinks, which spread over 31 by 25 um. That gave the 127.3 ps of slew at TT.

The grade's clock tree script (flow/rre_slice_cts_1g.tcl) now builds every gated net again after the tree builder. The sinks are split by halves along the longer side until a cluster holds at most 16 sinks within 24 um and its centre is off the macros. Each cluster gets a buffer at its centre, the leaf buffers are grouped the same way by 6 within 30 um under a branch buffer, and one root buffer beside the gate drives the branches. In g2-1g-d494192 the root drove the leaves directly. Signed off, that root net read 355 ps of slew at SS on the far leaves' inputs (limit 320), one of the sweep's port registers arrived 59.9 ps after the mean (limit 50), and the skew was 130 ps. The branch level answers that.

The same sign-off run found three spare flops at 85.2 ps of clock slew at TT. They stand in the channel west of ``u_bitmap_lo`` and the tree builder's 40 um clusters hung them on a leaf east of the SRAM. Registers farther than 12 um from their leaf now move to a leaf at least 5 um nearer (25 in close-1g-8a1afa7).

Clock slew at TT on placement parasitics, worst clock pin, and clock arrival at SS by group (ps):

========================= ================== ================== ==================
                          pass1              g2                 close
========================= ================== ================== ==================
worst clock pin slew, TT  58.2               20.8               18.4
free registers            245.3 to 263.8     246.3 to 261.0     246.3 to 261.0
merge hold registers      251.8 to 277.0     248.7 to 267.3     254.6 to 272.3
placement FIFO entries    245.7 to 271.9     243.6 to 267.6     259.2 to 281.4
sweep kept rows           258.8 to 270.7     251.7 to 266.4     255.0 to 273.7
SRAM clock pins           267.0 to 273.5     267.6 to 269.7     267.6 to 269.7
========================= ================== ================== ==================

2. SRAM clock arrival
---------------------

The SRAMs' clock pins are taken off the net before the tree builder runs and hung afterwards on a buffer of their own beside them, fed from the net above the nearest leaf of the free register tree (as in A). With no internal insertion in the SRAM's view, that puts their clock one buffer after the leaves' input, 14 to 16 ps after the free registers' mean at SS on placement parasitics. We keep it so. The write side gains that skew: the hold registers launch the bitmap write, and the first pass's 30 ps of early SRAM clock came from the hold registers' own tree, which ran late behind the gate, not from the SRAM. The read side pays it, and has the room. On the routed slice of g2-1g-d494192 at SS, the bitmap write enable has +64.1 ps (``u_bitmap_hi``) and +66.5 ps (``u_bitmap_lo``), the context SRAM's write data +39.5 ps, and the reads +98.7, +79.9 and +14.9 ps (the context SRAM into ``u_place/s5_duplicate``, the slice's second worst path). A later SRAM clock would take the last from the read.

3. Hold and the ECO stage's order
---------------------------------

Hold is repaired after the clock tree and after global routing with a 10 ps margin, as in A, and the ECO stage repairs what the router leaves on extracted parasitics, scan inputs included, with delay cells. The grade's slice takes its own ECO script (flow/eco_1g.tcl), since A's is an input of the released stages. A swap round is now taken back only if it takes a corner's worst hold below where it stood before the round, or below the margin from above it, so a miss that the router left no longer counts against it. Flops and clock tree cells keep their threshold voltage in the swaps: on the first pass's routed slice they were 12 of the first round's 293 cells, gave it no setup, and took 3 ps of hold at SS. On that database the stage now runs to its end: setup -79.3 to +20.0 ps at SS, hold -9.2 to +6.8 ps at FF, 288 cells to SLVT, 43 hold cells, 95 nets routed again, no marker, 15 minutes. On the grade's own routed slice (close-1g-8a1afa7) the first swap round took 13 cells to SLVT with no endpoint losing hold, repair added 16 hold cells and 2 buffers, 122 nets were routed again to no marker, and sign-off read +10.4 ps of setup at SS and +10.0 ps of hold at FF, scan inputs included.

With the scan budgets of close2-1g-5191a71 (Flat timing, below) repair left one hold miss at SS that it found no buffer for (``RSZ-0064``): ``scan_in[2]`` into ``spare_6_0_sdfh``'s scan input at -5.9 ps, behind a port buffer that setup repair had made ``BUFx4f`` in SLVT, with 34.8 ps of setup on the same pin. A delay cell put in by hand read worse, because the new net has no extracted parasitics and the flop's hold time rises with the cell's slow edge. The ECO now tries each buffer and gate on such a path in every smaller size and slower Vt of its kind, which keeps the nets and their parasitics. The port buffer went to ``BUFx4`` in RVT, at +12.9 ps of hold with setup positive, and sign-off read +0.9 ps of setup on that pin at SS.

At the top, the ECO stage without repair (A's top settings) left the routed top 46.6 ps short of setup at SS from ``scan_in[7]`` into ``u_slice1``'s scan input and 25.3 ps short of hold at FF from ``u_slice3``'s ``place_data`` into the placement output's spare register (sign-off, 31 endpoints). Both are on routed wires that the global-route estimate had met. The grade's top now runs the same script with repair on: setup -45.6 to +7.8 ps and hold -32.5 to +10.0 ps before routing, 145 hold cells and 36 buffers, 6,705 nets routed again (the neighbour halo of A's top settings) to no marker.

4. ``RSZ-0074``
---------------

The error came from ``repair_timing -setup``, the first command inside the incremental global route. On a routed database the resizer builds its buffer trees from the global router's routes in memory, and after ``read_db`` there are none. Each tree then held only the loads in the driver's own gcell: a net with none there gave ``RSZ-0075`` and was skipped, and ``u_rows/_09222_``, with one of its two loads in the driver's gcell, stopped the stage. Its three pins are all on M1 in two gcells, so this is not the missing via of a net with pins on two layers in one gcell. The grade's ECO script loads the routes from the database's guides (``grt::have_routes``) before repair and stops if there are none. With them the debug trace shows 1,241 route segments where it showed none, and repair runs to its end. At the top the loaded guides of one net, ``u_reissue_merge/_0559_``, miss one of its five pins (``EST-0026``, no route to ``place8116/A``), and repair stopped there again. The ECO's wrapper of the repair (now in flow/eco_1g.tcl for both levels) holds such a net as routed and lets repair go on, and it was the only one that stopped it.

The cause was traced afterwards on the routed top of close-1g-d2bb6b1. The route stage (flow/route.tcl) finds pin access points once, on the placement from the clock tree stage, and then repairs and legalizes twice with a global route after each, so the stored guides follow access points found before 1,654 cells moved and 418 were added. The detailed router and the ECO find the access points again. ``place8116`` had moved one row down, and its ``A`` pin straddles a gcell edge, so its new access point lies in a gcell that the stored guide does not cover. Routed afresh from the database's own access points, 86 pins on 86 nets of that top fall outside their stored guides, all on cells that the route stage moved or added, and they include every pin that ``EST-0026`` named in the ECO. A replay on the clock tree database, with the cells moved to their routed places, put 62 of 74 such pins where the stored guide has them, and with ``pin_access`` run again 73 of 74 where the ECO looks. Running ``pin_access`` after each legalization of the route stage would remove the mismatch; that change reruns both levels' routes and has not been made, so the repair wrapper stays.

5. ``scan_en`` in the flow's constraints
----------------------------------------

The enable also reaches the fabric clock's scan flops and clock gates. Launched from ``clk`` it was timed into them with the 0.5 ns between the two clocks' nearest edges, which no sign-off mode has: func holds ``scan_en`` at 0, and in shift both clocks run at 10 ns in phase. The trial placement of the frozen top read -1 ps from this path (``scan_en`` to ``u_ahb/access_wdata[0]``, -0.7 ps). The flow SDC now launches the enable from each clock for that clock's loads, and the two crossings through it are false paths. Shift paths within each clock are still timed and repaired. The top placed at +17.0 ps (g2-1g-d494192), with no ``scan_en`` path among its 60 worst.

6. Top grid
-----------

The M6 and M7 straps are every 2.16 um in place of 2.7 um (flow/settings/grade_1g.mk), and the bump sources were generated again from the new grid (1,350 points on VDD and 1,332 on VSS). Before the run, psm on the first pass's final top with its straps swapped gave, scaled against sign-off's first-pass 2.18% and 2.12% (a factor of 1.00 at the same worst points):

================================ ======= ======= ======================================
grid                             VDD     VSS     worst point
================================ ======= ======= ======================================
M6 and M7 at 2.7 (first pass)    2.18%   2.12%   ``u_slice0``, ``u_reissue_stage0``
M6 and M7 at 2.16                1.79%   1.79%   the completion and reissue SRAMs
M7 alone at 2.16                 2.10%   2.03%   ``u_slice0``, ``u_slice1``
M7 at 0.64 um wide, 2.7          2.11%   1.97%   ``u_slice0``
M6 and M7 at 1.62                1.54%   1.51%   SRAMs
================================ ======= ======= ======================================

A global route of the first pass's top with the new straps had no overflow. The straps take 29.8% of the router's M6 capacity and 53.8% of M7's (23.7% and 43.0% at 2.7 um). Over a near slice 701 of 1,164 M6 tracks stay free, a little under the plan's 750, and the global router put up to 216 wires across ``u_slice0`` on M6 (31% of the free tracks) where the plan counted 420. pdngen gave no warning and no failed via at 2.16 um. It places two M5 to M6 vias of another form on VDD at (52.452, 87.269) and (55.152, 87.269), where an M6 strap crosses the end of an M5 strap in the middle channel, and sign-off's DRC decides on them.

7. Delay-cell hold repair at the top
------------------------------------

The top's ECO now repairs hold with delay cells (145 in close-1g-d2bb6b1), and its routing ran clean, with no ``DRT-1231``. The stop was not reproduced on the first pass's top either, in three ECO routes with 72 to 76 hold cells, with and without the neighbour halo and the padding. From the router's source, ``DRT-1231`` is raised when a worker must connect a pin and none of the pin's access points lies inside the worker's box, which needs an old wire meeting the pin away from its new access points and a worker edge through the pin. The checks on the first pass's top ruled out stale access points (the preferred access of all 12,579 flop data and scan pins is the same before and after), padding ignored in legalization, and hold cells abutting flops (eight of them routed clean). The wrapper routes the named pins' nets again if the stop comes back.

The stop came back in the slice's ECO of close2-1g-5191a71, after 67 new, moved or resized cells and 213 nets routed again: ``[ERROR DRT-1231] Pin u_rows/alloc_ack_reg/SE does not have access point``, on the scan enable, a net that the ECO had not touched. The wrapper, now in flow/eco_1g.tcl for both levels, took the enable's wires away, found the access points again and routed once more, and the slice signed off with no marker. A's halo of neighbours routed again and its padding are dropped from the grade's top, whose ECO now routes 4,263 nets where it routed 6,705; the top's route in close3-1g-58b1018 did not stop.

8. Router marker on M3
----------------------

The first pass's marker was a corner spacing of 19.7 nm (rule 20 nm) between two router via pads on adjacent M3 tracks, the ``VIA23`` of a ``scan_en`` tree net and the ``VIA34`` of ``u_alloc/net9459``, in the channel between the completion and reissue SRAMs. No cell shape was involved. It came from the first route: the router's own count ended at 0, the final pass's report was empty, and its checker run on the finished die finds it. Nothing in the flow ran that checker on the finished die. The top of close-1g-d2bb6b1 has no such marker (sign-off's routing check passes), and the grade's own window DRC of the first pass found it again as ``M3.S.6`` in window x3y10. A check of the routed die in the ECO stage, with the marked nets routed again, cleared it on the first pass's top in 34 minutes of routing. It is now the ECO stage's last step at both levels (flow/eco_check_1g.tcl): the checker runs on the routed die in four strips, a marker within 0.1 um of the checker's tile edges is left to sign-off, and the nets of any other marker lose their wires and are routed again, twice at most. In close2-1g-5191a71 and close3-1g-58b1018 it found no marker off the tile edges (219 on them in the slice, 469 at the top), and sign-off's routing and DRC checks pass at both levels.

9. Placement
------------

The routed slice leaves its north-east corner above ``u_bitmap_hi`` nearly empty, about 16 by 30 um, while the logic packs west toward the pins (runs/rre_slice_1g_route.png). The SRAM's pins face west, so nothing draws logic there. No path fails in close-1g-8a1afa7 and the clock tree has no sink in that corner. Of the 30 worst setup paths of the final slice, six end in row-state registers at x = 73 to 82 um beside the corner, at +25 to +30 ps on the flow's extraction; the worst path (+10.4 ps at SS, ``u_sweep/kept_context[50]`` to ``u_rows/sweep_state[1]``) and the rest lie farther west. Spreading logic into the corner would lengthen the wires to the pins, and it would shorten no path that binds, so the placement stays as it is.

10. Flat timing
---------------

The flat timing of close-1g-d2bb6b1's two sign-off runs (``make check-flat-timing-1g``, run flat-1g-d2bb6b1) missed setup at SS by 14.1 ps, from ``scan_in[7]`` into the head of ``u_slice1``'s chain 3 (``u_sweep/kept_row[91]``), and hold at FF by 5.5 ps, from ``place0_ready`` into ``u_place_out0/place_taken``. Both misses had two parts.

*The slice's scan budget.* The slice gave its scan pins 300 ps, a figure set before the grade's top had a scan port budget (runs/grade_budgets.rst). In functional mode the top gives its own scan ports 500 ps outside, and each chain's route across the top takes 162 to 233 ps more on the way in and 222 to 261 ps on the way out, so the slice timed its chain heads 400 ps too early and left them with a slow path (three hold buffers, and a ``BUFx2`` driving 14 fF to the chain's first flop, 229.5 ps from the pin). Each chain's pins now carry the 500 ps and that chain's route, rounded up with 50 ps in hand (725 to 800 ps in, 775 to 825 ps out, constraints/1g/rre_slice_common.sdc and the plan's Port budgets). The slice's repair then shortened those paths (``hold4917`` into ``kept_row[91]`` went from 101.7 to 64.6 ps).

*The die's mean.* Flat, the top's ports count from the mean clock arrival over every register of the die, and the slices hold three quarters of them. The top's tree balances the slices against the strip at its clock tree stage on estimated wires, and routed and extracted the slices' registers came 8 ps (west pair) and 20 ps (east pair) ahead of the top's own, so the die's mean stood 10.4 ps ahead of the top's at SS and 11.3 ps at FF (the sign-off runs' netlists and parasitics, timed flat). Every top input path then read that much less hold flat than in the top's own run. The top's ECO now balances on extracted parasitics first: the buffers that clock the slices alone go one Vt slower, one at a time, while that brings the slices' registers nearer the top's mean at SS and FF (flow/eco_top_1g.tcl). In close3-1g-58b1018 it took ``clk_h``, ``clk_h_east`` and ``clk_h_balance1`` to RVT:

=========================== ===================== =====================
slices against the top (ps) SS before, after      FF before, after
=========================== ===================== =====================
``u_slice0``, ``u_slice2``  -10.4 to -11.1, +4.2  -9.3 to -9.9, -4.2
                            to +4.9               to -4.9
``u_slice1``, ``u_slice3``  -20.8, +4.2           -18.4, -9.7
=========================== ===================== =====================

The Vt steps are coarse and slow the SS corner more than FF, so the die's mean is still a few picoseconds ahead of the top's at FF. The top's ECO therefore repairs hold to 17 ps in place of 10, and keeps 10 ps of setup where it adds a delay cell: with the 17 ps alone a cell on ``place3_ready``'s path took sign-off's setup to -1.5 ps at SS (close2-1g-5191a71).

Flat timing of close2-1g-5191a71's slice and close3-1g-58b1018's top (run flat-1g-58b1018):

.. code-block:: text

   flat_timing: SS worst setup slack (ps): all paths -12.1, into the slices -12.1, out of the slices 95.8
   flat_timing: SS worst hold slack (ps): all paths 30.8, into the slices 96.5, out of the slices 75.9
   flat_timing: FF worst setup slack (ps): all paths 146.7, into the slices 183.1, out of the slices 252.3
   flat_timing: FF worst hold slack (ps): all paths 3.3, into the slices 42.3, out of the slices 17.6

============================ ================== ==================
flat timing (ps)             flat-1g-d2bb6b1    flat-1g-58b1018
============================ ================== ==================
SS setup                     -14.1              -12.1
SS hold                      +21.2              +30.8
FF setup                     +154.6             +146.7
FF hold                      -5.5               +3.3
============================ ================== ==================

Hold is met at both corners. Setup at SS still misses on the same path, and a top input path (``issue_data[1]`` into ``u_alloc/alloc_base[1]``) reads -4.1 ps flat, since after the balance the die's mean comes about 3 ps after the top's at SS. The scan path's remaining miss comes from the slice's Liberty view. ``write_timing_model`` gives each input's setup and hold as one number, taken with an ideal edge at the pin, while the top drives the slice's inputs with a median slew of 74 ps at SS and up to 198 ps (147.6 ps at ``u_slice1/scan_in[3]``), and the pin's capacitance in the view leaves out the slice's own wire behind it. The slice's first stage pays for the slow edge, 97.3 ps for ``hold5297`` behind that pin flat. A view of the same slice written with an 80 ps edge on every input moves that pin's setup by 25.3 ps (from -44.0 to -18.8 ps), and the top's own timing of this run then still meets every path into the slices (worst +13.4 ps, on ``u_slice1/scan_in[0]``) where the ideal view gives +38.7 ps. So the top's sign-off, which times the slices by these views, does not see the slow edges that flat timing charges. The fix is to write the views at the edge the top is held to and to hold the top's slice inputs to it (a maximum transition on the view's input pins, which the top's repair and sign-off's electrical check both enforce). That changes the early views and so reruns the top from placement, and it has not been done yet. Flat setup at SS stays in signoff/pending with these figures.

Results
-------

``signoff run`` on each level, both modes, every corner. Setup and hold are sign-off's worst in each corner.

=============================== =============================== ===============================
figure                          ``rre_slice_1g``                ``rre_top_1g``
=============================== =============================== ===============================
run                             close2-1g-5191a71               close3-1g-58b1018
verdict                         SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
setup SS / TT / FF (func)       +0.9 / +47.3 / +72.2 ps         +2.2 / +97.7 / +141.5 ps
hold SS / TT / FF (func)        +27.4 / +17.9 / +9.5 ps         +34.8 / +19.1 / +7.6 ps
shift mode                      setup +4.99 ns, hold as func    setup +0.34 ns, hold as func
clock slew at TT                32.4 ps                         24.4 ps
insertion delay, skew at SS     249 ps, 69 ps (A: 246, 72)      431 ps, 109 ps
static IR, SRAMs at 3.125 mW    0.57% VDD, 0.62% VSS            1.92% VDD, 1.84% VSS
power at SS                     30.5 mW, 25.9 mW of it SRAMs    155.6 mW with the four slices
SLVT share                      7.7%                            3.6%, 6.7% over the die
cells placed, utilization       22,144, 55.8% of the core       29,592, 80.0% of the core
die                             100.440 x 76.410 um             263.196 x 175.230 um
spares                          50 clusters, 2.0% of the        96 clusters, each type within
                                cells, each type within 10.8 um 11.3 um
coverage, mutants               100%, 96.7% / control 90%       100%, 93.3% / control 100%
router markers, DRC, LVS        0, pass, pass                   0, pass, pass
=============================== =============================== ===============================

The slice's worst setup path is now ``scan_in[2]`` into the head of chain 2 (``spare_6_0_sdfh``), against its new 800 ps budget, and the top's is ``issue_data[1]`` into ``u_alloc/alloc_base[1]``. The top's ECO added 1,921 delay cells where close-1g-d2bb6b1's added 145 (hold repaired to 17 ps in place of 10), which took its utilization from 79.7% to 80.0% and its SLVT share from 5.0% to 3.6%. SLVT shares are from checks/slvt_share.py on sign-off's netlists, spares from ``make GRADE=1g check-spares-slice check-spares-top``.

Flat timing is in section 10, above.

Not run or not met
------------------

* Flat setup at SS (section 10). Writing the slice's views at the edge that the top is held to, with that edge as each input's maximum transition, changes the early views and reruns the top from placement. It has not been done.
* Running ``pin_access`` after each legalization of the route stage (class 4) has not been done, so the ECO's repair still holds a net as routed (``u_reissue_merge/_0554_`` at the top of close3-1g-58b1018).
* Release 2.0 has not been run.

The grade's own DRC of the windows that sign-off's draws leave passes on both levels as signed off (``make GRADE=1g check-drc-cover-1g``, run cover-1g-58b1018): the 52 of the slice's 88 windows and the 388 of the top's 486 that the runs' draws left went through the flow's deck with no marker outside the stock rules, and latch-up is met over each die. The grade's hand-off views were written from both sign-off runs and read back in both modes at SS, TT and FF, and the check failed on the copy without the slice's TT Liberty and on the shift SDC that reads at SS alone (``make GRADE=1g handoff check-handoff-bad``, run views-1g-58b1018, as in views-1g-92fc92e before). ``make GRADE=1g check-pins`` passes both levels (every pin and every join on drawing metal, no shape twice), and ``check-pins-bad`` fails on release 1.1's stream of the grade's top as it should (same run).
