DRC window coverage
===================

On ASAP7 the ``signoff`` command's drc splits the die into windows of about 10 um and runs the deck on a sample of them: 36 windows or a fifth, whichever is more, drawn by ``--seed``. For a release every window of every released level must have been checked at least once, so further draws are needed. This record (run windows-fd5d002) measures how fast the draws cover the slice and the top, on the release build (release-a8b354a).

============= ================= ============= ============== =======
level         die (um)          windows       window (um)    drawn
============= ================= ============= ============== =======
``rre_slice`` 97.146 x 73.980   10 x 8 = 80   9.715 x 9.248  36
``rre_top``   256.608 x 170.910 26 x 18 = 468 9.870 x 9.495  94
============= ================= ============= ============== =======

Reading the coverage
--------------------

``checks/drc_windows.py`` reads the cuts that a run leaves in its ``drc`` folder (``window*.gds``). A cut holds every shape that touches its window enlarged by 0.6 um, whole, and one tap cell. The script places each cut in the window grid over the level's GDS top cell: the window is the one whose enlarged box every shape of the cut touches, but for at most one tap cell's worth. It fails when a folder can't be read or holds no cut, when a cut is of another design, and when a cut fits no window or more than one. With ``--complete`` it also fails while any window is left, which is the release's test. ``make check-drc-windows-LEVEL`` runs it over ``build/signoff/LEVEL`` and the draws in ``build/signoff/drc-NAME-sN``. ``make check-drc-windows-bad`` shows it fail on a run folder without cuts and on a cut with two M2 boxes added in opposite corners of the slice. It was run here with ``DRC_WINDOWS_CUT`` set to a cut of seed 1, since this build folder holds no whole slice run:

.. code-block:: text

   drc_windows: FAIL build/checks/drc_windows_bad/empty/drc holds no window*.gds cut
   drc_windows: FAIL build/checks/drc_windows_bad/corners/drc/window0.gds fits 0 windows; the best touches 135593 of its 135595 shapes

Draws
-----

Each draw was run as ``signoff run signoff/rre_slice.toml -j 4 --only drc --seed N --out build/signoff/drc-slice-sN`` (``-j 3`` from seed 2 on), with copies of the release build's A slice in this build folder, and the top likewise with ``signoff/rre_top.toml`` and ``-j 4``. The machine was shared with other runs (load 10 to 28 on 15 cores), so the times are as seen and not the best case. Every draw passed drc with 0 violations.

================ ======== ======= ============= ===== =========
run              seed     cores   drc time (s)  new   covered
================ ======== ======= ============= ===== =========
slice, release   default  unknown 488           36    36 of 80
slice            1        4       651           15    51
slice            2        3       863           10    61
slice            3        3       680           1     62
slice            4        3       671           2     64
slice            5        3       777           0     64
top, release     default  unknown 1,568         94    94 of 468
top              1        4       2,312         31    125
================ ======== ======= ============= ===== =========

.. code-block:: text

   drc_windows: rre_slice, die 97.146 x 73.980 um, 10 x 8 windows of 9.715 x 9.248 um
   drc_windows: build/signoff/drc-slice-s5: 36 cuts in 36 windows, 0 new, 64 covered so far
     y7   #######...
     y6   ########..
     y5   ##########
     y4   ##########
     y3   ###.####..
     y2   ###.#####.
     y1   ###.#.###.
     y0   #.#.#####.
   drc_windows: not covered x1y0 x3y0 x9y0 x3y1 x5y1 x9y1 x3y2 x9y2 x3y3 x8y3 x9y3 x8y6 x9y6 x7y7 x8y7 x9y7
   drc_windows: 64 of 80 windows covered, 16 left

B's release runs drew exactly A's windows at both levels (the same default seed on the same die), so they added nothing to the coverage. A seed draws the same windows for A and B, and both steppings must still run each seed.

The draws are not uniform
-------------------------

Two draws of 36 out of 80 share about 16 windows when they are uniform. Ours shared 17 to 25 (20 on average), and at the top the second draw shared 63 windows with the release's, where 19 would be expected. The draws favour windows with many logic cells. Over the slice's six draws, the 12 windows without any logic cell were never drawn: four over ``u_context``, four over ``u_bitmap_hi`` (those hold only vias) and four in the north-east corner (fill and taps only). A uniform draw would take each of them with a chance of 0.45. At the top, the release's draw took 45 of the 46 windows with more than 300 of the top's own logic cells, and 13 of the 327 windows with none.

A model whose draw is weighted by each window's count of logic cells (sampling without replacement, 300 simulated sequences) follows the slice's coverage closely, and a uniform one does not:

============ ==== ==== ==== ==== ==== ====
draws        1    2    3    4    5    6
============ ==== ==== ==== ==== ==== ====
measured     36   51   61   62   64   64
weighted     36   51.2 58.0 61.4 63.3 64.4
uniform      36   55.7 66.6 72.5 75.9 77.7
============ ==== ==== ==== ==== ==== ====

At the top the pure cell weighting predicts 108 windows after two draws against 125 measured, since windows without the top's own cells are drawn there at 0.035 per window and draw. Adding a floor of 5 cells to every window's weight reproduces both figures (123 windows, 0.035).

Draws needed
------------

These are estimates from the fitted models, for one level and stepping:

* Slice, the 68 windows with logic cells: 19 draws for an even chance of covering all of them, 45 for 95%. At 11 to 14 minutes a draw on 3 or 4 cores, that is 4 hours for the even chance and up to 11 hours for 95%.
* Slice, the 12 windows without logic cells: none drawn in 72 chances, so each is drawn at most 0.04 times a draw (95% bound). Even at that rate an even chance of covering all 12 takes about 70 draws, and if their weight is zero no number of draws will reach them. With a floor like the top's fit, the median is about 220 draws.
* Top, every window: 165 draws for an even chance and 237 for 95%, most of them spent on the 327 windows without the top's own cells (234 of the 468 lie wholly inside a slice). At 39 minutes a draw on 4 cores that is 4.4 to 6.3 days.

A uniform draw would have needed 8 draws (13 for 95%) at the slice and 30 (41) at the top. Each figure doubles for the two steppings. Seeds alone will not cover the released levels in a reasonable time, and may never cover the slice's SRAM windows, so the release needs another way to check those windows.

Not run: draws of B's levels, and more than one further draw of the top. The weighting is inferred from the draws and is not read from the ``signoff`` command.

The windows left: an own check (release 1.1)
--------------------------------------------

Sign-off's drc stays open for the windows that its draws leave, as a ``tool:`` row in signoff/pending. For release 1.1 the project's own check stands in for those windows, on the release build (release-8e7e60f), in run cover-3b64079. It does not replace sign-off's drc on the windows that sign-off drew.

**First form, dropped: the deck over the whole die.** ``make check-drc-die`` (commit 7a64bb7) ran the flow's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, as shipped, hierarchical) over each released level's whole GDS, six runs side by side. Each reached the latch-up rule ``ACTIVE.LUP.1`` after about 12 minutes (slice) or 25 (top), and none got past it: the rule sizes every device by 30 um and merges the result, and in it the slice's run grew past 10 GB in 45 minutes and was stopped by the system for want of memory, with the other five at 6 to 10 GB when they were stopped by hand, 57 minutes in. A flat run of the slice (the deck with its ``deep`` line left out, a run-time copy) reached the same rule after about 30 minutes, and the rule alone, flat over the slice, had not ended after 6 minutes.

**The form used: the windows left, one at a time.** ``make check-drc-cover`` runs ``checks/drc_cover.py`` on each released level:

* The windows that sign-off checked come from the cuts in the level's own sign-off run and in any ``--seed`` draws beside it (``checks/drc_windows.py``). In the release build these are the default draws, 36 of the slice's 80 windows and 94 of the top's 468 at every stepping, and for A's slice a seventh draw, seed 6 (run seed6-e45a795: drc passed, 14 windows not in the default draw, among them x5y1, one of the 16 that six draws had not reached); together 50 of A's slice windows.
* Each window left is clipped from the level's GDS with 1 um round it, made flat, and run through the flow's deck as shipped. A marker that touches the window counts. One that lies wholly in the 1 um margin belongs to a neighbouring window, and the clip's cut edges make such markers.
* Up to release 1.1, each metal's pin shapes (datatype 251) counted as metal (datatype 0) in the clip. The deck reads the drawing datatype alone, and a block's pins were streamed on the pin datatype alone: at the top, the top's wire ends inside the slice's pin, and at 38 of the four slices' 180 M5 pin shapes it stops 17 to 24 nm short of the slice's own wire, so that only the pin shape joined them. The first run of the top's windows without this (commit e45a795, stopped after 232 of each top's 374 windows) had flagged those joins as ``M5.S.2``: 54 markers in six windows of ``rre_top``, x5y9, x9y9, x16y8, x16y9, x20y8 and x20y9, and as many in B's and C's tops. In two windows that sign-off drew and passed, x5y8 and x9y8, the deck flagged 22 such markers with pins left out and none with pins counted as metal (design review LT26). From release 1.2 the stream step puts every pin on its metal's drawing datatype too, and the clip leaves the pin datatype out, as a mask made from the drawing datatypes would.
* A window's deck report stands for every clip with the same shapes on every layer under the same deck (by the SHA-256 of both), at any level or stepping: the reports are kept by that key in one folder that all six levels' runs share. Runs that go side by side take up a clip that another run is working on after the rest, so each clip goes through the deck once. In cover-3b64079 the reports of cover-e45a795 stood so, within each level, for every window where the pins add no metal.
* A counted marker passes only in a rule that a passed sign-off run of the released levels lists among its stock markers (sign-off lists a marker there only in a rule that stock blocks break as well, and does not judge it). Any other marker fails the check with its window and place. The level's own run must have passed drc with 0 violations, on the same GDS (by its SHA-256 in the run's report).
* A clip holds too little for the latch-up rule: a window without a bulk or well contact of its own fails it. Its markers in the windows are set aside, and the rule is judged over the whole die instead, by its text: every part of every device active lies within 30 um of a contact of its kind (n devices: active with pselect outside nwell; p devices: active with nselect inside nwell). This is stricter than the deck's form, which lets a merged group of devices pass on one contact, and takes about 3 seconds for the slice and 30 for a top.

``make check-drc-cover-bad`` (run in the same build) fails as it should on a copy of the slice's GDS with two M2 boxes 5 nm apart in window x1y0 and its tap cells west of 70 um taken out, judged against a copy of the slice's sign-off run that names the copy's digest: ``M2.S.1 in window x1y0`` and ``ACTIVE.LUP.1 in the whole die`` (284 um2 of device area farther than 30 um from a contact, on each kind); and it fails on a run folder without a report.

Result on the release build (run cover-3b64079, ``make check-drc-cover`` with 4 decks side by side for each level, six levels at once): every window of every released level checked, and the check passes at each. "Kept" counts the windows whose clips held the same shapes as in cover-e45a795, so that those reports stood; the rest ran again, either because the earlier run had not reached them or because pin shapes add metal there.

=============== ========= ========= ============ ============== ============ ==============
level           sign-off  own check kept, rerun  stock markers  other        latch-up
=============== ========= ========= ============ ============== ============ ==============
``rre_slice``   50        30        30, 0        5,299          0            met
``rre_slice_b`` 36        44        41, 3        9,153          0            met
``rre_slice_c`` 36        44        41, 3        9,168          0            met
``rre_top``     94        374       234, 140     374,065        0            met
``rre_top_b``   94        374       231, 143     373,772        0            met
``rre_top_c``   94        374       234, 140     373,848        0            met
=============== ========= ========= ============ ============== ============ ==============

Latch-up over each whole die: 0 um2 of device active farther than 30 um from a contact of its kind; the slice has 33,364 n and 36,340 p device actives on 1,306 contacts of each kind, the top 178,486 and 194,620 on 8,200. At the slices the stock markers lie in the sign-off slice run's rules and in ``GATE.ACTIVE.S.4`` (8 markers in windows x1y1, x4y0 and x4y1 at each stepping), a rule that the tops' sign-off runs list as stock and that the slice's own draws had not met. At the tops 261,848 of the stock markers are ``V6.M7.AUX.2``, the rule with most stock markers in sign-off's own run of the top too.

What the check does not do: it does not judge the rules that sign-off counts as a stock block's, as sign-off does not; it judges latch-up in its own form, not the deck's; it runs no window that sign-off drew, but for the two control windows x5y8 and x9y8 of ``rre_top``; and its deck is the flow's, not sign-off's own copy, which was not read.
