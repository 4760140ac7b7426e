Third closure pass
==================

This pass took the top's remaining misses of run signoff-13e4e5b to their causes, and rebuilt both levels with ``make signoff`` in a clean clone. The slice's files did not change, so it came out as before. The top was rebuilt from its grid onwards.

M5 over the slices
------------------

The 77 M5 markers (M5.AUX.3 and M5.S.1) and the one LVS short all lay over the slices. The top's core grid drew its M5 straps across the whole die, slices included, 2.5 um off the slice's own M5 straps and so over the slice's M5 signal wires. Where a slice wire ran or jogged under a strap the two merged, which gave the bends, the spacing markers and a short between the rails and two slice nets. The top already laid the slice's M5 cover as routing blockages, but only after its grid. The blockages now go down first, so the top's M5 straps stop at each slice, and the slice is joined from M6 at its M5 supply pins as before:

.. code-block:: text

   M5 supply shapes over slice 0      before   after
   VDD straps                         52       0
   VDD vias M5-M6                     1,570    442 (all on the slice's pins)

Scan chain ends
---------------

The one register off the port registers' clock was ``spare_22_28_sdfh``, 75 ps after their mean. It was a spare flop in the north channel, 100 um from the strip, and it was the last flop of chain 19, so it drove ``scan_out[19]`` and counted as a port register. The stitcher orders each chain by location, and the chain's last row ended wherever the serpentine did. At the top each chain is now rotated to end on its flop nearest its ``scan_out`` pin (chain 19 now ends on ``u_regs/tick_div_q[9]_reg``, beside the pin). The slice's chains are unchanged, and so is its stitched database, byte for byte.

Clock leaves
------------

The 74.1 ps of clock slew came from one leaf, ``clkbuf_leaf_179``, whose 13 flops lay in the middle channel at x 87 to 120 um while the buffer stood at x 148 um. The tree builder leaves each leaf buffer at a branch point of its own tree, and for the few clusters in the middle channel those lay up to 48 um from the sinks. The channel was nearly empty there (2 to 22% of its area), so legalization was not the cause, as the earlier comment in the tree script had it. Every leaf buffer more than 4 um from the middle of its sinks now moves there before legalization, 21 of 206, and after the tree the farthest stands 3.7 um off.

Bumps and the drop at the north SRAM
------------------------------------

The 2.58% on VDD was at ``u_reissue_stage1``'s SRAM. The current file of that run showed its supply arriving along the M6 straps from the bump column 23 um to the west, about 0.6 mA a strap. Sign-off also feeds each slice's current into the middle of each of its supply pins, which put the slices' worst points on two lines through the slice rows' middles. The bumps now stand in four rows of five a rail, with the rails alternating 25 um apart along each row and swapping from row to row, one column over the SRAMs and the rows through the slice rows' middles, the middle channel and the north edge. Sign-off's IR check alone, run on the previous layout with each plan, read:

================================================ ============== ==============
bump plan                                        VDD            VSS
================================================ ============== ==============
three aligned rows, 50 um (signoff-13e4e5b)      2.58% (SRAM)   1.74% (slice)
four rows, 42.7 um                               2.30% (SRAM)   2.16% (slice)
four rows, VDD column over the SRAMs             2.16% (slice)  2.43% (SRAM)
staggered lattice, column over the SRAMs         1.86% (SRAM)   1.73% (SRAM)
================================================ ============== ==============

Hold
----

The top missed hold by 0.9 ps at FF on a scan path in ``u_xbar`` and its ECO stage's repair stays off. The ECO stage now swaps the gates and buffers on each path that misses hold by less than 3 ps to the next slower threshold voltage, which keeps footprints and wires, while setup keeps 5 ps. Flops and clock buffers are left alone: the first trial also swapped a repeater on the strip's clock branch and a scan flop, and hold fell from -4.8 to -10.2 ps. On the previous routed top the stage then took the worst hold that it sees from -4.8 to -1.6 ps with two buffers. What is left there are flop-to-flop scan paths with no gate between them. A trial of the repair with delay cells, in which the router would route a net again when it reported a pin without an access point, stopped in its first pass after 11 minutes at 10% on three threads and was not run to its end.

Results
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit d2398d9 with an empty build folder (the slice's stages up to its route were started from the clone at 6fbb930, whose slice files are the same; the stage signatures, which hash the inputs' content, kept them). The slice came out as in pd-cd2a309, marker for marker. Both levels pass sign-off (signoff-d2398d9), and runs/signoff.csv holds the run's figures.

================================ ======================== ================================
figure                           slice                    top
================================ ======================== ================================
setup at SS, TT, FF (ps)         +17.3, +388, +550        +57.1, +219, +308
hold at SS, TT, FF (ps)          +21.0, +15.5, +8.4       +23.0, +12.0, +3.7
router markers, overflow         0, 0                     0, 0 (8 passes)
DRC, LVS                         clean, clean             clean, clean (was 77 and 1 short)
IR, VDD and VSS                  0.62%                    1.86%, 1.74% (was 2.58% on VDD)
clock slew at TT (ps)            56.7                     25.5 (was 74.1)
port registers from the mean     56 ps                    30.7 ps (was 75.0)
cells placed                     19,953                   27,196
================================ ======================== ================================

Flat timing across the levels (own-d2398d9) meets setup (+17.3 ps at SS, +304.9 ps at FF) and hold at SS (+23.0 ps), but misses hold at FF by 2.4 and 1.6 ps on two paths from slice 3's placement FIFO into ``u_place_out3/spare_data[49]`` and ``[51]``:

.. code-block:: text

   219.5  clock at u_slice3/u_place/entry[305]_reg/CLK
   250.8  QN, then OAI21 and OA21 (RVT) and the slice's output buffer
   304.1  u_place_out3/hold14307, hold12861 (BUFx2 RVT), _1140_ (AO21x2 RVT), hold12862
   352.2  u_place_out3/spare_data[49]_reg/D
   348.9  required: its clock at 344.3 ps, in the north channel
    -2.4  slack

The capturing registers stand in the north channel, where their clock arrives 124 ps after the slice's flops at FF, and every top gate on the path is RVT already, so the ECO stage's swaps find nothing. The flow's own timing saw them on the early views at +5 ps after global routing and -3.6 ps after detailed routing. Closing them needs delay cells, that is the ECO stage's repair, and with it the router's DRT-1231 stop, or a register placement for ``u_place_out3`` nearer the strip's clock. Both are open, and the row stands in signoff/pending.

After the run, the ECO stage was given one more step (6d5abb9): where a path that misses hold has no gate left to slow, its capturing flop, or else the nearest clock buffer above it, goes one Vt faster, and a swap stays only if the path gains and the worst hold does not fall. On the release top's routed database the stage then swapped six flops and one leaf buffer to SLVT, and its own worst hold went from -3.6 to -0.5 ps on the early views. Flat timing on the signed-off netlist with the leaf buffer and the two flops of the failing paths swapped by hand read +1.0 ps at FF on the worst path (was -2.4). That what-if is not a run of record. A second ``make signoff`` on 6d5abb9 rebuilt the top's ECO stage, which listed seven more swaps, but not its final stage: the final stage's signature hashed the ECO database, which swaps leave as routed, and not the swap list. Both levels passed again on the unchanged final databases, and flat timing read -2.4 ps as before. The list is now an input of the final stage (b275601).

With b275601 the final stage of both levels ran again in the same clone (the slice's database and netlist came out as signed off, and its views unchanged), and the top's final netlist holds the seven swaps. Flat timing on it (own-b275601) passes: setup +17.3 ps at SS and +304.9 ps at FF, hold +23.0 ps at SS and +1.0 ps at FF, out of the slices +1.0 ps. The top's sign-off on it (top-b275601) passed 27 checks with hold +3.7 ps at FF and IR 1.82%, and failed ``levels``, because the slice's GDS had been streamed again after the slice's own run.

Whole run on 6aa15d5
--------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` then ran in the same clean clone, brought to 6aa15d5 (b275601 with notes only). Every stage's signature matched, so no stage ran again, and the run judged the finals of b275601 (signoff-6aa15d5, own-6aa15d5). Both levels passed, and so did every own check:

.. code-block:: text

   SIGNOFF PASS rre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: SS worst setup slack (ps): all paths 17.3, into the slices 82.4, out of the slices 107.1
   flat_timing: SS worst hold slack (ps): all paths 23.0, into the slices 95.8, out of the slices 77.6
   flat_timing: FF worst setup slack (ps): all paths 304.9, into the slices 304.9, out of the slices 371.3
   flat_timing: FF worst hold slack (ps): all paths 1.0, into the slices 44.6, out of the slices 1.0
   rail        slice      top      sum      mV
   VDD        0.624%   1.863%   2.488%   15.67
   VSS        0.579%   1.738%   2.317%   14.60
   rre_top          27196     645    2.4%    (SLVT)

The top's figures are those of signoff-d2398d9 within 0.1 ps: setup +57.1/+219/+308 ps at SS/TT/FF, hold +23.0/+12.0/+3.7 ps, IR 1.86% VDD and 1.74% VSS, 123.7 mW. The seven swaps raise the top's SLVT share from 2.3 to 2.4%. runs/signoff.csv was renewed by this run (the top's power and setup moved in the fourth digit). The run took 55 minutes on the built levels.
