Runs
====

Each run is named by its kind and the commit it was made from. Timing is at SS with 5% OCV and the specification's uncertainty, hold at FF. Placement figures use estimated parasitics.

================== ======== ======== ============ =========== ========== ========== ========== ==== ==================
run                level    stage    WNS (ns)     TNS (ns)    hold (ns)  overflow   DRC        util cell area (um2)
================== ======== ======== ============ =========== ========== ========== ========== ==== ==================
pd-5b7293d         slice    9_place  -0.001       -0.001      -          -          -          51.6 2,447.9
pd-6df7c9f         top      9_place  -3.438       -2,348.0    -          -          -          -    3,195.5
pd-40f35b6         top      9_place  -0.003       -           -          -          -          -    -
pd-40f35b6         slice    10_cts   +0.032       0           +0.010     -          -          55.5 2,704.6
ci-b6484e0         slice    9_place  +0.033       0           -          -          -          52.0 2,482.2
pd-1243a42         slice    groute   +0.002       0           +0.010     0          -          56.2 -
pd-1243a42         top      10_cts   -0.168       -12.2       +0.010     -          -          -    -
pd-1243a42         top      groute   -0.154       -11.2       +0.010     0          -          -    -
pd-1243a42         slice    droute   -            -           -          0          232 [1]_   56.2 -
pd-f05f4fd         slice    droute   -            -           -          0          219 [2]_   56.2 -
pd-9fa94b6         top      groute   +0.004       0           +0.007     0          -          -    -
pd-9fa94b6         top      droute   -            -           -          0          1,776 [3]_ -    -
pd-29b0119         slice    droute   -            -           -          0          457 [4]_   56.2 -
pd-5e8b5c1         slice    final    -0.073       -4.432      -0.005     0          457        56.2 2,751.2
pd-47fc14c         top      groute   +0.009       0           +0.009     0          -          -    -
pd-47fc14c         top      droute   -            -           -          0          33 [5]_    -    -
pd-efff2c9         top      final    +0.009       0           +0.002     0          33         -    3,283.4
signoff-efff2c9    slice    whole    -0.073       -4.432      +0.005     0          454 [6]_   56.2 2,751.2
signoff-b0727bf    top      whole    +0.007       0           +0.002     0          23 [6]_    84.8 3,283.4
pd-2d123d8         slice    groute   +0.033       0           +0.009     0          -          55.2 -
pd-2d123d8         slice    droute   -            -           -          0          0 [7]_     55.2 -
pd-2d123d8         top      10_cts   +0.014       0           +0.010     -          -          85.6 3,595.2
pd-2d123d8         top      groute   +0.010       0           +0.009     0          -          -    -
pd-2d123d8         top      droute   -            -           -          0          1,692 [8]_ -    -
signoff-09ed742    slice    whole    +0.041       0           -0.001     0          0          55.6 2,713.5
signoff-09ed742    top      whole    -0.020       -0.066      -0.008     0          1,641      85.9 3,700.0
pd-499b050         slice    eco      -0.008       -0.028      +0.004     0          0 [9]_     -    -
pd-cd2a309         slice    groute   +0.031       0           +0.007     0          -          56.1 2,743.6
pd-cd2a309         slice    droute   -            -           -          0          0 [10]_    56.1 -
pd-cd2a309         slice    eco      +0.019       0           +0.008     0          0          56.1 2,747.1
signoff-caec10e    slice    whole    +0.017       0           +0.008     0          0          56.1 2,747.1
pd-cd2a309         top      10_cts   +0.051       0           +0.010     -          -          79.1 3,700.4
pd-cd2a309         top      groute   +0.042       0           +0.004     0          -          79.1 3,728.2
pd-cd2a309         top      droute   -            -           -          0          0 [11]_    79.1 -
pd-377ceb7         top      eco      +0.057       0           -0.005     0          0 [12]_    79.1 3,728.2
signoff-13e4e5b    top      whole    +0.058       0           -0.001     0          77 [13]_   79.1 3,728.2
pd-d2398d9         slice    droute   -            -           -          0          0 [14]_    56.1 -
pd-d2398d9         slice    eco      +0.019       0           +0.008     0          0          56.1 2,747.1
pd-d2398d9         top      10_cts   +0.051       0           +0.010     -          -          79.1 3,700.5
pd-d2398d9         top      groute   +0.040       0           +0.005     0          -          79.1 3,725.7
pd-d2398d9         top      droute   -            -           -          0          0 [15]_    79.1 -
pd-d2398d9         top      eco      +0.057       0           -0.004     0          0 [16]_    79.1 3,725.7
signoff-d2398d9    slice    whole    +0.017       0           +0.008     0          0          56.1 2,747.1
signoff-d2398d9    top      whole    +0.057       0           +0.004     0          0 [17]_    79.1 3,725.7
signoff-6aa15d5    slice    whole    +0.017       0           +0.008     0          0          56.1 2,747.1
signoff-6aa15d5    top      whole    +0.057       0           +0.004     0          0 [18]_    79.1 3,725.7
signoff-b-94c2262  slice B  whole    +0.012       0           +0.008     0          0 [19]_    56.1 2,747.2
signoff-b-94c2262  top B    whole    +0.057       0           +0.004     0          0          79.1 3,725.7
signoff-c-65e57a9  slice C  whole    +0.007       0           +0.008     0          0 [20]_    56.1 2,747.1
base-1g-a532a5a    slice 1G 9_place  -0.003       -0.013      -          -          -          53.0 2,568.6
base-1g-a532a5a    top 1G   9_place  -0.031       -0.043      -          -          -          78.6 3,494.8
pass1-1g-4ab3679   slice 1G 10_cts   +0.007       0           +0.010     -          -          56.4 2,817.3
pass1-1g-4ab3679   slice 1G whole    -0.071       -0.852      -0.009     0          0 [21]_    56.8 2,844.3
pass1-1g-4ab3679   top 1G   whole    -0.042       -1.959      +0.003     0          1 [22]_    79.4 3,779.3
trial-1g-af62565   slice 1G 9_place  -0.006       -0.010      -          -          -          52.5 2,755.5
trial-1g-f5933d3   top 1G   9_place  -0.001       -0.004      -          -          -          79.1 3,490.7
g2-1g-d494192      slice 1G whole    +0.013       0           +0.009     0          0 [23]_    56.0 2,996.3
close-1g-8a1afa7   slice 1G 9_place  -0.006       -0.010      -          -          -          52.5 2,755.5
close-1g-8a1afa7   slice 1G 10_cts   +0.017       0           +0.010     -          -          55.3 2,948.6
close-1g-8a1afa7   slice 1G whole    +0.010       0           +0.010     0          0 [24]_    55.8 2,985.2
close-1g-d2bb6b1   top 1G   9_place  -0.001       -0.001      -          -          -          79.1 3,493.8
close-1g-d2bb6b1   top 1G   whole    +0.022       0           +0.006     0          0 [25]_    79.7 3,786.9
close2-1g-5191a71  slice 1G 9_place  -0.006       -0.008      -          -          -          52.5 2,755.7
close2-1g-5191a71  slice 1G 10_cts   +0.014       0           +0.008     -          -          55.3 2,949.1
close2-1g-5191a71  slice 1G whole    +0.001       0           +0.010     0          0 [26]_    55.8 2,986.3
close2-1g-5191a71  top 1G   9_place  +0.019       0           -          -          -          79.1 3,499.9
close2-1g-5191a71  top 1G   whole    -0.002       -0.007      +0.003     0          0 [27]_    80.0 3,897.4
close3-1g-58b1018  top 1G   whole    +0.002       0           +0.008     0          0 [28]_    80.0 3,897.4
repair-0006176     slice    whole    +0.020       0           +0.004     0          0 [29]_    57.1 2,807.8
repair-0006176     top      whole    +0.012       0           +0.002     0          0 [30]_    79.1 -
repair-0006176     slice B  whole    +0.019       0           +0.003     0          0 [31]_    57.1 -
repair-dfb35bd     top B    whole    +0.012       0           +0.002     0          0 [34]_    79.1 -
repair-1g-b565404  slice 1G whole    +0.003       0           +0.008     0          0 [32]_    56.9 3,058.0
repair-1g-0006176  top 1G   whole    +0.017       0           +0.013     0          0 [33]_    80.0 3,898.4
repair2-aeec702    top      whole    +0.056       0           +0.011     0          0 [35]_    79.4 3,845.8
repair2-886f861    slice B  whole    +0.001       0           +0.002     0          0 [36]_    57.1 -
repair2-886f861    top B    whole    +0.056       0           +0.011     0          0 [37]_    79.4 -
repair2-1g-886f861 top 1G   whole    +0.016       0           +0.013     0          0 [38]_    80.0 3,900.3
eco-1g-9ee5a14     top 1G   12_final -0.002       -           +0.016     -          0 [39]_    -    -
repair3-d63eeb3    slice C  whole    +0.026       0           +0.008     0          0 [40]_    56.8 2,794.2
repair3-b0d3455    slice C  whole    +0.022       0           +0.009     0          0 [41]_    56.9 2,796.6
repair3-1g-d63eeb3 slice 1G whole    +0.005       0           -0.029     0          - [42]_    56.8 3,054.2
repair3-1g-01b4cbd slice 1G whole    +0.005       0           +0.008     0          0 [43]_    56.8 3,054.2
repair3-1g-01b4cbd top 1G   whole    +0.017       0           +0.009     0          0 [44]_    80.0 3,895.9
repair3-b0d3455    top C    whole    +0.060       0           +0.011     0          0 [45]_    79.4 3,845.8
================== ======== ======== ============ =========== ========== ========== ========== ==== ==================

.. [1] after the twelfth detailed-route iteration, still falling by 30 to 40 an iteration, when the run was stopped with the session. The top reached 4,488 after its second iteration and was stopped too.
.. [2] stopped in the fourteenth pass, the passes taking 5 to 13 minutes each (route_first.rst).
.. [3] after six passes, every one M4 spacing to the slice's cover beside a slice pin; the windows were widened and the top routed again (route_first.rst).
.. [5] after five passes, the set limit: 17,356, 4,144, 3,226, 309 and 33 markers, with the 0.08 um pin windows (route_first.rst).
.. [6] router markers in sign-off's own check; its DRC deck found 23 markers in the slice and 34 at the top, and its LVS trace 42 and 4 shorts. Hold is sign-off's worst over every corner.
.. [7] 8,727, 1,545, 1,258, 124, 29, 14, 14, 14 and 0 markers in the nine passes, with ``u_context`` moved to the south edge (route_first.rst, Slice floorplan).
.. [8] 26,841, 10,358, 8,936, 2,817 and 1,692 in the five passes, all but a few in the strip's west edge, with the denser M6 and M7 grid (route_first.rst).
.. [9] output buffers in the ECO stage: 193 buffers, 388 nets routed again, 459, 77, 64, 1, 1 and 0 markers; the one round of VT swaps (+27.0 ps, hold +2.4 ps) was taken back by the rule then in place.
.. [10] 9,083, 1,723, 1,453, 221, 105, 75 and 61 markers, then between 27 and 2 for fifteen passes, and 0 in the twenty-fourth (closure_second.rst).
.. [11] 17,156, 4,379, 3,651, 424, 42, 10 and 0 markers in seven passes with the 46 um strip (closure_second.rst).
.. [13] sign-off's DRC deck on 94 of 468 windows; routing clean, one LVS short, IR 2.58% on VDD, 123.7 mW; hold is sign-off's worst over every corner.
.. [12] ECO repair off: with it on, the router stopped with DRT-1231 on two scan pins (closure_second.rst); the figures are the routed database's on extracted parasitics.
.. [4] after nine passes, the set limit; all in one 30 by 20 um area packed with ``u_rows`` (route_first.rst). Final timing is from parasitics extracted from the routed slice, with the ECO's repair off.

At the top after the tree (pd-1243a42), every failing endpoint started at ``scan_en``. The flow's SDC leaves ``scan_en`` free so that shift paths get their hold repair, and so timed it as a functional input, arriving 625 ps into the 1.25 ns clock. Sign-off holds it constant by case analysis in both modes, so these misses were the flow's alone. The flow's SDC now takes its arrival at the clock edge (an input delay, no exception), and the top came to +4 ps at global route (pd-9fa94b6). Global-route overflow was about 960 gcells in the slice with 0.5 of M2 held back, and none with 0.1 on every layer.

Other runs that decided something:

================= =========================================================== =====================================
run               result                                                      record
================= =========================================================== =====================================
model-first       message model found the quarantine fault and two more       models_first.rst
bench-5ecdbb4     top bench 15 of 16, AHB access right after the fabric reset bench_reset_fab.rst
ci-b6484e0        ``make ci`` passes in 13.5 minutes; both benches pass,      (this table)
                  coverage 100% of lines and branches at both levels,
                  mutants 28 of 30 and 19 of 20 at both levels
own-8274805       scan shift through all chains of the placed slice (4 of     (this table)
                  737 flops) and top (4 of 1,002 and one of 74): pass;
                  SLVT 4.7% slice, 3.9% top; each check fails on its
                  damaged input
sp-3711b04        spares 2.03% at both levels, worst distance 11.6 um in the  (this table)
                  slice and 11.2 um at the top; fails at 32.7 um with a hole
top-place-fix     top placement from -3.44 ns to -3 ps                        top_first_place.rst
own-b0727bf       flat timing across the levels on sign-off's netlists and    (this table)
                  SPEF: setup -95.9 ps at SS into slice 1, hold -65.4 ps at
                  FF out of slice 3; scan shift through the routed slice's
                  four chains passes
signoff-2aaf00b   whole sign-off run of the slice with signoff/pending:       (this table)
                  SIGNOFF OPEN, figures as signoff-efff2c9
signoff-02efadc   whole sign-off run of the top with signoff/pending and      (this table)
                  the slice's OPEN run: SIGNOFF OPEN; IR 11.1% on VDD and
                  11.4% on VSS with the slices' power (123.3 mW); own IR
                  split 11.9%
route-first       slice router capped at nine passes (457 markers, one area   route_first.rst
                  of ``u_rows``); top's pin windows widened; ECO repair off
ci-64a81c1        ``make ci`` passes in a fresh clone with an empty HOME in   (this table)
                  19 minutes 47 seconds
ir-top            top grid sized on the routed top with analyze_power_grid;   ir_top.rst
                  sign-off then read 1.78% (signoff-09ed742)
signoff-09ed742   ``make signoff`` from an empty build folder in a fresh      (this table)
                  clone: slice FAIL (stale pending rows, hold -1.1 ps, 131
                  unbuffered outputs), top FAIL (routing, DRC, LVS shorts,
                  setup -19.6 ps, hold -7.7 ps); IR 0.39% slice, 1.78% top
pd-cd2a309        second closure pass at both levels: settings registers,     closure_second.rst
                  46 um strip, SRAM clock buffers, balanced H, ECO
                  extraction in a session of its own
reach-2a3b1d2     B's cones in A's routed slice: 34 nets, all present,        b_reach.rst
                  spares within 10.2 um
bench-f7ac29e     both benches with the settings runs and either stepping;    (this table)
                  A 12 of 12 at each level, coverage 100%, mutants 96.7%;
                  ``+test=sweep_wait_zero`` fails (a row takes 5 cycles at
                  ``SWEEP_WAIT`` 0 against 4), listed in tb/runs.md
bench-b-d2d9c8a   B's slice RTL: bench 15 of 15, coverage 100%, mutants       (this table)
                  96.7%, control 95%
ci-d2d9c8a        ``make ci`` passes in a fresh clone with an empty HOME in   (this table)
                  27 minutes 45 seconds, with the top's ECO and the slice's
                  sign-off running beside it
own-09ed742       own checks in the same run: IR split, SLVT share, scan      (this table)
                  shift at both levels, spares, floorplan pass; flat timing
                  fails (setup -90.4 ps at SS into slice 1, hold -14.5 ps
                  out of the slices; -46.3 ps on top input ports)
ir-bumps          sign-off's IR check alone on the routed top of              closure_third.rst
                  signoff-13e4e5b with four bump plans; the staggered
                  lattice read 1.86% VDD, 1.73% VSS
ci-91c077c        ``make ci`` passes in a fresh clone with an empty HOME in   (this table)
                  28 minutes 50 seconds, with both levels routing beside it
pd-d2398d9        third closure pass: the top rebuilt from its grid in a      closure_third.rst
                  clean clone by ``make signoff``, the slice unchanged
own-d2398d9       own checks of the same run: scan shift at both levels, SLVT   (this table)
                  share, IR split, spares and floorplan pass; flat timing
                  fails, hold -2.4 ps at FF out of slice 3 (two paths)
top-b275601       the top's sign-off after the ECO's faster-Vt swaps: 27      closure_third.rst
                  checks pass, levels fails (the slice's GDS streamed again
                  after its own run); hold +3.7 ps FF, IR 1.82%
own-b275601       flat timing on the same build: hold +1.0 ps at FF, setup    closure_third.rst
                  +17.3 ps SS, passes
own-6aa15d5       own checks of ``make signoff`` on 6aa15d5: scan shift at    closure_third.rst
                  both levels, SLVT share, IR split, spares, floorplan and
                  flat timing (hold +1.0 ps FF, setup +17.3 ps SS) pass
handoff-94c2262   ``make handoff-a`` and ``make handoff-b`` on the builds of  integration.rst
                  signoff-6aa15d5 and signoff-b-94c2262: every view of both
                  levels reads back in both steppings; the check fails on
                  a copy without the slice's TT Liberty
ci-adcc71a        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  13 min 17 s, the bench groups beside the slice's placement
release-a8b354a   release 1.0: ``make signoff`` and ``make signoff-b``, both   (this table)
                  with ``SIGNOFF_FLAGS=--release``, in a fresh clone of
                  a8b354a beside the locked limits (lock compared, pass):
                  SIGNOFF PASS at all four levels, every own check, flat
                  timing of A and B and the layer compare pass; figures
                  equal to signoff-6aa15d5 and signoff-b-94c2262; tag v1.0
compare-c7ec84f   the top's layer-compare counts traced on the release build: compare_trace.rst
                  its GDS holds the kit cells and the slice's via cells
                  twice, so a changed via counts 8 times and a slice wire 4;
                  without its slices the top is the same in A and B on all 39
                  layers; ``make compare-bad`` passes
windows-fd5d002   five further drc draws of the release slice and one of the  drc_windows.rst
                  top: 64 of 80 and 125 of 468 windows checked; the draws
                  favour windows with logic cells, and the slice's 12 windows
                  without any were never drawn
reach-c-77e6e09   C's cones in B's routed slice: 14 nets, all present; no     c_reach.rst
                  spare type within 15 um of all of C's logic (inverter
                  57.8 um); the patch meets setup by 105 ps before routing
bench-65e57a9     both benches on C's RTL as it stands: every listed run and  tb/runs.md
                  both ``sweep_wait_zero`` runs pass with ``+stepping=c``
                  (3.994 and 4.000 cycles a row, bound 4.063)
eco-c-4ab3266     C's ECO on B's final slice of release-a8b354a: 19 spares    c_eco.rst
                  (stand-ins), 45 nets routed to 0 markers in five passes;
                  a first build without stand-ins read -180 ps
handoff-196c13c   the hand-off check over both modes at SS, TT and FF on the  integration.rst
                  build of release-a8b354a: A and B pass, the copy whose
                  shift SDC loads only at SS fails at TT and FF
ci-a3af164        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  17 min 29 s, with the release build and C's sign-off
                  running beside it; the slice placed on 8 threads
release-8e7e60f   release 1.1's sign-off in the clone of rel-53ce459 brought  (this table)
                  to 8e7e60f, beside the locked limits: ``make signoff`` and
                  ``make signoff-b`` with ``--release``, and ``make
                  signoff-c``'s commands with ``--release``; SIGNOFF PASS at
                  all six levels, every own check, flat timing of A, B and
                  C and both layer compares pass; B's and C's ECO (6
                  threads) byte for byte as in signoff-b-94c2262 and
                  eco-c-4ab3266; figures as in signoff-6aa15d5,
                  signoff-b-94c2262 and signoff-c-65e57a9; not tagged
rel-53ce459       release 1.1's build from an empty folder, flow stages on 8  (this table)
                  threads: A's routed, ECO and final databases, netlists
                  and DEF of both levels equal release 1.0's byte for
                  byte, the SPEF but for its date; the slice's detailed
                  route took 2 h 47 min with the machine shared
handoff-b4b59f8   ``make handoff`` and ``make check-handoff-bad`` on the      integration.rst
                  release 1.1 build: the views of A, B and C at both levels
                  pass the check; both bad copies fail as they should
die-7a64bb7       the flow's DRC deck over each released level's whole GDS,   drc_windows.rst
                  six side by side: all stopped in the latch-up rule, the
                  slice's by the system at 10 GB, the rest by hand after 57
                  minutes; the form is dropped
cover-e45a795     the flow's deck on each window that sign-off's draws left,  drc_windows.rst
                  on the release build: the three slices pass (44 windows
                  each); the tops were stopped after 232 windows, their
                  reports holding ``M5.S.2`` at the slice's pin joins
seed6-e45a795     a seventh drc draw of A's slice (seed 6) on the release     drc_windows.rst
                  build under signoff 1.6d: clean, 14 windows new to the
                  release's draw, 50 of 80 together
ci-99d2e49        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  13 min 45 s, with the DRC check of the release build
                  running beside it
build11-aa13a09   release 1.1's flow built from an empty folder on this       mask_gds.rst
                  machine at the pinned thread counts, every level and
                  stepping in 1 h 48 min; its finals' digests are
                  runs/release_1.1.sha256, and ``make gds-1.1`` reproduces
                  its GDS byte for byte but for the header's dates
dev-0446b87       the new stream step on build11-aa13a09's finals: only the   mask_gds.rst
                  six GDS stages ran again; check-pins passes at every
                  level and fails on 1.1's top (1,618 joins); SIGNOFF PASS
                  with ``--release`` for ``rre_slice`` and ``rre_slice_b``;
                  compare-1.1 passes; stopped for the release run
release-0446b87   first release 1.2 run, ``make -j3 release``: the top's      mask_gds.rst
                  detailed route was stopped by the system for want of
                  memory, with two top sign-off runs of dev-0446b87 beside
                  it; the release target then ran the tops' sign-off one at
                  a time (4605d34)
ci-4605d34        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  16 min 29 s, with the release run's build beside it
release-4605d34   release 1.2: ``make -j2 release`` in a clean checkout       mask_gds.rst
                  beside the locked limits, empty build folder, 3 h 43 min;
                  SIGNOFF PASS with ``--release`` at all six levels, every
                  own check, flat timing of A, B and C, both stepping
                  compares, the DRC of the windows left, the pin joins,
                  check-pins and its bad input, compare-1.1, check-digests
                  and the hand-off views all pass
mut-588f063       sign-off's bench, coverage and mutants checks on the top    tb/runs.md
                  with the benches of 588f063, the twelve runs alone: 29 of
                  30 caught, control 20 of 20; survivors 9, 23 and 107 of
                  release-4605d34 caught, survivor 12 left
ci-0a5cbdd        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  6 min 56 s on an idle machine, with the new top bench
base-1g-a532a5a   the 1 GHz grade's baseline: the locked bench at 1.0 ns on   grade_baseline.rst
                  C's RTL, every run passes; both levels placed at 1.0 ns,
                  slice -3.5 ps and top -31.3 ps at SS
budgets-4605d34   each slice port group's top-side delay measured on the      grade_budgets.rst
                  routed top of release-4605d34; place_data, cpl_taken_row
                  and tick too long for a 1.0 ns cycle
model-1g-644937a  ``make model`` with the grade's pipeline model: every model models.rst
                  passes and every variant fails as it should
pass1-1g-4ab3679  the grade's first full pass at both levels, sign-off and    grade_first_pass.rst
                  flat timing: SIGNOFF FAIL at both, setup -71.2 ps (slice)
                  and -41.7 ps (top), IR 2.18% at the top
trial-1g-af62565  the freeze candidate's slice and top placed at 1.0 ns:      plan.rst
                  slice -6 ps, 52.5% with its spares; top -2 ps, cpl_ready
                  the worst
trial-1g-f5933d3  the frozen RTL's top placed at 1.0 ns: -1 ps, die 263.2 x   plan.rst
                  175.2 um; the ready paths no longer among the worst
bench-1g-27b4cfa  sign-off's lock, design, bench, coverage and mutants checks tb/runs.md
                  at both grade levels on the frozen RTL: all pass
mutb-b570890      sign-off's bench, coverage and mutants checks on B's slice  (this table)
                  with release 1.2's files: control 95%, survivor 106 (A's
                  known one), where release-4605d34 read 100%
ci-2c247cd        ``.ci/run`` in a clean clone with an empty HOME fails in 8  (this table)
                  min 51 s: the grade's early check finds the slice's scan
                  ports at 300 ps against a configured default of 350 ps;
                  fixed in e66cab3
ci-e66cab3        ``.ci/run`` in a clean clone with an empty HOME passes in 8 (this table)
                  min 46 s, with the grade's bench, coverage and mutants at
                  both levels, its slice placed and checked, and its early
                  checks
build20-8888996   every released level and stepping built from an empty       (this table)
                  folder in a clean clone (started at b570890) and brought to
                  8888996 with no stage run again: ``make check-digests`` and
                  ``make check-gds-1.2`` pass; ``check-gds-1.2`` fails on
                  release 1.1's GDS
close-1g-8a1afa7  the grade's slice after the closure: SIGNOFF PASS, recorded grade_closure.rst
close-1g-d2bb6b1  the grade's top after the closure: SIGNOFF PASS, recorded   grade_closure.rst
flat-1g-d2bb6b1   flat timing of the grade's levels on both sign-off runs:    grade_closure.rst
                  setup -14.1 ps at SS (scan input into a far slice), hold
                  -5.5 ps at FF (top input paths); not met
views-1g-92fc92e  the grade's hand-off views from both sign-off runs, read    grade_closure.rst
                  back in every mode at every corner; check-handoff-bad,
                  check-pins and check-pins-bad behave as they should
ci-d2bb6b1        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  11 min 50 s, with the top's sign-off run beside it
close2-1g-5191a71 the grade's slice and top for flat timing: slice SIGNOFF    grade_closure.rst
                  PASS, recorded; top SIGNOFF FAIL on setup (-1.5 ps at SS)
close3-1g-58b1018 the grade's top ECO again: SIGNOFF PASS, recorded           grade_closure.rst
flat-1g-58b1018   flat timing of close2's slice and close3's top: hold met    grade_closure.rst
                  at SS and FF (+30.8, +3.3 ps), setup +146.7 ps at FF and
                  -12.1 ps at SS (scan input into a far slice); not met
cover-1g-58b1018  the grade's own window DRC on both signed-off layouts: the  grade_closure.rst
                  52 of the slice's 88 windows and 388 of the top's 486 that
                  the draws left, no marker outside the stock rules, latch-up
                  met
views-1g-58b1018  the grade's hand-off views from both sign-off runs, read    grade_closure.rst
                  back in every mode at every corner; check-handoff-bad,
                  check-pins and check-pins-bad behave as they should
ci-fa10a6f        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  15 min 9 s, with the top's window DRC beside it
bench-5ea38fd     the new quarantine and SWEEP_WAIT 0 steps on the RTL before  tb/runs.md
                  the repair: they fail at all eight levels
bench-4835715     the same on the repaired RTL: every level 12 of 12           tb/runs.md
rebuild-17f4201   every level from an empty build folder after the repair:     repair.rst
                  A and the grade from synthesis, B's and C's ECOs on A's
flat-1g-17f4201   flat timing of the rebuilt grade: hold met at SS and FF,     repair.rst
                  setup +144.4 ps FF, -41.5 ps SS (scan input into slice 1's
                  chain head); not met
own-dfb35bd       A's own checks on the rebuilt levels pass but flat timing   repair.rst
                  (-21.4 ps setup at SS, -22.9 ps hold at FF); the layer
                  compare of A against B passes at both levels
ci-5bb228e        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  14 min 20 s
flat-b-dfb35bd    flat timing of B on the rebuilt levels: -21.0 ps setup at   repair.rst
                  SS, -22.0 ps hold at FF, A's paths; not met
mut-1g-2d2db7e    sign-off's bench and mutants checks on the grade's top with  tb/runs.md
                  the new read step: 28 of 30, control 20 of 20
flat-aeec702      flat timing of A after the top's ECO with repair on: setup  repair.rst
                  +4.2 ps SS, hold +2.7 ps FF; met
own-aeec702       A's own checks on the new top: scan shift, SLVT share, IR   repair.rst
                  split, spares and floorplan pass, each fails on its bad
                  input
flat-886f861      flat timing of B: setup +0.5 ps SS, hold +4.4 ps FF; met    repair.rst
compare-886f861   layer compare of A against B on the new layouts: 0          repair.rst
                  front-end layers differ, nothing outside the slices
flat-1g-886f861   flat timing of the grade with the scan inputs timed at 550  repair.rst
                  ps in its top ECO: setup -1.3 ps SS (scan input into slice
                  1's chain head), +142.8 ps FF; hold met; not met
ci-9ee5a14        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  17 min 53 s, with the top bench's new read step
eco-c-e760ce2     C's cone search with numbered registers paired by           repair.rst
                  structure: proved at all 20 inputs as 218 spare gates; the
                  spare step stops, since B's slice leaves 206 free
ci-48abefd        ``.ci/run`` in a clean clone with an empty HOME passes in   (this table)
                  18 min 13 s, with C's slice built on every layer
flat-1g-01b4cbd   flat timing of the grade with its slice's scan inputs timed  repair.rst
                  from 40 ps for hold: setup +4.9 ps SS, +140.9 ps FF, hold
                  +30.1 ps SS, +7.8 ps FF; met
flat-c-b0d3455    flat timing of C on its new slices: setup +22.2 ps SS,      repair.rst
                  +282.4 ps FF, hold +29.9 ps SS, +1.9 ps FF; met
own-c-b0d3455     ``make check-own-c``: scan shift through C's 4 chains, SLVT repair.rst
                  share 3.9%, 2.3% and 3.4% over the die, IR split 2.70%;
                  pass
compare-c-48dbb3e A's top against C's outside the slices: no layer differs    repair.rst
views-c-cc150a7   ``make handoff-c`` on C's sign-off runs: every view of both   repair.rst
                  levels read back in every mode at every corner
views-1g-8c7381d  ``make GRADE=1g handoff`` on the grade's new sign-off runs: repair.rst
                  every view read back in every mode at every corner; the
                  bad copies fail
================= =========================================================== =====================================

.. [14] ``make signoff`` in a clean clone; the same 24 passes and markers as pd-cd2a309, since the slice's files did not change (closure_third.rst).
.. [15] 16,672, 4,328, 3,602, 299, 43, 3, 3 and 0 markers in eight passes, 1 h 57 min on 6 threads, with the M5 straps off the slices (closure_third.rst).
.. [16] on the early slice views, which the flow uses for hold; every path below 0 starts in ``u_slice3``. The stage swapped two buffers to RVT.
.. [17] SIGNOFF PASS at both levels; DRC and LVS clean, IR 1.86% VDD and 1.74% VSS, clock slew 25.5 ps, hold is sign-off's worst over every corner; ``make signoff`` took 49 minutes once both levels were built.
.. [18] ``make signoff`` in the clean clone brought to 6aa15d5, judging the finals of b275601 with the ECO's seven faster-Vt swaps; SIGNOFF PASS at both levels, 55 minutes on the built levels (closure_third.rst).
.. [19] ``make signoff-b`` in the clean clone of 94c2262 on A's build of signoff-6aa15d5: B's ECO routed to 0 markers in four passes, 208 nets rerouted, no cell moved; SIGNOFF PASS at both B levels, flat timing of B and the layer compare pass (b_eco.rst).
.. [20] C's ECO of eco-c-4ab3266, judged by the ``signoff`` command from a checkout of 65e57a9 beside the locked limits: SIGNOFF PASS; 65 nets rerouted against B, no cell moved; flat timing of C and the layer compare of B against C pass (c_eco.rst).
.. [21] the grade's first pass, routed slice without ECO swaps or repair; SIGNOFF FAIL on slack, clocks and record (grade_first_pass.rst).
.. [22] SIGNOFF FAIL on slack, bench, coverage, gatesim, routing (one M3 marker), ir (2.18%), levels and record; flat timing -71.2 ps at SS, -9.2 ps hold at FF (grade_first_pass.rst).
.. [23] the closure's second run, gated trees rebuilt with the root driving every leaf: SIGNOFF FAIL on electrical (355 ps of slew at SS on the merge's root net) and clocks (85.2 ps of clock slew at TT on three spare flops, a port register 59.9 ps from the mean), every timing check met (runs/grade_closure.rst).
.. [24] SIGNOFF PASS, both modes, every corner, with the grade slice's row in runs/signoff.csv; clock slew 32.6 ps at TT, insertion 248 ps, skew 71 ps (runs/grade_closure.rst).
.. [25] SIGNOFF PASS, both modes, every corner, with its row in runs/signoff.csv; IR 1.92% VDD and 1.84% VSS on the 2.16 um grid, clock slew 25.3 ps; the ECO repaired with 145 delay cells and held one net as routed (runs/grade_closure.rst).
.. [26] SIGNOFF PASS, both modes, every corner, with its row in runs/signoff.csv; the scan pins at their new budgets, one hold miss mended by resizing its port buffer, ``DRT-1231`` met once in the ECO's route and cleared by its wrapper (runs/grade_closure.rst).
.. [27] SIGNOFF FAIL on slack: setup -1.5 ps at SS from ``place3_ready`` through a delay cell of the 17 ps hold repair, 9 endpoints; every other check that ran passed (the run was stopped during mutants, runs/grade_closure.rst).
.. [28] SIGNOFF PASS, both modes, every corner, with its row in runs/signoff.csv; the slices' clocks balanced by three Vt swaps, 1,921 delay cells, IR 1.92% VDD and 1.84% VSS (runs/grade_closure.rst).
.. [29] SIGNOFF PASS, both modes, every corner, after the quarantine repair, from an empty build; the ECO cleared ``DRT-1231`` on ``u_place/entry[100]_reg/SE`` and cut three clock leaves that spanned over 33 um (clock slew 97.5 ps at TT before, 44.2 after) (repair.rst).
.. [30] SIGNOFF PASS, both modes, every corner; clock slew 59.1 ps at TT, IR 1.86% VDD and 1.74% VSS (repair.rst).
.. [31] SIGNOFF FAIL on electrical alone: five spare pins of B's ECO at up to 363 ps of slew at SS against 320 (repair.rst).
.. [32] SIGNOFF PASS, both modes, every corner, after the repair; the ECO took the clock buffers above ``u_merge/hold_row[14]_reg`` one Vt faster for port skew (52.2 ps against 50 before) (repair.rst).
.. [33] SIGNOFF PASS, both modes, every corner, after the repair; 1,682 delay cells, IR 1.92% VDD and 1.84% VSS (repair.rst).
.. [34] SIGNOFF FAIL on levels alone, since its slice's run fails; every other check passed (repair.rst).
.. [35] SIGNOFF PASS, both modes, every corner, recorded; the ECO with repair on: 1,610 delay cells and 16 buffers after the slices' clock balance (repair.rst, Second pass).
.. [36] SIGNOFF PASS, both modes, every corner, recorded; a tap inverter on ``u_range/_0947_`` (repair.rst, Second pass).
.. [37] SIGNOFF PASS, both modes, every corner, recorded (repair.rst, Second pass).
.. [38] SIGNOFF PASS, both modes, every corner, recorded; the ECO timed the slice scan inputs at 550 ps (repair.rst, Second pass).
.. [39] the same ECO at 600 ps, flow timing on the final database: ``cpl_ready`` into ``u_cpl_merge/moved_valid[1]_reg`` at -1.8 ps through a new delay cell; set aside, not signed off (repair.rst, Second pass).
.. [40] C's slice built on every layer from its RTL with the grade's clock tree and ECO scripts: SIGNOFF FAIL on IR alone, 1.09% at the ``u_bitmap_hi`` clock buffer at the end of a row that no strap reaches (repair.rst, Third pass).
.. [41] SIGNOFF PASS, both modes, every corner, recorded; each SRAM clock buffer within 2 um of a strap that crosses its row, IR 0.84% (repair.rst, Third pass).
.. [42] the grade's slice with its scan inputs at 40 ps in the functional SDC alone; sign-off stopped after its SDC check failed that against a budget of 0 and hold in shift missed by 28.7 ps on ``scan_in[3]`` (repair.rst, Third pass).
.. [43] SIGNOFF PASS, both modes, every corner, recorded; the layout of repair3-1g-d63eeb3 (repair.rst, Third pass).
.. [44] SIGNOFF PASS, both modes, every corner, recorded; built again on the slice of repair3-1g-01b4cbd, 1,726 delay cells (repair.rst, Third pass).
.. [45] SIGNOFF PASS, both modes, every corner, recorded; A's top layout with four C slices built on every layer, ``[frozen]`` against A's top (repair.rst, Third pass).
