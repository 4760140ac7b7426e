Reach of the C stepping in B's routed slice
===========================================

Run reach-c-77e6e09 asked whether the C stepping can be built on B's routed slice with spares and metal alone, before any layout work. C's RTL (B's patches and ``eco/sweep_no_wait.patch`` on A's RTL) was synthesised with A's script and settings (18,139 cells against B's 18,085), and ``make reach-slice-c`` walked the changed cones back to nets that B's final slice already has and checked those nets and the spares left on it. The base was B's final slice of release-a8b354a, which is byte for byte the slice of signoff-b-94c2262. ``make patch-timing-c`` then timed the rewired slice before routing.

The change
----------

In A and B a row that needs a read, while descriptors stream, takes a cycle that finds no slot, a cycle in which the sweep's bubble keeps S3 from loading, and the read in the cycle after. At ``SWEEP_WAIT`` 0 that is 5 cycles with keep and decide. C's patch adds the sweep's request, when ``SWEEP_WAIT`` is 0, to the next state of the placement stall register, so the whole pipeline stops in the bubble cycle, S3 does not read, and the sweep reads in that cycle. The row then takes 4 cycles. At 1 and above the request term is 0 and nothing changes.

Two earlier forms were dropped before any layout, each on its timing with placement parasitics:

================================================================ ================ ===============================================
form                                                             worst setup (ps) why
================================================================ ================ ===============================================
bubble raised in the cycle that finds no slot (combinational)    -623.3           the row table's state, the patch and S3's
                                                                                  200-bit load enable in one cycle; the cones
                                                                                  also changed every S3 data register (over 300
                                                                                  spare gates)
pipeline hold driven into the stall register's output            -396.9           the settings' zero test ahead of the stall
                                                                                  net's whole fanout into S4
request into the stall register's next state, ABC's own mapping  -49.6            the late request entered the patch at its first
                                                                                  of six gates
the same, late request entering last (this run)                  +80.6            B's own path, ``u_sweep`` through ``u_rows``
================================================================ ================ ===============================================

B alone reads +80.6 ps at SS this way, and +11.5 ps with sign-off's parasitics.

Cones
-----

.. code-block:: text

   cones: 3563 register, macro and port inputs compared, 1 changed
   cones: changed u_place/stall_reg/D
   cones: u_sweep/_0691_ is 14 gates deep and enters the patch last
   cones: the patch gives B's values at all 1 changed inputs on 16384 patterns
   cones: the patch is proved equal to B at all 1 changed register inputs, after 0 counterexamples
   cones: 7 B gates in the cones, 19 spare gates, inv 5, nand2 5, nor2 8, oai22 1
   cones: the cones read 14 nets of A

(In the cone search's terms A is the layout the ECO starts from, here B's, and B is the new stepping's synthesis.) The cone search needed three settings for C, each off for B, whose patch came out the same as before with them in the tool. The change shows only while all eight bits of ``SWEEP_WAIT`` are 0 and the sweep waits for a slot, which the search's random patterns never reached with one bias per chunk for every register, so 32 more chunks give each register bus a bias of its own. The outputs of spares that B's patch took count as logic, so the patch reads B's stall term ``eco_n123`` instead of building it again. ABC sees no arrival times, and with its own mapping the sweep's request, 14 gates behind the registers, entered the patch six gates before the stall register. The patch is now split on that input into two cofactors, mapped apart from the multiplexer that joins them, so the request passes an inverter and one OAI22.

Nets read
---------

Every net that the cones read exists in B's layout with one driver:

=========================== ============================================= ===================
C reads                     nets of B (driver)                            place (um)
=========================== ============================================= ===================
the sweep's request         ``u_sweep/_0691_`` (``u_sweep/_0774_``)       25.5, 32.5
bubble register             ``net3227``, ``u_sweep/bubble_reg/QN``        11.4, 15.8
                            through a hold buffer
``SWEEP_WAIT``, bits 0 to 7 ``sweep_wait_q[0]`` to ``[7]`` (inverters on  2.6 to 6.9, 2.6 to
                            the registers' QN)                            7.7
read slot                   ``net1022`` (buffered ``read_slot``)          29.5, 38.7
B's stall term              ``eco_n123`` (``spare_2_6_nand2``)            13.8, 34.2
completion FIFO full        ``completion_full`` (``u_retire/_920_``)      15.4, 23.6
reset                       ``net1428`` (buffered slice reset)            16.6, 37.9
=========================== ============================================= ===================

The changed logic stands between the settings registers in the south-west corner, the bubble register at (11, 16), the sweep's request at (26, 33) and the stall register at (16.5, 31.7).

Spares
------

.. code-block:: text

   reach: 997 cells of the patched logic, 7126 points, limit 15.0 um
   type     needed  free  worst_um            at_um  cell
   inv           5    17     57.83    13.66    8.64  u_sweep/_1268_
   nand2         5    24     44.31     5.18   10.53  u_sweep/_0833_
   nor2          8    22     50.57     2.32    5.67  sweep_wait_q[1]_reg
   oai22         1    41     21.22    15.09   13.77  u_sweep/_1277_
   reach: FAIL inv is 57.83 um from u_sweep/_1268_, above 15.0 um
   reach: FAIL nand2 is 44.31 um from u_sweep/_0833_, above 15.0 um
   reach: FAIL nor2 is 50.57 um from sweep_wait_q[1]_reg, above 15.0 um
   reach: FAIL oai22 is 21.22 um from u_sweep/_1277_, above 15.0 um

This is a finding, not a pass. The sweep, the stall register and the settings registers were never in the spare grid's covered logic (merge, retire, range and the FIFO control), and B took the NAND2, NOR2 and inverter spares of the west half. Every type that C needs has enough free spares, but none lies within the specification's 15 um of all of the changed logic: the nearest free inverter to part of ``u_sweep`` is 57.8 um away. C is built with the spares that are left, and the timing below, not the reach, decides whether that serves.

The spares taken, each with its distance to the farthest pin it must reach among the nets of B that it reads or drives (0 for a spare that connects only to other spares of the patch):

================== ============== ===============================
spare              place (um)     farthest fixed pin (um)
================== ============== ===============================
spare_2_6_oai22    14.5, 34.4     4.7 (drives the stall register)
spare_10_4_inv     66.2, 23.9     49.3 (the sweep's request)
spare_8_6_nor2     49.8, 33.6     44.4
spare_10_2_nor2    66.4, 13.1     68.7
spare_8_0_nor2     49.8, 2.6      45.9
spare_0_12_nor2    3.3, 66.0      63.0
spare_2_12_nor2    14.8, 66.0     70.5
spare_0_10_nor2    3.6, 54.9      52.2
spare_2_10_nand2   14.4, 55.2     42.4
spare_2_12_inv     15.2, 66.3     29.7
10 more            2.3 to 41.5,   0
                   2.6 to 66.3
================== ============== ===============================

Since the check already fails on B's slice, ``make reach-slice-c`` stops there and its bad-input run (a copy without one of the nets and without the spares of one type near the logic) did not run for C. It was seen to fail as it should in B's reach (b_reach.rst).

Timing before routing
---------------------

``make patch-timing-c`` rewires B's final slice in memory and times it at SS and FF with the functional SDC and parasitics estimated from placement:

.. code-block:: text

   base     SS setup     80.6 ps  hold     17.5 ps
   base     FF setup    552.9 ps  hold     -1.3 ps
   rewired: 74 steps, 47 nets
   patched  SS setup     80.6 ps  hold     17.5 ps
   patched  FF setup    552.9 ps  hold     -1.3 ps

The patch's own worst path starts at ``u_sweep/abort_record[4]_reg``, passes the row table and reaches the sweep's request at 1,141 ps, then ``spare_10_4_inv`` (127 ps, over 50 um of wire) and ``spare_2_6_oai22`` (68 ps), and meets the stall register with +105.1 ps. The long wires of the settings' zero test (up to 117 um) carry signals that settle early in the cycle. Hold at FF reads -1.3 ps with placement parasitics in B alone too (+8.4 ps with sign-off's), and no hold path runs through the patch's spares below +283 ps.

Result
------

C reaches B's slice in its nets, and in its spares only beyond the specification's 15 um: 19 spare gates, up to 70.5 um from the pins they serve. Before routing the patch meets setup with 105 ps to spare on its own paths and leaves B's worst path the worst. Routed, these spares did not serve: the late input's 50 um wire to ``spare_10_4_inv`` cost 337 ps, far more than placement parasitics showed, and setup missed by 180 ps. The ECO therefore takes stand-ins, an AOI22, OAI22 or XNOR2 near the gate's pins with inputs joined or tied low, which put the 19 gates 6.3 um on average from their pins and left the patch's own path 289 ps before routing (c_eco.rst).
