Runs
====

Each run is named by its kind and the commit it was made from. Timing is at SS with 5% OCV and the specification's uncertainty, hold at FF. Placement figures use estimated parasitics.

================ ======== ======== ============ =========== ========== ========== ========== ==== ==================
run              level    stage    WNS (ns)     TNS (ns)    hold (ns)  overflow   DRC        util cell area (um2)
================ ======== ======== ============ =========== ========== ========== ========== ==== ==================
pd-5b7293d       slice    9_place  -0.001       -0.001      -          -          -          51.6 2,447.9
pd-6df7c9f       top      9_place  -3.438       -2,348.0    -          -          -          -    3,195.5
pd-40f35b6       top      9_place  -0.003       -           -          -          -          -    -
pd-40f35b6       slice    10_cts   +0.032       0           +0.010     -          -          55.5 2,704.6
ci-b6484e0       slice    9_place  +0.033       0           -          -          -          52.0 2,482.2
pd-1243a42       slice    groute   +0.002       0           +0.010     0          -          56.2 -
pd-1243a42       top      10_cts   -0.168       -12.2       +0.010     -          -          -    -
pd-1243a42       top      groute   -0.154       -11.2       +0.010     0          -          -    -
pd-1243a42       slice    droute   -            -           -          0          232 [1]_   56.2 -
pd-f05f4fd       slice    droute   -            -           -          0          219 [2]_   56.2 -
pd-9fa94b6       top      groute   +0.004       0           +0.007     0          -          -    -
pd-9fa94b6       top      droute   -            -           -          0          1,776 [3]_ -    -
pd-29b0119       slice    droute   -            -           -          0          457 [4]_   56.2 -
pd-5e8b5c1       slice    final    -0.073       -4.432      -0.005     0          457        56.2 2,751.2
pd-47fc14c       top      groute   +0.009       0           +0.009     0          -          -    -
pd-47fc14c       top      droute   -            -           -          0          33 [5]_    -    -
pd-efff2c9       top      final    +0.009       0           +0.002     0          33         -    3,283.4
signoff-efff2c9  slice    whole    -0.073       -4.432      +0.005     0          454 [6]_   56.2 2,751.2
signoff-b0727bf  top      whole    +0.007       0           +0.002     0          23 [6]_    84.8 3,283.4
================ ======== ======== ============ =========== ========== ========== ========== ==== ==================

.. [1] after the twelfth detailed-route iteration, still falling by 30 to 40 an iteration, when the run was stopped with the session. The top reached 4,488 after its second iteration and was stopped too.
.. [2] stopped in the fourteenth pass, the passes taking 5 to 13 minutes each (route_first.rst).
.. [3] after six passes, every one M4 spacing to the slice's cover beside a slice pin; the windows were widened and the top routed again (route_first.rst).
.. [5] after five passes, the set limit: 17,356, 4,144, 3,226, 309 and 33 markers, with the 0.08 um pin windows (route_first.rst).
.. [6] router markers in sign-off's own check; its DRC deck found 23 markers in the slice and 34 at the top, and its LVS trace 42 and 4 shorts. Hold is sign-off's worst over every corner.
.. [4] after nine passes, the set limit; all in one 30 by 20 um area packed with ``u_rows`` (route_first.rst). Final timing is from parasitics extracted from the routed slice, with the ECO's repair off.

At the top after the tree (pd-1243a42), every failing endpoint started at ``scan_en``. The flow's SDC leaves ``scan_en`` free so that shift paths get their hold repair, and so timed it as a functional input, arriving 625 ps into the 1.25 ns clock. Sign-off holds it constant by case analysis in both modes, so these misses were the flow's alone. The flow's SDC now takes its arrival at the clock edge (an input delay, no exception), and the top came to +4 ps at global route (pd-9fa94b6). Global-route overflow was about 960 gcells in the slice with 0.5 of M2 held back, and none with 0.1 on every layer.

Other runs that decided something:

================ =========================================================== =====================================
run              result                                                      record
================ =========================================================== =====================================
model-first      message model found the quarantine fault and two more       models_first.rst
bench-5ecdbb4    top bench 15 of 16, AHB access right after the fabric reset bench_reset_fab.rst
ci-b6484e0       ``make ci`` passes in 13.5 minutes; both benches pass,      (this table)
                 coverage 100% of lines and branches at both levels,
                 mutants 28 of 30 and 19 of 20 at both levels
own-8274805      scan shift through all chains of the placed slice (4 of     (this table)
                 737 flops) and top (4 of 1,002 and one of 74): pass;
                 SLVT 4.7% slice, 3.9% top; each check fails on its
                 damaged input
sp-3711b04       spares 2.03% at both levels, worst distance 11.6 um in the  (this table)
                 slice and 11.2 um at the top; fails at 32.7 um with a hole
top-place-fix    top placement from -3.44 ns to -3 ps                        top_first_place.rst
own-b0727bf      flat timing across the levels on sign-off's netlists and    (this table)
                 SPEF: setup -95.9 ps at SS into slice 1, hold -65.4 ps at
                 FF out of slice 3; scan shift through the routed slice's
                 four chains passes
signoff-2aaf00b  whole sign-off run of the slice with signoff/pending:       (this table)
                 SIGNOFF OPEN, figures as signoff-efff2c9
signoff-02efadc  whole sign-off run of the top with signoff/pending and      (this table)
                 the slice's OPEN run: SIGNOFF OPEN; IR 11.1% on VDD and
                 11.4% on VSS with the slices' power (123.3 mW); own IR
                 split 11.9%
route-first      slice router capped at nine passes (457 markers, one area   route_first.rst
                 of ``u_rows``); top's pin windows widened; ECO repair off
================ =========================================================== =====================================
