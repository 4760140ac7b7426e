Reach of the B stepping in A's routed slice
===========================================

Run reach-2a3b1d2 asked whether the B stepping can be built on A's routed slice with spares and metal alone, before A's layout closes. B's RTL (the two patches in eco/ on A's RTL) was synthesised with A's script and settings, and ``make reach-slice-b`` found the register inputs and outputs whose function B changes, walked their fan-in cones in B's netlist back to nets that A's layout already has, and checked those nets and the spares on A's final slice. The databases were the reference copy of A's final slice, built from the RTL of commit 1a942de, in which ``rre_slice_range``, ``rre_slice_place`` and ``rre_slice_sweep`` are as they are now. The run should be repeated on the slice that ``make final-slice`` builds from the current RTL.

Cones
-----

.. code-block:: text

   cones: 3525 register, macro and port inputs compared, 10 changed
   cones: changed port/range_data[17] ... port/range_data[23]
   cones: changed u_place/stall_reg/D
   cones: changed u_range/range_valid_reg/D
   cones: changed u_range/step[0]_reg/D
   cones: 3 of 3 partial matches proved
   cones: the patch is proved equal to B at all 10 changed register inputs, after 0 counterexamples
   cones: 43 B gates in the cones, 108 spare gates, aoi22 11, inv 32, nand2 18, nor2 39, oai22 8
   cones: the cones read 34 nets of A

The ten are the last-segment field of the range output (clipped as it leaves the range register, through the port buffers that A's ECO stage put on every output), the range valid flag and one step bit (a range that starts past the last segment is dropped), and the stall flag of the placement FIFO. None of B's 43 gates in the cones is a spare type (AO21, MAJ, OA21 and ten more), so they were mapped together onto the spare types by ABC. Every partial match of the walk and the whole patch were proved with Yosys's SAT solver against B's netlist.

The first version of the range patch clipped the search result itself. Its cones stopped at A's search tree only once the result was kept as a net in B, and then needed 83 spare gates, but the clip followed a search that already ends about 1.3 ns into the cycle. Routed, it missed setup by 976 ps at SS (``u_range/step[1]_reg`` to ``u_range/range_data[17]_reg``, nine spare gates after the search). The patch now compares only registers with the kept last segment, which holds still while the extractor is busy.

Nets read
---------

Every net that the cones read exists in A's layout with one driver, and no register that B needs was removed by A's synthesis. The seven last-segment bits of the sweep's kept context word (``kept_context[48:42]``) are register outputs, five of them read through the hold buffers that A's flow put on them. The stall flag reads bits 1 and 2 of the FIFO level, since "at least two" needs no bit 0, and ``completion_full`` as before.

=========================== ============================================= ===================
B reads                     nets of A (driver)                            place (um)
=========================== ============================================= ===================
last segment, bits 0 to 6   kept_context[42] to [48]_reg/QN, 5 of them    25 to 28, 17 to 21
                            through hold buffers
range register, last field  range_data[17] to [23]_reg/QN                 3 to 18, 9 to 13
range register, first field first[0] to [6]_reg/QN                        41 to 42, 14 to 20
FIFO level, bits 1 and 2    u_place/level[1]_reg/QN, level[2]_reg/QN      16.9, 31.7
completion FIFO full        completion_full (u_retire/_920_)              24.6, 22.6
load, step and search end   9 nets of u_range and two of the slice's top  10 to 43, 12 to 31
=========================== ============================================= ===================

Spares
------

.. code-block:: text

   reach: 990 cells of the patched logic, 6238 points, limit 15.0 um
   type     needed  free  worst_um            at_um  cell
   aoi22        11    46     10.13    18.85   30.24  u_place/write_index[1]_reg
   inv          32    46      9.29    45.79   19.71  u_range/_1341_
   nand2        18    46      9.42     8.26   16.74  u_range/_2001_
   nor2         39    46      9.26     8.42   16.74  u_range/_2001_
   oai22         8    46      9.32    18.85   30.24  u_place/write_index[1]_reg
   reach: PASS

Every spare type that B needs has enough free spares, and each lies within 10.2 um (x plus y) of every point of ``u_range`` and the FIFO control of ``u_place``, against the specification's 15 um. The patch uses no XNOR2 and no spare flop.

The check fails as it should on a copy of the database with the net of ``range_data[21]`` renamed and the NOR2 spares within 15 um of ``u_range`` removed:

.. code-block:: text

   reach: FAIL net u_range/_0026_ (u_range/range_data[21]_reg/QN) is not in the database
   reach: FAIL 39 nor2 spares needed, 23 free
   reach: FAIL nor2 is 38.53 um from u_range/range_data[18]_reg, above 15.0 um

Result
------

B reaches A's slice: its cones read only nets that exist, and every spare type it needs lies within 15 um. The patch is large for its function, because ABC built B's compares from complex gates that the spares lack: it takes 39 of the 46 NOR2 spares and 32 of the inverters, so a later stepping has few of either left. The range register sits at the west edge, up to 59 um from the spares the patch takes, so its output paths must be seen in the ECO's timing. Not checked here: timing and routing of the patch, and the run on the current A.
