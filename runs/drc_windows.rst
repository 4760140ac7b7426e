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
