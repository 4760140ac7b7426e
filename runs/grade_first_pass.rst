First full pass of the 1 GHz grade
==================================

Both grade levels went from the grade's RTL of 901accb (the registered sweep lookup, no other timing change) through scan, clock trees, routing and GDS, and both were judged by ``signoff run`` and by flat timing across the levels (run pass1-1g-4ab3679, whose files are the ones the pass used). The slice ran with the uniform 300 ps port budgets of A's constraints, and its routed database went to the final stage without ECO swaps or repair. It is a dirty pass by intent, and its misses set the last RTL changes before the freeze.

.. code-block:: text

   make GRADE=1g -j2 final-slice place-top      # slice routed: 0 markers after 50 min of detailed routing
   make GRADE=1g route-top final-top            # top routed: 0 markers after 30 min
   signoff run signoff/rre_slice_1g.toml -j 4
   signoff run signoff/rre_top_1g.toml -j 4
   make check-flat-timing-1g

Flow
----

========= ======== ============ ========== ========== ======= ======= ============
level     stage    WNS (ps, SS) TNS (ns)   hold (ps,  util    SLVT    cells
                                           FF)
========= ======== ============ ========== ========== ======= ======= ============
slice     9_place  -3           -0.005     -          53.4%   6.1%    19,059
slice     10_cts   +7           0          +10        56.4%   6.2%    20,908
slice     12_final -79          -0.787     -9         56.8%   7.7%    21,219
top       9_place  0            0          -          78.8%   2.7%    25,015
top       10_cts   -260         -20.6      +10        79.3%   3.9%    27,078
top       12_final -260         -21.1      +1         79.4%   4.8%    27,513
========= ======== ============ ========== ========== ======= ======= ============

The top's -260 ps in the flow is ``scan_en`` into the AHB slave's registers on ``fab_clk``. The flow's SDC takes ``scan_en`` at the edge of ``clk``, and at 1.0 ns against 2.5 ns the nearest pair of edges is 0.5 ns apart, where at 800 MHz they met. Sign-off holds ``scan_en`` by case analysis and does not time it, so this is the flow's alone, but it sent the top's repair after the enable's tree.

The slice's ECO stage stopped: its first round of swaps to SLVT brought setup from -79.3 to +4.3 ps, and was taken back because hold stood at -9.2 ps, left so by the router before the round. Repair then stopped with ``RSZ-0074`` in the incremental global route on ``u_rows/_09222_``. The pass therefore took the routed slice as it was.

Sign-off
--------

``rre_slice_1g``: SIGNOFF FAIL, 26 passed; failed slack, clocks and record.

.. code-block:: text

   fail setup/func/SS: -0.071246 ns (at least 0), u_merge/hold_valid_reg/QN to u_rows/clear_q_reg/D; 79 of 6221 endpoints miss, by 0.8524 ns in all
   fail hold/func/FF: -0.00921 ns (at least 0), u_merge/hold_row[11]_reg/QN to u_merge/hold_row[26]_reg/SI; 3 of 6221 endpoints miss
   fail slew/func/TT: 127.3 ps (at most 60), u_merge/hold_row[72]_reg/CLK; 107 of 2987 pins over
   error run: runs/signoff.csv has no row for rre_slice_1g: run once with --record, and commit it

``rre_top_1g``: SIGNOFF FAIL, 22 passed; failed bench, coverage, gatesim, routing, ir, slack, levels and record.

.. code-block:: text

   fail setup/func/SS: -0.041678 ns (at least 0), reissue_ready to u_reissue_merge/reissue_data[12]_reg/D; 80 of 9440 endpoints miss, by 1.959 ns in all
   fail run/test=reset_random,...: Assertion failed in rre_top_tb.dut.u_slice1.u_rows.sweep_lookup_current
   fail rules/Corner_Spacing/M3: 1 ... scan_en_tree0_80_net10337 and u_alloc/net9459 at 35.523 102.663 um
   fail drop/VDD: 2.1829 % (at most 2), 13.8 mV at u_slice0 (95.004, 39.42)
   fail drop/VSS: 2.1205 % (at most 2), 13.4 mV at u_reissue_stage0/u_macro (39.452, 119.76)
   fail rre_slice: build/signoff/rre_slice_1g/report.json says FAIL

=============================== =============================== ===============================
figure                          slice                           top
=============================== =============================== ===============================
setup SS / TT / FF              -71.2 / +172.4 / +291.3 ps      -41.7 / +58.9 / +110.2 ps
hold SS / TT / FF               +9.6 / -2.8 / -9.2 ps           +15.2 / +12.0 / +3.3 ps
shift mode                      setup +5.01 ns, hold as func    setup +0.37 ns, hold as func
clock slew at TT                127.3 ps (limit 60)             28.1 ps
clock latency, skew             250 ps, 65 ps                   379 ps, 110 ps
static IR                       0.62% (3.9 mV)                  2.18% VDD (13.8 mV), 2.12% VSS
power at SS                     30.2 mW, 25.9 mW of it SRAMs    154.6 mW with the four slices
SLVT share                      7.7%                            4.8%
cells, die                      21,219 placed, 97.8 x 74.5 um   27,513 placed, 257.9 x 171.7 um
coverage                        100% lines, 100% branches       error (the failing run)
mutants                         96.7%, control 95%              93.3%, control 100%
DRC, LVS                        pass                            pass, 1 router marker (M3)
=============================== =============================== ===============================

Flat timing across the levels, from both sign-off runs' netlists and parasitics: setup at SS -71.2 ps in all (inside the slices, as above), -5.0 ps into the slices and +39.6 ps out of them; hold at SS +9.6 ps. At FF setup +102.1 ps, hold -9.2 ps in all (inside the slices), +27.3 ps into and +1.4 ps out of them. The path into the slices is ``u_cpl_merge/slice_taken_row[6]`` to ``u_slice1/u_rows/state[2][1]``, the taken row into the row state of the south-far slice, one of the three groups that the budget measurement found too long for a cycle.

Causes and what followed
------------------------

* The assertion on the lookup register compared the register with the table, which from a random start can differ for the first two edges, before the slice's registered reset has acted. The top's ``reset_random`` run and every gate-level run, which start from random states, failed on it. The assertion now compares next states, which agree from any start, and still fires with the completion's forward taken out.
* ``cpl_taken_row`` into ``u_slice1`` missed flat timing by 5.0 ps with the slice at A's budgets. ``tick`` and ``cpl_taken`` are now registered where they enter the slice and the placement FIFO's head is held in an output register, with each port group's budget from its route.
* ``reissue_ready`` ran through the output queue's pop, shift and land logic into all three entries. The completion and reissue merges now form the queue's next state with and without a pop, and the ready only picks between them.
* Left for closure, with no RTL change: the slice's setup from ``u_merge/hold_valid`` into the bitmap write enable, which one round of swaps clears; the router's hold misses on scan inputs of ``u_merge/hold_row``; the clock slew on the hold registers behind their gate; the top's static IR at the grade's power; one M3 corner-spacing marker; the flow's timing of ``scan_en`` against ``fab_clk``; and the ECO stage's swap rule and ``RSZ-0074``.

The routed levels are drawn in runs/rre_slice_1g_route.png and runs/rre_top_1g_route.png (flow/layout_image.py on each final DEF).

Not run: the grade's hand-off views and the DRC of the windows that sign-off's draw left.
