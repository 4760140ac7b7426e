The hand-off GDS as a mask reads it (release 1.2)
==================================================

A mask shop builds the metal masks from the drawing datatypes. Up to release 1.1 the stream step wrote each level's pins on their metal's pin datatype alone, so a mask of the drawing datatypes lacked metal at every pin, and the top's GDS held the slice's kit and via cells twice (design review LT24 and LT26). Release 1.2 changes the stream step alone. This record covers the change, the checks that come with it and the runs that showed it.

Cause
-----

The DEF reader of KLayout puts each pin of the level's own DEF on the pin datatype of its metal (for example 40/251 on M4) and its label on the label datatype (40/2). Nothing puts it on the drawing datatype (40/0). Inside a level the router's wire ends on or inside the pin, so most pins are partly covered by drawing metal. Between levels it is worse. The top's router ends its wire inside the slice's pin shape, and the slice's own wire ends at the pin's other end. On M4 the two wire ends stand 48 nm apart on the drawing datatype at every one of the 1,580 M4 pin shapes of the four slices, and on M5 at 38 of the 180, 17 to 24 nm apart. Only the pin shape joins them. The ``signoff`` command's drc and lvs count the pin shape as metal, so both passed.

The stream step read the slice's GDS into the top's layout, which already held the kit's cells and the top's own via cells. KLayout's reader adds a cell's content to a cell of the same name that is already in the layout, so each kit cell and via cell that both levels use held every shape twice (runs/compare_trace.rst).

Fix
---

``flow/stream_gds.py`` now does three more things, at every level and stepping, since B's and C's levels stream through the same step:

* Each pin shape of the level's own cell is written on its metal's drawing datatype too. Its pin and label stay as they were.
* A shape that stands twice in the level's cell, on one layer, is written once. The DEF's routing repeats some patch rectangles (73 in A's slice, 75 in B's and C's, 152 at the top), and a pin can lie exactly on a wire (34 of the slice's 45 M5 pins, and all 186 M7 pins of the top).
* A block's GDS is read with cell conflicts resolved as ``SkipNewCell``, so that a cell already in the layout keeps its own shapes. The emptied LEF cells are marked as ghost cells while they wait, and KLayout fills a ghost cell in every mode. Before each read the step compares every cell of the block's GDS that is already in the layout with that cell, shape by shape and instance by instance, and stops if one differs, since a skipped cell of the same name but other content would go unseen otherwise. It also stops on a cell name that KLayout had to rename.

The GDS header no longer carries the date it was written, so the same layout gives the same bytes, and the GDS stages rerun on the content of their inputs like the other stages. No routed database, netlist, DEF or SPEF changes.

Checks
------

``checks/gds_pins.py`` (``make check-pins``) reads a level's GDS as a mask would. The pin datatype is read only to find each pin. It fails on a pin of the level that is not wholly on drawing metal of its layer, on a pin of a block (``--block rre_slice`` at the tops) that the level's wire reaches but whose drawing metal on both sides does not touch, on a shape that stands twice in one cell and layer, and on a kit cell that is not as the kit's own GDS draws it. The kit's cells hold some shapes twice in the kit's own GDS (113 of them in the top's cells), and those are counted apart.

``make gds-1.1`` writes release 1.1's GDS of all six levels again from the build's final databases, with release 1.1's stream step taken from that release's commit by git. On the build of release 1.1's flow (build11-aa13a09) its output equals the GDS of that build's own stream byte for byte at every level, once the dates in the header are left out.

``make check-pins-bad`` runs the count on release 1.1's top and must fail there. ``make compare-1.1`` compares each level with release 1.1's and allows only shapes added on a metal's drawing datatype that are pin shapes of the new GDS; it also compares each top without its slices. ``make check-digests`` holds every level's final database, netlist, DEF and SPEF (the SPEF without its date line) to ``runs/release_1.1.sha256``, which ``make digests`` wrote on build11-aa13a09. ``make check-drc-joins`` runs the flow's DRC deck on the top's windows x5y8 and x9y8, which hold pin joins on M5, at each stepping, and on release 1.1's top, where it must flag ``M5.S.2``.

Runs
----

**build11-aa13a09.** Release 1.1's flow was built again from an empty folder on this machine, at the pinned thread counts, in 1 h 48 min for all three steppings. ``make digests`` on that build wrote ``runs/release_1.1.sha256``, and ``make gds-1.1`` on the same finals gave its GDS byte for byte, once the header's dates were left out. The records of release 1.1 (release-8e7e60f) kept no digests, so this build is the reference of the files that the stream step must leave as they were.

**dev-0446b87.** The new stream step on a copy of that build: only the six GDS stages ran again, the stage signatures of every other stage held. ``make check-pins`` passed at every level, ``make check-pins-bad`` failed on release 1.1's top as it should, and ``make compare-1.1`` passed at every level and at each top without its slices. Sign-off's drc passed on the new slice GDS (``--only drc``), and then ``make -j2 release`` in the same folder gave SIGNOFF PASS with ``--release`` for ``rre_slice`` and ``rre_slice_b`` before it was stopped for the release run.

**release-0446b87.** The first release run, ``make -j3 release`` in a clean checkout, ran beside dev-0446b87's sign-off runs of two tops. The system stopped the top's detailed route for want of memory (``Out of memory: Killed process 5859 (openroad.bin)``, 14.2 GB resident), with the two sign-off runs at about 25 GB between them. The release target now runs the tops' sign-off one at a time (``SIGNOFF_ONE_TOP``), beside the slices' runs and the build, and runs at ``-j2`` (commit 4605d34). Nothing else of the dev run went on beside the release after that, but for ``make compare-1.1`` and one ``--only drc`` run, both at low priority.

**release-4605d34.** Release 1.2: a clean checkout of 4605d34 beside the locked limits, an empty build folder and the pinned thread counts, ``make -j2 release`` in one go, 3 h 43 min from the empty folder to the last check. SIGNOFF PASS with ``--release`` at all six levels, with the figures of release 1.1 but for the mutant draws (tb/runs.md). Every own check, flat timing of A, B and C and the layer compares of A against B and B against C passed, and so did:

* ``make check-digests``: every level's final database, netlist, DEF and SPEF as in ``runs/release_1.1.sha256``. Each GDS is byte for byte dev-0446b87's, so the counts below, made on that build, hold for the release.
* ``make check-pins`` at all six levels, and ``make check-pins-bad`` failing on release 1.1's top with 1,580 M4 and 38 M5 joins through a pin shape alone and 10,262 shapes twice.
* ``make check-drc-cover`` reading the drawing datatypes alone: every window of every level checked and no marker outside the stock rules, no ``M5.S.2`` among them; latch-up met over each die. The deck ran 44, 23 and 10 of the slices' 44 windows left (the rest took the report of a clip with the same shapes) and 314, 232 and 86 of the tops' 374.
* ``make check-drc-joins``: windows x5y8 and x9y8 of each top pass with no marker outside the stock rules, and release 1.1's top fails there with the 22 ``M5.S.2`` markers of design review LT26 (``M5.S.2 in window x5y8 at (52.8960 76.0960) (52.9200 76.0960)`` is the first).
* ``make compare-1.1`` at all six levels and at each top without its slices, with the additions in the table below.
* ``make handoff`` and ``make check-handoff-bad``: the views of all three steppings written from the new GDS and read back in both modes at SS, TT and FF, and both bad copies failing.

Counts on the GDS of release 1.1 and of release 1.2 (``checks/gds_pins.py``, the pin datatype read only to find the pins). Each entry gives release 1.1's figure, then release 1.2's. The second column counts the level's own pins that are not wholly on drawing metal, and the last the shapes that stand twice in one cell and layer, with the kit cells that differ from the kit's own GDS:

======================= =========================== =========================== ======================== =============================
level                   pins off drawing metal      joins by pin shape alone    cells, shapes            shapes twice
======================= =========================== =========================== ======================== =============================
``rre_slice``           406 / 0 (M4 395, M5 11)     no slices                   107, 250,515 / 250,848   73 / 0
``rre_slice_b``         406 / 0                     no slices                   107, 252,130 / 252,461   75 / 0
``rre_slice_c``         406 / 0                     no slices                   107, 252,439 / 252,770   75 / 0
``rre_top``             1,234 / 0                   1,618 / 0                   143, 625,437 / 616,815   10,262 in 103 cells / 0
``rre_top_b``           1,234 / 0                   1,618 / 0                   143, 627,052 / 618,428   10,264 in 103 cells / 0
``rre_top_c``           1,234 / 0                   1,618 / 0                   143, 627,361 / 618,737   10,264 in 103 cells / 0
======================= =========================== =========================== ======================== =============================

At the tops the 1,234 pins are 1,094 on M4 and 140 on M5, 77 of them with no drawing metal under them at all, and the 1,618 joins are 1,580 on M4 and 38 on M5. The top's 186 M7 pins lay on drawing metal in release 1.1 already. The kit's own GDS holds 103 shapes twice in the slice's kit cells and 113 in the top's, and those stand as the kit draws them.

Layer compare of release 1.1's GDS against release 1.2's (``make compare-1.1``). No front-end layer differs at any level, no shape is removed on any layer, and every shape added is a pin shape of release 1.2 on its metal's drawing datatype. The flattened shape counts fall at the tops, since each kit cell and via cell that the slice uses now holds its shapes once:

=============== =================== =================== ============================ ===========================
level           M4 drawing added    M5 drawing added    M1 shapes, flattened          V1 shapes, flattened
=============== =================== =================== ============================ ===========================
``rre_slice``   395                 11                  431,525 / 431,525            644,303 / 644,303
``rre_slice_b`` 395                 11                  431,612 / 431,612            644,390 / 644,390
``rre_slice_c`` 395                 11                  431,629 / 431,629            644,407 / 644,407
``rre_top``     2,674               184                 4,959,242 / 2,484,929        4,320,594 / 3,740,197
``rre_top_b``   2,674               184                 4,959,938 / 2,485,277        4,321,290 / 3,740,545
``rre_top_c``   2,674               184                 4,960,074 / 2,485,345        4,321,426 / 3,740,613
=============== =================== =================== ============================ ===========================

At the top, 2,674 is the four slices' 1,580 M4 pins and the top's own 1,094, and 184 is four times the slice's 11 M5 pins that a wire did not cover and the top's own 140. Without its slices (``compare-1.1-own-LEVEL``), each top differs from release 1.1's in its own 1,094 M4 and 140 M5 pin shapes alone. The flattened counts that those runs printed were wrong: ``Region.count()`` still counted the instances that ``--leave-out`` had deleted from the layout (1,188,726 M1 shapes for the new top where 758,829 stand). Commit f084ab8 counts the shapes one by one. The verdicts rest on the compare of the shapes themselves, which does not use that count.
