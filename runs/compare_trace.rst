Layer compare of the top, traced
================================

The top's GDS (``rre_top``) places the slice cell four times: twice as placed (``r0`` at 48.384, 2.16 and 157.248, 2.16) and twice mirrored about the x axis (``m0`` at 48.384, 160.92 and 157.248, 160.92). In B the four instances are B's slice and the top's own layout is A's. The plain compare (``make compare``) still counted about eight times the slice's changes on M1 and the vias, and about six times on M2 to M5, where four times was expected. This record (run compare-c7ec84f) traces those counts on the release build (release-a8b354a) and compares the top without its slices.

Cause
-----

The compare counts flattened shapes. It takes every shape of a layer through the whole hierarchy, without merging, so a shape is neither split nor joined, and counts those of A that B lacks and those of B that A lacks. A shape that stands twice in the flattened layout therefore counts twice.

The top's GDS holds many cells twice over. The stream step reads the top's DEF, empties the LEF cells, reads the kit's cell GDS and then the slice's GDS into the same layout. The slice's GDS carries its own copy of every kit cell that it uses and of the technology LEF's vias (``VIA_VIA12``, ``VIA_VIA23``, ``VIA_VIA23_1_3_36_36``, ``VIA_VIA34`` and so on). KLayout's reader adds the content of a cell to a cell of the same name that is already in the layout (its default conflict mode, ``AddToCell``), so in the top's GDS each of those cells contains every shape twice. The slice cell itself was empty when its GDS was read, so it holds its own wires once. Shape counts per cell, the slice's GDS against the top's:

============================ ============================ =========================
cell                         V1 shapes in the slice's GDS V1 shapes in the top's GDS
============================ ============================ =========================
``VIA_VIA12``                1                            2
``SDFHx1_ASAP7_75t_R``       15                           30
``ICGx1_ASAP7_75t_R``        5                            10
``rre_slice`` (own shapes)   0                            0
============================ ============================ =========================

The slice cell draws no via itself. Every via is an instance of a via cell, and every via cell that B's router used is doubled at the top, so a changed via counts 4 x 2 = 8 times. M1 changes only in the pads of ``VIA_VIA12``, so it follows V1. On M2 to M5 the changed shapes are partly via pads (eight times) and partly wires drawn in the slice cell (four times). Splitting the slice's changes that way predicts the top's counts exactly on every layer (each entry gives shapes removed, then added):

===== ================== ============ ==================== ==============
layer slice cell's wires via cells    4 x wires + 8 x vias top, reported
===== ================== ============ ==================== ==============
M1    0, 0               327, 414     2,616, 3,312         2,616, 3,312
V1    0, 0               327, 414     2,616, 3,312         2,616, 3,312
M2    942, 1,210         1,202, 1,833 13,384, 19,504       13,384, 19,504
V2    0, 0               919, 1,476   7,352, 11,808        7,352, 11,808
M3    825, 1,436         1,136, 2,295 12,388, 24,104       12,388, 24,104
V3    0, 0               217, 819     1,736, 6,552         1,736, 6,552
M4    148, 717           235, 1,164   2,472, 12,180        2,472, 12,180
V4    0, 0               18, 345      144, 2,760           144, 2,760
M5    12, 179            18, 345      192, 3,476           192, 3,476
===== ================== ============ ==================== ==============

Nothing is left over for the top's own layout. On V1, counting distinct shapes instead gives exactly four times the slice (1,308 removed and 1,656 added). The orientation plays no part, since a mirrored instance changes where a shape lies but not how often it is counted.

The doubled cells are identical copies, so the XOR, DRC and LVS see the same layout, and both steppings signed off with them. They do make the top's GDS larger, and the handed-off GDS carries them. The fix belongs to the stream step: read the block's GDS so that a cell which already has its layout is skipped (for example ``SkipNewCell``, with the emptied block cells marked as ghost cells so that they are still filled). That was not tried here. Release 1.2's stream step does so (runs/mask_gds.rst), and a changed via in a slice now counts four times at the top, as a wire does.

The top without its slices
--------------------------

``checks/gds_compare.py`` now takes ``--leave-out CELL``. It deletes every instance of the cell from both layouts in memory, requires the instances to stand in the same places with the same orientations in A and B, and then fails on any layer that differs, interconnect included. ``make compare`` runs it on the top as ``compare-top-own``. On the release build's GDS files, with the report in this build folder:

.. code-block:: text

   $PYTHON_EXE checks/gds_compare.py --threads 1 --layers $PLATFORM_DIR/KLayout/asap7.lyp --leave-out rre_slice \
     /var/cache/wanaka-rre/release-build/rre_top/12_final.gds /var/cache/wanaka-rre/release-build/rre_top_b/12_final.gds

   rre_slice                      left out     4 in A, 4 in B, same
                                               m0 *1 157.248,160.92
                                               m0 *1 48.384,160.92
                                               r0 *1 157.248,2.16
                                               r0 *1 48.384,2.16
   gds_compare: 39 layers outside rre_slice in 174 s, 0 front-end and 0 interconnect layers differ
   gds_compare: PASS no layer differs outside rre_slice

All 39 layers are the same, M1 to M7 and V1 to V6 among them, and so are the three ``fakeregfile_64x64`` placements. To close the argument, the slice cell was written out of each top's GDS and compared with its own level's GDS (A's with ``rre_slice``, B's with ``rre_slice_b``). Every one of the 33 layers is the same in both, so the top's changes are exactly B's slice, placed four times.

The new part fails on a bad input. ``make compare-bad`` now also moves one of the top's own ``VIA_VIA12`` vias by a site (``checks/gds_break.py``) and compares A's top against that copy without its slices. The one via shows as four shapes on each of M1, M2 and V1, the doubled via cell again:

.. code-block:: text

   gds_break: VIA_VIA12 at r0 *1 2.295,7.137 moved to r0 *1 2.349,7.137
   gds_compare: 39 layers outside rre_slice in 212 s, 0 front-end and 3 interconnect layers differ
   gds_compare: FAIL interconnect M1.drawing 19/0: 4 shapes changed (2 removed, 2 added)
   gds_compare: FAIL interconnect M2.drawing 20/0: 4 shapes changed (2 removed, 2 added)
   gds_compare: FAIL interconnect V1.drawing 21/0: 4 shapes changed (2 removed, 2 added)

The slice's two cases pass as before (A against itself, 0 layers differ; the moved NAND2 fails on 14 front-end layers). ``make compare-bad`` took 7 minutes on one core with copies of the release build's A slice and A top in the build folder.

Not run: ``make compare`` as a whole in this build folder, since it holds no B levels. The plain compares of both levels are those of release-a8b354a and were not repeated.
