Slice port budgets for the 1 GHz grade
======================================

Every slice port runs between a register in the slice and one in the top. At 800 MHz the slice's constraints give every port 300 ps each way, counted from the mean clock arrival at the slice's registers, on the assumption of one 130 um route to a far slice (the plan, Sizes). For the 1 GHz grade each port group gets a budget of its own, taken from the top's part of that group's route. We measured that part on the routed top of the build of release 1.2 (release-4605d34) at SS.

Runs
----

Two OpenSTA 3.1.0 sessions read the SS Liberty files that flow/settings/platform.mk lists (LVT, RVT and SLVT cells, and the two SRAMs). Both also read constraints/rre_top_func.sdc with the clocks propagated, 5% OCV and the SRAMs' 10% derate, and the build's rre_top/12_final.v and rre_top/12_final.spef, with filler and tap cells left out of the netlist.

* The flat session read rre_slice/12_final.v and rre_slice/12_final.spef on each of the four instances, as checks/flat_timing.tcl does. It gave each slice's mean clock arrival at its own registers and the worst path through every slice pin on each edge. The mean is taken as the SDC's ``at_mean_arrival`` takes it, midway between early and late at each flop, with the SRAMs left out.
* The top session read the slice as its SS view (rre_slice/abstract/rre_slice_SS.lib), as the top's sign-off does. There a slice pin is a cell pin, so arrival and required time are exact at the pin. It reported the worst path to or through each of the 404 timed pins of every instance (all but ``clk`` and ``scan_en``) on each edge, 3,232 paths.

Both sessions give the release's own worst paths:

.. code-block:: text

   flat  u_slice0/u_sweep/sweep_write_whole_reg/D (SDFHx1_ASAP7_75t_L) 1600.15 1582.84   17.31 (MET)
   top   u_reissue_merge/out_range_q[53]_reg/D (SDFHx1_ASAP7_75t_L)    1562.75 1505.68   57.07 (MET)

The positions of the slice pins and of the top registers came from rre_top/12_final.odb through OpenROAD's odb. The scripts were scratch files and are not kept in the repository.

How the shares are counted
--------------------------

For a slice input, the top's share is the arrival at the slice pin less the mean clock arrival at that slice's registers. That is what the slice's ``set_input_delay`` stands for. For a slice output it is the clock period, less the 35 ps setup uncertainty, less the required time at the pin, counted from the same mean, which is what ``set_output_delay`` stands for. The slice's share is what the flat run leaves of the path (the period less the uncertainty, less the top's share, less the flat slack). So the two shares and the flat slack add up to 1,215 ps at 800 MHz, and at 1.0 ns the two shares must fit in 965 ps.

The mean clock arrival at the slice registers is 397.9 ps in slices 0 and 2 and 388.3 ps in slices 1 and 3 (2,982 flops each), against 399.2 ps for the strip's 4,103 flops. At the median, the top's share at the pin agrees with the flat run's figure at the boundary within 0.2 ps. The spread is -17 to +59 ps, and the largest differences are on slice outputs, where the flat figure also holds the slice's own wire from its output buffer to its pin (``u_slice1/cpl_valid``, +59 ps).

Top's share by instance
-----------------------

Worst pin of each group in each instance, in ps at SS:

=====================================  ===  ==========  =========  ==========  =========
ports                                  dir  south-near  south-far  north-near  north-far
=====================================  ===  ==========  =========  ==========  =========
``in_valid``, ``in_data``              in   186         363        191         **367**
``in_ready``                           out  318         411        392         **452**
``place_ready``, ``place_taken``       in   180         **345**    188         338
``place_valid``, ``place_data``        out  221         416        262         **494**
``alloc_*``                            in   378         **560**    322         524
``alloc_ack``, ``alloc_gen``           out  343         **561**    419         469
``free_valid``, ``free_row``           out  334         506        411         **591**
``cpl_valid``, ``cpl_data``            out  165         **326**    215         314
``cpl_ready``, ``cpl_taken*``          in   306         **474**    235         408
``range_valid``, ``range_data``        out  233         **383**    145         270
``range_ready``                        in   191         **319**    145         244
``tick``                               in   315         **382**    205         282
``cfg_*``                              in   455         **685**    272         358
``events``                             out  285         **497**    87          253
``rst_n``                              in   181         367        182         **367**
=====================================  ===  ==========  =========  ==========  =========

A far slice is worst in every group. The south-far slice is worst for allocation, the completion and range merges, ``tick``, the settings and the event counters, and the north-far slice for the crossbar lane, the placement lane and the free reports. A near slice needs 50 to 230 ps less than the far slice of its row.

Parts of the worst path
-----------------------

The clock column is the top register's clock against the slice's mean, counted so that a positive figure adds to the top's share. It holds the 5% OCV on the top's tree, 20 to 30 ps at these latencies, because the launch is taken late and the capture early. Beyond that, the allocator's data registers (on the gated clock of ``u_alloc``) clock 41 ps after slice 1's mean at midway, and those of ``u_regs`` 33 to 36 ps. The next column is the top register's clock-to-output for inputs and its setup for outputs. Buffers are the top's buffers and inverters, and wire is the sum of the net delays. Distance is the Manhattan distance from the slice pin to the top register, and path is the sum of the Manhattan steps from cell to cell along the path.

=================================  ===========================================  =====  ===========  =======  =======  ====  =====  ========  ====
worst pin                          top register                                 clock  clk-Q/setup  logic    buffers  wire  share  distance  path
=================================  ===========================================  =====  ===========  =======  =======  ====  =====  ========  ====
``in_data[12]``, north-far         ``u_xbar/slice_data[261]_reg``               45     70           0        222 (4)  30    367    165       167
``in_ready``, north-far            ``u_xbar/slice_data[303]_reg``               14     24           126 (3)  231 (6)  57    452    154       217
``place_ready``, south-far         ``u_place_out1/slice_ready_reg``             36     73           0        178 (5)  58    345    164       262
``place_data[94]``, north-far      ``u_place_out3/place_data[94]_reg``          9      23           97 (2)   310 (8)  55    494    193       294
``alloc_base[6]``, south-far       ``u_alloc/alloc_base[6]_reg``                73     89           0        307 (7)  91    560    260       318
``alloc_ack``, south-far           ``u_alloc/issued_valid_reg``                 18     19           249 (5)  211 (5)  64    561    156       252
``free_row[1]``, north-far         ``u_alloc/free_q[508]_reg``                  13     24           212 (4)  272 (7)  69    591    197       365
``cpl_valid``, south-far           ``u_cpl_merge/g_hold[1].ready_q_reg``        18     31           88 (2)   140 (3)  49    326    169       250
``cpl_taken_row[6]``, south-far    ``u_cpl_merge/slice_taken_row[6]_reg``       31     79           0        291 (7)  74    474    251       298
``range_data[3]``, south-far       ``u_reissue_merge/g_hold[1].data_q[3]_reg``  18     19           31 (1)   227 (7)  89    383    240       321
``range_ready``, south-far         ``u_reissue_merge/g_hold[1].ready_q_reg``    32     70           0        175 (5)  42    319    173       216
``tick``, south-far                ``u_regs/tick_reg``                          63     87           0        177 (5)  56    382    243       284
``cfg_max_reissue[0]``, south-far  ``u_regs/cfg_max_reissue[0]_reg``            66     65           0        401 (9)  152   685    238       366
``events[3]``, south-far           ``u_regs/events_q[11]_reg``                  20     26           54 (1)   292 (6)  105   497    265       356
``rst_n``, north-far               ``slice_rst_n_reg``                          37     84           0        196 (5)  49    367    165       195
=================================  ===========================================  =====  ===========  =======  =======  ====  =====  ========  ====

Times are in ps, with the number of cells in parentheses, and lengths in um. The top's logic on these paths is the allocator's acknowledge and free-vector update (5 and 4 gates) and the hold muxes in front of the output registers. On ``place_data`` two of the eight buffers are the top's hold buffers (``hold13636`` and ``hold13637``, 86 ps). Of the 1,616 pins, the 36 with hold buffers at the top are all ``place_data`` pins. The longest of these paths, from the allocator's data registers beside the issue pins to the south-far slice, as the top session reports it:

.. code-block:: text

                  0.0  461.7 ^ u_alloc/alloc_base[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
       2    5.7  91.1  552.8 ^ u_alloc/alloc_base[6]_reg/QN (SDFHx1_ASAP7_75t_L)
       1    0.8  19.4  572.2 v u_alloc/_4732_/Y (INVx4_ASAP7_75t_R)
       3   19.4  41.5  613.7 v place7724/Y (BUFx5_ASAP7_75t_L)
       1   14.0  62.8  676.5 v place7723/Y (BUFx2_ASAP7_75t_L)
       1   10.3  59.7  736.2 v wire11529/Y (BUFx4f_ASAP7_75t_L)
       1   11.0  47.1  783.3 v wire11528/Y (BUFx4f_ASAP7_75t_L)
       2   15.1  62.6  845.9 v place7722/Y (BUFx2_ASAP7_75t_L)
       1   16.9  60.2  906.1 v place7721/Y (BUFx3_ASAP7_75t_L)
                 33.2  939.3 v u_slice1/alloc_base[6] (rre_slice)

In the top's own timing at 1.25 ns every one of these paths but ``place_data[94]`` (141 ps) had 250 ps of slack or more, so the top's flow had no reason to buffer them for speed, and they carry the small buffers of placement and repair. The scan ports are left out of the tables. In functional mode their paths start or end at the top's own ``scan_in`` and ``scan_out`` ports with the top's 625 ps port budget, so their figures (918 and 800 ps) measure that budget rather than the route.

Buffered wire per micron
------------------------

Only the 828 input paths are used here, since everything between the top register and the slice pin is the top's. On an output, the slice's own buffer drives the first stretch of the top's wire and its delay counts in the slice's share. Over the input paths, buffers and wire together come to 1.25 ps per um of distance plus 25 ps, or 0.99 ps per um of path. The whole top share less the clock column comes to 99 ps plus 1.28 ps per um. The best long routes reach 0.86 to 0.90 ps per um (three buffers over 150 to 166 um, allocation data into slices 0 and 3), and the worst 2.2 to 2.4 ps per um (seven to nine small buffers on ``alloc_row`` and ``cfg_*`` into slices 1 and 3). No path of this build reaches the 0.62 ps per um of the plan's estimate of about 105 ps for 170 um (the plan, Speed grade at 1 GHz). The longest routes are also longer than that estimate, 240 to 265 um from the north of the strip to the south-far slice's pins.

A larger die scales these figures with distance. The longest routes grow by about 2.6 um for every percent that the die grows each way, which costs about 3.3 ps at 1.25 ps per um, or 2.3 ps at the best 0.88 ps per um.

Budgets at 1.0 ns
-----------------

The top's budget for a group is its worst measured share plus 50 ps, rounded up to 25 ps, and the slice keeps the rest of 965 ps. Of the margin, 25 ps covers a die up to about 7% larger each way at the as-built 1.25 ps per um, and 25 ps covers the top's placement and clock tree, which move from run to run. Where one group holds ports with very different slice sides (the valid against the data of the allocation, and the placement records), the ports are split. The slice's share as built is that of the 800 MHz slice at SS. The grade asks every path of the slice to become about 20% faster in any case, so a slice side that must shrink by more than that is taken as not fitting.

=====================================  ===  ===========  ===========  ========  ==========  ===========  ====================
ports                                  dir  top's share  slice as     sum as    top's       slice keeps  status
                                                         built        built     budget
=====================================  ===  ===========  ===========  ========  ==========  ===========  ====================
``in_valid``, ``in_data``              in   367          539          902       425         540          fits, 1 ps spare
``in_ready``                           out  452          203          624       525         440          fits
``place_ready``, ``place_taken``       in   345          471          787       400         565          fits
``place_valid``                        out  302          213          509       375         590          fits
``place_data``                         out  494          642          1,108     675         290          register at both ends
``alloc_valid``                        in   389          420          806       450         515          fits
the other ``alloc_*`` inputs           in   560          223          767       625         340          fits
``alloc_ack``, ``alloc_gen``           out  561          177          715       625         340          fits
``free_valid``, ``free_row``           out  591          279          837       650         315          fits
``cpl_valid``, ``cpl_data``            out  326          229          554       400         565          fits
``cpl_ready``, ``cpl_taken``           in   369          504          853       425         540          fits
``cpl_taken_row``                      in   474          597          1,036     675         290          register at both ends
``range_valid``, ``range_data``        out  383          289          595       450         515          fits
``range_ready``                        in   319          614          899       375         590          slice 24 ps short
``tick``                               in   382          729          1,110     675         290          register at both ends
``cfg_*``                              in   685          235          881       750         215          slice 20 ps short
``events``                             out  497          186          664       550         415          fits
``rst_n``                              in   367          195          561       425         540          fits
=====================================  ===  ===========  ===========  ========  ==========  ===========  ====================

Three groups do not fit on a 1.0 ns clock. Their two shares already add up to 1,108, 1,036 and 1,110 ps as built, and with the top's 50 ps margin the slice would have to cut its side by 35, 26 and 29%. In each the slice's side is logic between its pin and its register: the FIFO's read mux from ``u_place/read_index`` to ``place_data``, the row-state update in ``u_rows`` from ``cpl_taken_row`` to ``state[99]``, and the time base's incrementer from ``tick`` through seven OR3 gates to ``time_base[14]``. These are to be registered at both ends. The ports that the slice already registers (``cpl_valid``, ``free_row``, ``range_valid``, ``cfg_*``, ``in_data`` and others) need 167 to 289 ps on its side in this build, so the slice keeps 290 ps and the top gets 675 ps, 180 ps or more above its measured share. ``cpl_taken`` travels with ``cpl_taken_row`` and is registered beside it. The flat session's path through ``u_slice1/tick`` at 1.25 ns, from the top's last buffer into the incrementer (slack 104.6 ps):

.. code-block:: text

    40.1  743.3 ^ place8641/Y (BUFx24_ASAP7_75t_L)
    65.6  808.9 ^ u_slice1/hold3269/Y (BUFx2_ASAP7_75t_R)
    41.5  850.4 ^ u_slice1/port_buffer_2061848/Y (BUFx2_ASAP7_75t_L)
    56.6  907.1 v u_slice1/u_sweep/_1235_/Y (INVx1_ASAP7_75t_R)
    72.6  979.7 v u_slice1/u_sweep/_1236_/Y (OR3x1_ASAP7_75t_R)
    68.2 1047.9 v u_slice1/u_sweep/_1237_/Y (OR3x1_ASAP7_75t_R)
    69.7 1117.6 v u_slice1/u_sweep/_1238_/Y (OR3x1_ASAP7_75t_R)
    68.4 1186.0 v u_slice1/u_sweep/_1239_/Y (OR3x1_ASAP7_75t_R)
    70.4 1256.4 v u_slice1/u_sweep/_1240_/Y (OR3x1_ASAP7_75t_R)
    72.8 1329.2 v u_slice1/u_sweep/_1241_/Y (OR3x1_ASAP7_75t_R)
    69.0 1398.2 v u_slice1/u_sweep/_1242_/Y (OR3x1_ASAP7_75t_R)

and through ``u_slice3/place_data[94]`` (slack 107.1 ps), from the FIFO's read pointer to the slice's output buffer:

.. code-block:: text

     0.0  405.4 ^ u_slice3/u_place/read_index[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
   133.6  539.0 ^ u_slice3/u_place/read_index[0]_reg/QN (SDFHx1_ASAP7_75t_L)
    83.8  622.8 ^ u_slice3/place1516/Y (BUFx5_ASAP7_75t_L)
    99.5  722.2 ^ u_slice3/u_place/place1515/Y (BUFx5_ASAP7_75t_L)
   103.5  825.8 ^ u_slice3/u_place/place1513/Y (BUFx5_ASAP7_75t_L)
    70.4  896.2 ^ u_slice3/u_place/_2008_/Y (OR2x2_ASAP7_75t_R)
    17.3  913.5 v u_slice3/u_place/_2009_/Y (OAI21x1_ASAP7_75t_R)
    50.6  964.1 v u_slice3/u_place/_2012_/Y (OA21x2_ASAP7_75t_R)
    37.8 1001.9 v u_slice3/output1996/Y (BUFx2_ASAP7_75t_L)

``range_ready`` and ``cfg_*`` miss by 24 and 20 ps with the full margin. Both fit with a smaller one. ``range_ready`` fits at 350 ps (31 ps over the top's share), and ``cfg_*`` at 725 ps (40 ps over it). The ``cfg_*`` route is the worst buffered of the build, 2.3 ps per um over 366 um of path for 238 um of distance, so it has the most to gain from buffering. ``in_valid`` fits with 1 ps to spare on its slice side (539 ps, into the ingress skid), well inside the 20% that the grade asks of it.

The slice's constraints load every output with 4 fF. At the top, 545 of the 756 functional slice outputs see more, 190 of them more than 10 fF, with a median of 6.3 fF and at most 54.3 fF on ``u_slice1/cpl_valid``. The extra delay of the slice's output buffers falls in the slice's share above, so the grade should either place a top buffer beside each slice output pin or load the slice's outputs with the figures measured here.

Not measured
------------

* Hold, and the TT and FF corners. The minimum budgets stay at 0 ps and were not derived again.
* Shift mode. The scan ports' functional-mode paths follow the top's own port budget for ``scan_in`` and ``scan_out``, and as built they add up to 1,133 and 1,027 ps. They are left until the grade's top constraints set that budget.
* The grade's slice and die. The slice's shares are those of the 800 MHz slice, and the effect of a larger die is the scaling above, not a layout.
* The top's shares at slice outputs take the output slew from the slice's SS view. Against the flat run they differ by a median of 0.2 ps.
