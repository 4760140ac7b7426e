Baseline of the 1 GHz grade
===========================

Before any change for the grade, C's RTL as released was run through the locked testbench at 1.0 ns and then synthesized and placed at 1.0 ns. This is where the grade starts (run base-1g-a532a5a).

Testbench at 1.0 ns
-------------------

Both benches ran with ``+stepping=c`` and ``+period_ns=1.0`` on build/rtl_c (A's RTL with C's three patches, ``make rtl-c``), through ``signoff run signoff/rre_slice_1g.toml --only bench`` and the same for the top, with the design descriptions of a532a5a. The extra runs of C's configurations (``clip`` and ``sweep_wait_zero`` at the slice, ``settings``, ``clip``, ``ready_latency`` and ``sweep_wait_zero`` at the top) went through a copy of each description that lists them as its runs.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 18 s        (slice, 12 runs)
   PASS  bench        16 of 16 items passed, 27 s        (top, 12 runs)
   figures: bench_descriptor_rate_gps=1 ... bench_max_latency_cycles=4    (slice)
   figures: bench_descriptor_rate_gps=4 ... bench_max_latency_cycles=7    (top)

Every run passed, the six extra runs too, so no run fails at 1.0 ns on C's RTL. The reset runs (``reset`` at the slice, ``reset_core``, ``reset_fab``, ``reset_ahb`` and ``reset_random`` at the top) apply at least the interface's minimum lengths, 16 ``clk`` and 8 ``fab_clk`` cycles at the top, which still cover the 10 and 4 cycles that the synchronisers need with a ``fab_clk`` cycle of 2.5 ``clk`` cycles (Wanaka-RRE interface, Speed grade at 1 GHz). The bench keeps ``fab_clk`` at 2.5 ns whatever the period, so at 1.0 ns it runs the grade's ratio. The bench always lowers ``rst_n`` half a cycle after a ``clk`` edge, so the worst pin phase that the count allows for is not exercised.

Synthesis and placement at 1.0 ns
---------------------------------

Both levels went through the flow to placement with the grade's constraints of a532a5a (constraints/1g: ``clk`` at 1.0 ns, 35 ps setup uncertainty, 5% OCV, 10% on the SRAMs, crossings bound at 1.0 ns, A's port budgets), scan flops swapped in and stitched, clock gates, spares, and the slice's core sized at 52%. The top was placed on the slice views of release 1.2's build (800 MHz slice), since no grade slice existed yet.

.. code-block:: text

   make GRADE=1g BUILD=build/base1g RTL_FILES="<the files of designs/rre_top_c.json>" place-slice
   make GRADE=1g BUILD=build/base1g RTL_FILES="..." -o build/base1g/rre_slice/abstract_early/rre_slice.lef place-top

========================= ============== ============== ================================
figure                    slice          top            note
========================= ============== ============== ================================
cells placed              18,330         24,800         top without its slices
flops                     2,983          4,186
SLVT share                5.8%           2.6%
utilization               53.0%          78.6% (die)
setup WNS at SS           -3.5 ps        -31.3 ps       ideal clocks, placement parasitics
setup TNS at SS           -13 ps         -43 ps
failing endpoints         7              3
========================= ============== ============== ================================

Worst 20 paths by the units they start and end in (flow/path_units.tcl, reports/9_place_units.txt):

======= ====================================== ============================================================
level   start to end (paths)                   worst
======= ====================================== ============================================================
slice   ``u_place`` to ``u_rows`` (15)         -1.8 ps, ``u_place/s5_id[4]`` to ``u_rows/state[92][0]``: the completion in S5 into the row state
slice   ``u_range`` to ``u_range`` (4)         -3.5 ps, ``u_range/step[0]`` to ``u_range/position[3]``: C's clip step into the next search
slice   ``u_place`` to ``u_merge`` (1)         -2.3 ps, ``u_place/s5_id[4]`` to ``u_merge/s4_stale``
top     ports to ``u_cpl_merge`` (14)          +2.9 ps, ``cpl_ready`` into the completion output register
top     ``u_slice1``, ``u_slice3`` to ports    -31.3 ps, ``u_slice1/scan_out[3]`` to ``scan_out[7]``
        (3)
top     ``u_regs`` to ``u_slice1`` (1)         -0.1 ps, ``u_regs/tick_reg`` to ``u_slice1/tick``
top     ports to ``u_reissue_merge``,          +1.0 to +3.8 ps
        ``u_slice1`` (2)
======= ====================================== ============================================================

The top's three failing endpoints are scan outputs of the slices, timed in functional mode against A's scan budget of 625 ps each way, which at 1.0 ns leaves the slice's own path to its pin too little. The grade gives the top's ``clk`` scan ports half a cycle, 500 ps, as A does at 1.25 ns.

Repair at placement nearly closes both levels with ideal clocks, at 5.8% and 2.6% SLVT. The sweep's lookup does not show among the worst paths at placement. It was the routed slice's worst path at 800 MHz, about 1,160 ps from clock to D at SS, so the grade registers it all the same (the plan, Speed grade at 1 GHz, Pipeline).

Not run here: clock tree, routing and the top against grade slices. The figures are placement estimates with ideal clocks.
