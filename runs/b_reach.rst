Reach of the B stepping in A's routed slice
===========================================

Run reach-6315380 asked whether the B stepping can be built on A's routed slice with spares and metal alone, before A's layout closes. B's RTL (the two patches in eco/ on A's RTL) was synthesised with A's script and settings, and ``make reach-slice-b`` found the registers whose next state B changes, walked their fan-in cones in B's netlist back to nets that A's layout already has, and checked those nets and the spares on A's final slice. The databases were the reference copy of A's final slice, built from the RTL of commit 1a942de, in which ``rre_slice_range``, ``rre_slice_place`` and ``rre_slice_sweep`` are as they are now. The run should be repeated on the slice that ``make final-slice`` builds from the current RTL.

Cones
-----

Ten register inputs change, which are exactly the ones the two patches touch: the stall flag of the placement FIFO, the last-segment field of the range register and the extractor's two step bits.

.. code-block:: text

   cones: 3525 register, macro and port inputs compared, 10 changed
   cones: changed u_place/stall_reg/D
   cones: changed u_range/range_data[17]_reg/D  ... range_data[23]_reg/D
   cones: changed u_range/step[0]_reg/D
   cones: changed u_range/step[1]_reg/D
   cones: the patch is proved equal to B at all 10 changed register inputs, after 0 counterexamples
   cones: 56 B gates in the cones, 83 spare gates, aoi22 5, inv 25, nand2 23, nor2 18, oai22 12
   cones: the cones read 39 nets of A

The first walk stopped on B's search tree, which ABC had built differently from A's, and needed 121 B gates or 269 spare gates. The range patch now marks the search result (``found`` and ``found_index``) with ``keep``, so that B's cones stop at the same result in A. B's gates between it and the registers are then the clip compare, the field mux and the step logic. None of B's 56 gates in the cones is a spare type (AND2, AO21, AO22, OA21, MAJ and others), so they were mapped together onto the spare types. Every partial match of the walk and the final patch were proved with Yosys's SAT solver against B's netlist.

Nets read
---------

Every net that the cones read exists in A's layout with one driver, and no register that B needs was removed by A's synthesis. The seven last-segment bits of the sweep's kept context word (``kept_context[48:42]``) are register outputs, five of them read through the hold buffers that A's flow put on them. The stall flag reads bits 1 and 2 of the FIFO level, since "at least two" needs no bit 0, and ``completion_full`` as before. The range register's field reads A's own data muxes (``net3851`` to ``net3858``), which sit beside the output registers at the west edge.

=========================== ========================================== ===================
B reads                     nets of A (driver)                         place (um)
=========================== ========================================== ===================
last segment, bits 0 to 6   kept_context[42] to [48]_reg/QN, 5 of them 25 to 27, 17 to 20
                            through hold buffers
FIFO level, bits 1 and 2    u_place/level[1]_reg/QN, level[2]_reg/QN   16.9, 31.7
completion FIFO full        completion_full (u_retire/_920_)           24.6, 22.6
search result and step      16 nets of u_range, step[1]_reg/QN         40 to 48, 11 to 25
A's field muxes             net3851 to net3858 (u_range/_1019_ ...)    3 to 17, 10 to 13
other                       range_data[17]_reg/QN, two nets of _08_    3 to 41, 12 to 31
=========================== ========================================== ===================

Spares
------

.. code-block:: text

   reach: 990 cells of the patched logic, 6238 points, limit 15.0 um
   type     needed  free  worst_um            at_um  cell
   aoi22         5    46     10.13    18.85   30.24  u_place/write_index[1]_reg
   inv          25    46      9.29    45.79   19.71  u_range/_1341_
   nand2        23    46      9.42     8.26   16.74  u_range/_2001_
   nor2         18    46      9.26     8.42   16.74  u_range/_2001_
   oai22        12    46      9.32    18.85   30.24  u_place/write_index[1]_reg
   reach: PASS

Every spare type that B needs has enough free spares, and each lies within 10.2 um (x plus y) of every point of ``u_range`` and the FIFO control of ``u_place``, against the specification's 15 um. The patch uses no XNOR2 and no spare flop.

The check fails as it should on a copy of the database with the net of ``kept_context[47]`` renamed and the inverters within 15 um of ``u_range`` removed:

.. code-block:: text

   reach: FAIL net u_sweep/_0195_ (u_sweep/kept_context[47]_reg/QN) is not in the database
   reach: FAIL 25 inv spares needed, 24 free
   reach: FAIL inv is 38.83 um from u_range/range_data[18]_reg, above 15.0 um

Result
------

B reaches A's slice: its cones read only nets that exist, and every spare type it needs lies within 15 um. Two things are tight. The patch takes 25 of the 46 inverters and about half of the NAND2 and NOR2 spares, so a later stepping has fewer of them. And the range register's field sits at the west edge, up to 47 um from the spares the patch takes, so its setup must be seen in the ECO's timing. Not checked here: timing of the patched paths, routing, and the run on the current A.
