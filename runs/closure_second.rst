Second closure pass
===================

This pass took the findings of the first whole sign-off run (signoff-09ed742, own-09ed742) to their causes at both levels and rebuilt both from synthesis. The slice and the top were built from the files of commit cd2a309 (run pd-cd2a309). The top's ECO stage was run again from 1e45002, after the fix below, and both levels were signed off from the same build.

Settings registers
------------------

Flat timing had failed by 90.4 ps from ``u_regs/cfg_rearm[2]`` through slice 1's re-arm adder into its context SRAM, and the top's own run by 19.6 ps into ``u_slice3``, because the settings ran from the strip's north end to four slices in one cycle. Each slice now registers the four settings where they enter it (38 flops), so a setting reaches the sweep one cycle after its register. The slice's core stays at its frozen 92.826 x 69.660 um, at 52.2% instead of 52.0%, since re-deriving it from the new area gave 7,229 um2 against the goal of 7,200.

The top's strip
---------------

The first top left 1,641 router markers where the descriptor lanes meet the crossbar. The strip was 34 um wide with the SRAM column in it, and the placed cells stood at 90 to 100% in the 20 um beside the pins. The plan (Floorplan) now holds the pin band's track budget, which leaves 47 east-west tracks a micron after pins and straps against the 7 the pins need, so the band lacked room for vias and pin access, not tracks. The strip is now 46 um wide (die 256.6 x 170.9 um, 43,857 um2 against the goal of 44,000), and the top is placed routability-driven at a target density of 0.65.

Placed cell area in each 5 x 10 um square of the strip, % (columns from the west edge, rows from the south):

.. code-block:: text

   first strip (34 um, SRAMs at x 25 to 34)    this pass (46 um, SRAMs at x 36 to 44)
     y  x: 2   7  12  17  22                      y  x: 2   7  12  17  22  27  32
   120     103  94  96  86  19                    120     75  67  58  59  62  65  13
   110     101  98  88  86  16                    110     83  61  64  60  63  65   6
   100     101  95  88  80  14                    100     81  61  67  61  64  67  26
    90     100  96  90  79  21                     90     82  60  64  65  66  69  18

Global routing of the top, with 0.1 of each layer held back, left no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              452855        153499           33.90%             0 /  0 /  0
   M3              557364        175576           31.50%             0 /  0 /  0
   M4              418525        130829           31.26%             0 /  0 /  0
   M5              394936         69932           17.71%             0 /  0 /  0
   M6              789368         83571           10.59%             0 /  0 /  0
   M7              586215         19294            3.29%             0 /  0 /  0

Detailed routing ran to the router's own end: the top in seven passes (17,156, 4,379, 3,651, 424, 42, 10 and 0 markers, 1 h 49 min on 6 threads), the slice in 24 (9,083, 1,723, 1,453, 221, 105, 75, 61, then between 27 and 2 for fifteen passes, and 0).

Clock trees
-----------

The slice's 81 ps of clock slew came from two leaves that each carried an SRAM's two clock pins besides 20 flops. Each SRAM now has a buffer of its own beside its pins, fed from the net above the nearest leaf.

At the top, delay stages ahead of the H now balance the slices' flops against the strip's. The first trial of it showed that the strip's own branch was the problem: with trunk buffers every 40 um and repeaters on every clock wire over 40 um, the strip's flops sat at 594 ps, 420 ps of it before the strip's tree began (7 BUFx24 and 6 BUFx3 in series). With buffers every 75 um and repeaters only over 80 um, the strip's flops came to 400 ps, and two stages brought the slices to 394 ps:

.. code-block:: text

   cts: strip flops at 400.2 ps, slice flops at 369.6 ps (185.7 ps behind the pins)
   cts: strip flops at 400.2 ps, slice flops at 393.8 ps (185.7 ps behind the pins)

ECO stage
---------

The ECO stage's repair had been off since its router crashed. The cause was our own: the stage extracted parasitics in its own session, which drops the router's patch wires from the database in memory, and the router then stopped on the broken nets (``checkConnectivity break``) once repair had touched others. A trial on the last routed slice reproduced it, and with extraction moved to a session of its own on a copy, the same trial repaired hold with 115 changes and routed to 0 markers. On the slice this pass, the stage repaired 51 cells and the router needed six passes (146, 53, 52, 1, 1 and 0).

The top's ECO route then stopped with ``DRT-1231`` on the scan pins of two flops beside new hold cells, whose nets it had not touched. The signal nets of every cell within 1 um of a new, moved or resized cell now lose their wires too.

A net that kept the name of ``cpl_valid`` after placement buffered the output made the top's netlist read as a loop with two drivers (structure and equiv failed in the first top run of this pass, at 377ceb7). The final stage now renames such a net, and both checks pass.

Results
-------

The slice passes sign-off (signoff-caec10e). The top does not (signoff-13e4e5b). Flat timing across the levels is own-13e4e5b.

================================ ======================== ================================
figure                           slice                    top
================================ ======================== ================================
setup at SS, TT, FF (ps)         +17.3, +388, +550        met at every corner
hold at SS, TT, FF (ps)          +21.0, +15.5, +8.4       met at SS and TT, -0.9 at FF
shift, setup at SS (ns)          +4.95 (``scan_en``)      met
router markers, overflow         0, 0                     0, 0
LVS                              clean                    1 short at two slice pins
DRC                              clean                    77, M5 at one spot over slice 0
IR (limit 1.0 and 2.0%)          0.62%                    2.58% on VDD
clock slew at TT (ps)            56.7                     74.1 on 7 pins
latency, skew (ps)               246, 72                  strip flops 400, slices 394
================================ ======================== ================================

Flat timing, before and after (ps):

============================ ============= ===============
path                         own-09ed742   own-13e4e5b
============================ ============= ===============
setup at SS                  -90.4         +17.3
setup at FF                  +297.6        +285.7
hold at SS                   -46.3         +22.6
hold at FF                   -41.6         -0.9
hold out of the slices, FF   -12.9         +0.6
============================ ============= ===============

Left open, each in signoff/pending: the top's hold of -0.9 ps at FF on two scan paths, which the ECO's repair would take but for DRT-1231; 74.1 ps of clock slew on 7 top pins and one spare flop 75 ps from the port registers' mean; 2.58% of VDD drop at the north staging SRAM, which the staggered bump plan left 20 um beyond its top row; one LVS short where the top's wires meet two slice pins; and the figures to record. The B stepping's ECO on this slice was not run: it was developed on the previous A slice, where its patch missed setup by 348 ps (runs/b_reach.rst and the closing figures of the ECO).
