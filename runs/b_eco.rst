B stepping's ECO on the signed-off A slice
==========================================

This run puts the B stepping onto the A slice that signed off in signoff-caec10e, with spares and metal only. The patch was found, mapped and timed from the files of commit 91c077c (run eco-91c077c), on a copy of A's final database. Its routing and the B slice's sign-off are not finished; the last section says where they stand.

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

The first ECO on the previous A slice routed the touched nets in the whole slice's router, which also moves neighbouring wires, and stopped after 8 passes with one short of ``eco_n55`` on M4 against the obstruction of ``u_bitmap_lo`` at (54.368, 31.212). The touched nets are now routed in a session of their own, read from the rewired slice's DEF, in which every other routed net is made special and its shapes become special wires. The router can then neither move them nor cross them, and the macros' obstructions stand as before. The routes of the touched nets are written back into the rewired database by layer, via and pin name (``eco/splice.py``), so A's wiring stays as A routed it.

A first trial held every other net (run eco-91c077c with the routing of this commit's scripts, 162 nets to route). It ended with five M2 shorts, each where a touched net reaches a spare's pin beside a held neighbour's wire (for example ``eco_n90`` against ``scan_en_tree0_34_net1580`` at (26.239, 13.266)):

.. code-block:: text

   eco: 20004 nets held as special wiring, 433073 shapes; 162 nets to route
   [INFO DRT-0199]   Number of violations = 907.
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 5.

The main run stayed at five markers for another 14 passes, so nets with an M1, V1 or M2 shape within 0.15 um of a touched pin are now routed with the touched ones, clock nets aside. That releases 1,471 neighbours, all on M1 to M5, which [frozen] leaves open:

.. code-block:: text

   eco: 18533 nets held as special wiring, 791193 shapes; 1633 nets to route, 1471 of them neighbours of touched pins
   [INFO DRT-0199]   Number of violations = 4465.
   [INFO DRT-0199]   Number of violations = 1040.

Open
----

The router's run with the released neighbours had not ended when this record was written (1,040 markers after its second pass, about 16 minutes a pass on 2 threads), so the slice's routing, fill, extraction, GDS, B's slice views and ``signoff run signoff/rre_slice_b.toml`` are still to be run on it. The figures above are before routing. Sign-off's RTL checks were run on B's RTL of this commit with ``--only design,bench,coverage,mutants`` and passed: 15 bench runs, coverage 100%, mutants 96.7% overall and 95% in control, with A's two survivors. The release window of 0.15 um is a first choice and was not tuned, and five markers against held wires is what holding every net gave.
