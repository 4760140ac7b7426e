B stepping's ECO on the signed-off A slice
==========================================

This record puts the B stepping onto the A slice that signed off (signoff-caec10e, and unchanged since in signoff-6aa15d5), with spares and metal only. The patch was found, mapped and timed from the files of commit 91c077c (run eco-91c077c), on a copy of A's final database. ``make signoff-b`` then ran the whole ECO in the release clone on A's final slice of signoff-6aa15d5, routed it, and signed off both B levels (run signoff-b-94c2262); the last sections give its figures.

Setup at the range outputs
--------------------------

On the previous A slice the range patch missed setup by 348 ps at SS, because the clip of each range stood between the range register and the ``range_data`` ports, which leave the slice 300 ps of the cycle's outside part. The clip was moved into the range extractor. Each range now takes a third cycle, in which the run that reached segment 127 gets the last segment as its end and is dropped if it starts beyond it (the interface, B stepping). That cycle reads only the range register and the kept last segment, so the ports are driven straight from registers as in A.

Three changes to the cone search were needed before the patched database met timing:

* The end bits of the range register keep A's gates. Only the leg that holds the register's own value is rewired (for example ``u_range/_1967_/A1``), so the search result, which ends late in the cycle, keeps its routed path to the register.
* Register outputs with less than 300 ps of slack in A (the step bits) are read through a spare inverter placed beside the register, so that the patch's wires do not slow A's long paths, which start there.
* A spare that would feed more than three pins is copied onto further spares, unless it reads A's logic.

Each form was timed on the rewired database before routing, with OpenROAD at SS, the functional SDC and parasitics estimated from placement (A alone reads +92.7 ps that way, and +18.6 ps with sign-off's parasitics):

======================================================= ================ =========================================
form                                                    worst setup (ps) where
======================================================= ================ =========================================
clip cycle for the last run only, cones as before       -98.2            ``u_range/step[1]_reg/D``, after the search
the same, end bits on A's hold legs                     -99.3            ``u_range/step[1]_reg/D``
every range three cycles, clip from the position        -0.6             ``u_range/range_data[22]_reg/D``
the same, step bits through taps                        -17.6            from ``range_ready`` through A's load logic
the clip select kept as a net of its own (this run)     +80.6            ``u_range/position[4]_reg/D``, A's own path
======================================================= ================ =========================================

Patch
-----

.. code-block:: text

   cones: 3563 register, macro and port inputs compared, 11 changed
   cones: u_range/range_data[19]_reg/D keeps A's gates, the patch drives u_range/_1967_/A1 with B's u_range/_0073_
   cones: the patch is proved equal to B at all 11 changed register inputs, after 0 counterexamples
   cones: 49 B gates in the cones, 84 spare gates, aoi22 4, inv 29, nand2 22, nor2 24, oai22 5
   spares: farthest fixed pin from its spare 49.5 um, mean 12.6 um
   eco: 336 rewiring steps, 162 nets to route again
   eco: no cell moved, added or removed

The changed inputs are the seven end bits of the range register, the range valid flag, both step bits and the placement FIFO's stall flag. The patch takes no XNOR2 and no spare flop.

Routing
-------

The touched nets are routed in the session that rewires the spares. ``global_route -start_incremental`` before the rewiring and ``-end_incremental`` after it keep A's guides and give new ones to the 162 nets whose pins changed, and the detailed router then runs to its own end. It starts from A's wiring and may move neighbouring wires on M1 to M5, which [frozen] allows; it moves no cell. On the signed-off A slice it ended with no marker after four passes:

.. code-block:: text

   eco: 336 rewiring steps, 162 nets to route again
   eco: no cell moved, added or removed
   [INFO DRT-0199]   Number of violations = 604.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router markers after routing
   eco: 0 antenna violations after routing

That took 22 minutes on 6 threads in a trial build (eco-e7208a7) and 14 minutes in the release clone, and both gave the same database byte for byte. The flow's own timing of the result, on extracted parasitics, reads setup +13 ps and hold +19 ps at SS, hold +8 ps at FF.

Two other ways were tried first and dropped. Routing the touched nets in a session of their own, with every other net held as special wiring, ended with five M2 shorts where a touched net reached a spare's pin beside a held neighbour's wire (for example ``eco_n90`` against ``scan_en_tree0_34_net1580`` at (26.239, 13.266)), and stayed at five for 14 more passes. Releasing every neighbour with an M1, V1 or M2 shape within 0.15 um of a touched pin gave the router 1,633 nets, and it was still at 159 markers after more than 40 passes when it was stopped. The first ECO on the previous A slice had used the whole router, but capped at 8 passes, which left one short against the obstruction of ``u_bitmap_lo``; uncapped, the router left no such marker here.

Sign-off of B
-------------

``make signoff-b THREADS=6 SIGNOFF_FLAGS=--record`` in the clean clone of 94c2262 that holds A's build of signoff-6aa15d5 ran B's RTL patches, B's synthesis, the cones, the spares, the rewiring and routing, fill, extraction, the GDS and B's slice views, and the top with four B slices; then the ``signoff`` command on both B levels, flat timing of B and the layer compare (signoff-b-94c2262). Both levels pass (and again with ``--release`` in release-a8b354a, where the ECO was built again and gave the same database byte for byte):

.. code-block:: text

   SIGNOFF PASS rre_slice_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rre_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================================== ======================== ========================
figure                             rre_slice_b              rre_top_b
================================== ======================== ========================
setup, func, SS / TT / FF (ps)     +11.5 / +386 / +548      +57.1 / +219 / +308
hold, func, SS / TT / FF (ps)      +20.8 / +15.1 / +8.4     +23.0 / +12.0 / +3.7
setup, shift, SS (ns)              +4.95                    +0.61
[frozen] cells moved, removed      0, 0                     0, 0
[frozen] nets rerouted             208                      0
[frozen] layers kept               V5 to V9, 0 changes      M1 to V9, 0 changes
equiv to B's synthesis             2,981 of 2,981 registers 4,169 of 4,169 registers
rtl, proved equal to B's RTL       2,976 of 2,977 registers 4,165 of 4,165 registers
router markers, DRC, LVS           0, clean, clean          0, clean, clean
IR drop                            0.62%                    1.86% VDD, 1.74% VSS
clock slew at TT (ps)              56.8                     25.5
power at SS (mW)                   24.2                     123.7
coverage, mutants (control)        100%, 96.7% (95%)        100%, 93.3% (100%)
================================== ======================== ========================

The slice's worst setup path is A's own (``u_sweep``), 5.8 ps below A's +17.3 ps, since the patch's wires lie beside it. ``rtl`` leaves one register of the slice to its random runs in both steppings (2,975 of 2,976 in A). The top's layout is A's on every layer, and its figures are A's; only its mutant draw differs, 28 of 30 against 29 of 30 in A, over the bar of 26. Flat timing across the B hierarchy passes: setup +11.5 ps at SS and +303.9 ps at FF, hold +23.0 ps at SS and +1.0 ps at FF (the same paths out of slice 3 as in A).

Layer compare
-------------

``make compare`` XORs A's and B's GDS layer by layer (``checks/gds_compare.py``); no front-end layer differs at either level. The slice:

.. code-block:: text

   gds_compare: A build/rre_slice/12_final.gds (rre_slice), B build/rre_slice_b/12_final.gds (rre_slice), dbu 0.00025
   gds_compare: 33 layers in 126 s, 0 front-end and 9 interconnect layers differ
   gds_compare: interconnect M1.drawing 19/0: 741 shapes changed (327 removed, 414 added)
   gds_compare: interconnect M2.drawing 20/0: 5187 shapes changed (2144 removed, 3043 added)
   gds_compare: interconnect V1.drawing 21/0: 741 shapes changed (327 removed, 414 added)
   gds_compare: interconnect V2.drawing 25/0: 2395 shapes changed (919 removed, 1476 added)
   gds_compare: interconnect M3.drawing 30/0: 5692 shapes changed (1961 removed, 3731 added)
   gds_compare: interconnect V3.drawing 35/0: 1036 shapes changed (217 removed, 819 added)
   gds_compare: interconnect M4.drawing 40/0: 2264 shapes changed (383 removed, 1881 added)
   gds_compare: interconnect V4.drawing 45/0: 363 shapes changed (18 removed, 345 added)
   gds_compare: interconnect M5.drawing 50/0: 554 shapes changed (30 removed, 524 added)
   gds_compare: PASS no front-end layer differs

The top, whose four slices are B's and whose own layout is A's:

.. code-block:: text

   gds_compare: A build/rre_top/12_final.gds (rre_top), B build/rre_top_b/12_final.gds (rre_top), dbu 0.00025
   gds_compare: 39 layers in 540 s, 0 front-end and 9 interconnect layers differ
   gds_compare: interconnect M1.drawing 19/0: 5928 shapes changed (2616 removed, 3312 added)
   gds_compare: interconnect M2.drawing 20/0: 32888 shapes changed (13384 removed, 19504 added)
   gds_compare: interconnect V1.drawing 21/0: 5928 shapes changed (2616 removed, 3312 added)
   gds_compare: interconnect V2.drawing 25/0: 19160 shapes changed (7352 removed, 11808 added)
   gds_compare: interconnect M3.drawing 30/0: 36492 shapes changed (12388 removed, 24104 added)
   gds_compare: interconnect V3.drawing 35/0: 8288 shapes changed (1736 removed, 6552 added)
   gds_compare: interconnect M4.drawing 40/0: 14652 shapes changed (2472 removed, 12180 added)
   gds_compare: interconnect V4.drawing 45/0: 2904 shapes changed (144 removed, 2760 added)
   gds_compare: interconnect M5.drawing 50/0: 3668 shapes changed (192 removed, 3476 added)
   gds_compare: PASS no front-end layer differs

A shape counts as changed when the other layout has no identical shape on its layer, so a wire that the router redrew counts once as removed and once as added. The top's changes are those of its four B slices, flattened into it: the top's own layout is A's on every layer, as B's ``[frozen]`` check shows (0 changes on M1 to V9). The top's counts are not four times the slice's (M1 is eight times, M5 6.6 times), because the top's GDS holds the kit's cells and the slice's via cells twice over; runs/compare_trace.rst traces the counts and compares the top without its slices. The compare passes A's slice against itself and fails on a copy with one NAND2 moved by a site (``make compare-bad`` in the same run).

Spares after B
--------------

``make spare-map`` wrote doc/rre_slice_spares.csv and doc/rre_top_spares.csv from B's databases. B took 84 of the slice's 322 spare gates and flops, and none at the top:

.. code-block:: text

   spare_map: rre_slice B stepping, 368 spare cells, limit 15.0 um
   type      free  used  in_reach  worst_um
   nand2       24    22        24     45.60
   nor2        22    24        22     49.27
   inv         17    29        17     56.65
   aoi22       42     4        42     15.96
   oai22       41     5        41     20.49
   xnor2       46     0        46     11.04
   sdfh        46     0        46     11.12
   spare_map: the covered logic is no longer within 15.0 um of a free nand2, nor2, inv, aoi22, oai22

B used the spares nearest ``u_range``, so a later stepping that changes the range extractor again finds its nearest free NAND2, NOR2 and inverter up to 57 um away, and would have to route further or wait for a base-layer respin. The top keeps every spare, each type within 11.6 um of its covered logic.
