C stepping's ECO on B's slice
=============================

This record puts the C stepping onto B's final slice with spares and metal only, and signs off both C levels. The ECO ran in a development build (run eco-c-4ab3266) on B's final slice of release-a8b354a, which is byte for byte B's slice of signoff-b-94c2262. The ``signoff`` command and the project's checks then ran on that build from a checkout of 65e57a9 beside the locked limits (run signoff-c-65e57a9). The release build of 1.1, which makes A, B and C again from an empty build folder, had not finished when this was written; see the README.

Patch
-----

C's patch adds the sweep's request at ``SWEEP_WAIT`` 0 to the stall register's next state (runs/c_reach.rst gives why and the forms that were dropped). On B's slice it is 19 spare gates that drive ``u_place/stall_reg/D``:

.. code-block:: text

   cones: 3563 register, macro and port inputs compared, 1 changed
   cones: changed u_place/stall_reg/D
   cones: u_sweep/_0691_ is 14 gates deep and enters the patch last
   cones: the patch is proved equal to B at all 1 changed register inputs, after 0 counterexamples
   cones: 7 B gates in the cones, 19 spare gates, inv 5, nand2 5, nor2 8, oai22 1
   spares: 19 gates on spares, aoi22 8 of 42, oai22 6 of 41, xnor2 5 of 46
   spares: farthest fixed pin from its spare 37.2 um, mean 6.3 um

The gates are mapped onto NAND2, NOR2, inverters and one OAI22, but B had taken every NAND2, NOR2 and inverter spare of the west half, where C's logic stands. The first routed build took the nearest free ones anyway, up to 70 um away, and its late input crossed 50 um to an inverter at (66, 24). Its flow timing read -180.4 ps at SS, on ``u_sweep/_0774_`` (128 ps with the long wire) and ``spare_10_4_inv`` (209 ps) into the stall register, and B's own path through ``_0774_`` to ``u_sweep/touched_reg`` lost as much. Placement parasitics had shown +105 ps for that path. The spare step now lets a nearby AOI22, OAI22 or XNOR2 stand in, with inputs joined or left on their tie. The late input then reaches an XNOR2 (as an inverter) 1.7 um away and one OAI22 before the register:

.. code-block:: text

   u_sweep/_0774_/Y (INVx1_ASAP7_75t_R)        1093.8
   spare_4_6_xnor2/Y (XNOR2x1_ASAP7_75t_R)      1115.0
   spare_4_6_oai22/Y (OAI22x1_ASAP7_75t_R)      1151.9
   u_place/stall_reg/D                          1152.7   slack 289.1 ps, placement parasitics, SS

Routing
-------

The rewiring (90 steps) and the routing of the 45 touched nets ran in one session as for B. The router ended with no marker after five passes (174, 30, 28, 3 and 0), 13 minutes on 6 threads with the machine shared. No cell moved, was added or was removed, and check_antennas found nothing. The flow's own timing on extracted parasitics read setup +6.6 ps and hold +19 ps at SS, hold +8 ps at FF.

Sign-off of C
-------------

.. code-block:: text

   SIGNOFF PASS rre_slice_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rre_top_c: 30 passed; not applicable: antenna, rebuilt, faults, record

================================== ======================== ========================
figure                             rre_slice_c              rre_top_c
================================== ======================== ========================
setup, func, SS / TT / FF (ps)     +6.6 / +375 / +549       +57.1 / +219 / +308
hold, func, SS / TT / FF (ps)      +21.8 / +16.0 / +8.4     +23.0 / +12.0 / +3.7
setup, shift, SS / TT / FF (ns)    +4.95 / +5.08 / +5.15    +0.61 at SS
[frozen] cells moved, removed      0, 0                     0, 0
[frozen] nets rerouted             65                       0
[frozen] layers kept               V5 to V9, 0 changes      M1 to V9, 0 changes
equiv to C's synthesis             2,981 of 2,981 registers 4,169 of 4,169 registers
rtl, proved equal to C's RTL       2,976 of 2,977 registers 4,165 of 4,165 registers
router markers, DRC, LVS           0, clean, clean          0, clean, clean
IR drop                            0.62%                    1.86% VDD, 1.74% VSS
clock slew at TT (ps)              56.8                     25.5
power at SS (mW)                   24.2                     123.7
coverage, mutants (control)        100%, 96.7% (95%)        100%, 93.3% (100%)
================================== ======================== ========================

The slice's worst setup path is B's own, ``u_sweep/abort_record`` through the row table to ``u_sweep/touched_reg``, 4.9 ps below B's +11.5 ps, since the sweep's request net now also reaches the patch's XNOR2. [frozen] counts 65 nets rerouted against B's final slice. The top's layout is B's, and so A's, on every layer, and its figures are A's and B's; its mutant draw is B's, 28 of 30. ``rtl`` leaves the same register as in A and B to its random runs (``u_retire.record[3][10]``). Flat timing across the C hierarchy passes: setup +6.6 ps at SS and +303.5 ps at FF, hold +23.0 ps at SS and +0.7 ps at FF, out of the slices as in A and B (``make check-flat-timing-c``).

Layer compare
-------------

``make compare-c`` compares B's GDS with C's; no front-end layer differs:

.. code-block:: text

   gds_compare: B build/rre_slice_b/12_final.gds (rre_slice), C build/rre_slice_c/12_final.gds (rre_slice), dbu 0.00025
   gds_compare: 33 layers in 215 s, 0 front-end and 9 interconnect layers differ
   gds_compare: interconnect M1.drawing 19/0: 147 shapes changed (65 removed, 82 added)
   gds_compare: interconnect M2.drawing 20/0: 954 shapes changed (399 removed, 555 added)
   gds_compare: interconnect V1.drawing 21/0: 147 shapes changed (65 removed, 82 added)
   gds_compare: interconnect V2.drawing 25/0: 445 shapes changed (173 removed, 272 added)
   gds_compare: interconnect M3.drawing 30/0: 1187 shapes changed (420 removed, 767 added)
   gds_compare: interconnect V3.drawing 35/0: 245 shapes changed (63 removed, 182 added)
   gds_compare: interconnect M4.drawing 40/0: 539 shapes changed (127 removed, 412 added)
   gds_compare: interconnect V4.drawing 45/0: 84 shapes changed (12 removed, 72 added)
   gds_compare: interconnect M5.drawing 50/0: 129 shapes changed (19 removed, 110 added)
   gds_compare: PASS no front-end layer differs

Not checked here: the release build's ECO, which must give the same database from its own B.
