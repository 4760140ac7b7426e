Quarantine start and C's stop at SWEEP_WAIT 0
=============================================

Two faults were seen at the ports of laid-out levels. The first is in every stepping and in the grade: a write of ``QUARANTINE`` after a done or aborted record was taken moved the end of the quarantine that the take had started. The second is in C and the grade: at ``SWEEP_WAIT`` 0 the sweep stopped S3 to S5 for a row that it then skipped, so a stream of descriptors beside the sweep's pointer took up to 15 cycles from ``descN`` to ``placeN_valid`` against the bound of 9. This record gives the causes, the RTL change, the tests, and the rebuild of every level that the change needed.

Causes
------

The slice wrote a row's quarantine end only when the sweep next visited the row in the restart state (``quarantine_end = time_q + cfg_quarantine``), up to a pass after ``cpl_taken``. A pass also waits for ranges and for reissue back-pressure, so a ``QUARANTINE`` written in between set the end of a quarantine that had begun at the take. In the issue's case a row with ``QUARANTINE`` 200 at the take came back 108 ticks later, after a write of 1.

C's patch set the stall register from the sweep's request for its free cycle (``freeze = bubble_set && (cfg_sweep_wait == 0)``), whatever row S3 took at that edge. When that descriptor was to the pointer's row, S3 held it in the frozen cycle, the row was in front and the sweep left it unread, and two cycles later the same happened on the next row. S3 to S5 stopped every other cycle with no read at all.

RTL change
----------

The row table now writes the quarantine end in the cycle that ``cpl_taken`` arrives, ahead of the allocation and the sweep on the context write port, and the row goes from ended straight to quarantined, so the restart state and the sweep's restart write are gone. ``cpl_taken`` comes a cycle after the take at the pins, so the sweep forms the end one cycle ahead from that cycle's time base and registered ``QUARANTINE``. The grade registers ``cpl_taken`` once more at the slice's edge and keeps the end two cycles. An allocation waits a cycle when a take lands.

In C and the grade the sweep asks for its free cycle, and so for the stop, only when it will read the row in that cycle: not when the descriptor in S3 (which moves to S4) or the one that S3 takes at the edge is to the row. At ``SWEEP_WAIT`` 0 a row that S3 or S4 holds is left for the next pass at once, without a slot. The ingress gives the sweep the descriptor that S3 takes next (C's patch ``eco/sweep_no_wait.patch``, and the grade's own copy of the ingress). The plan (Row state, Quarantine, Sweep and ranges) and the interface (C stepping) say what the design does now, the protocol models were brought to it, and the reference model now starts a quarantine when the record is accepted.

Tests
-----

The scoreboard holds a row to the ``QUARANTINE`` in force in the cycle its record was taken, with the interface's one-cycle window. The top's ``reuse`` run and the slice's ``settings`` run write ``QUARANTINE`` from 200 to 1 and from 20 to 3000 while a quarantine runs. Both ``expiry`` runs stream descriptors beside the sweep at ``SWEEP_WAIT`` 0 and bound their latency (9 cycles at the top, 6 at the slice). The slice's ``expiry`` run also ties every slot that the stream loses at ``SWEEP_WAIT`` 0 to a row that the sweep read, which catches the grade slice's mutant 101 (the descriptor that S3 takes next left out of the rule). tb/runs.md lists the runs and their results.

======================== ======================================================= =====================
level                    before the change                                        after
======================== ======================================================= =====================
slices, A, B, C, grade   ``settings``: a row free again before its quarantine      12 of 12 runs pass
                         could end, or still not free thousands of ticks late
tops, A, B, C, grade     ``reuse``: the issued record reuses a row that can't be   12 of 12 runs pass
                         free yet (QUARANTINE 200 at the take)
C and grade, top         ``expiry``: a descriptor took 15 cycles, bound 9          9 cycles at most
C and grade, slice       ``expiry``: 8 cycles against the slice's share of 6       6 cycles at most
======================== ======================================================= =====================

The new benches found one fault of their own: the top's ``settings`` run entered a written setting after its AHB transfer ended, so an abort decided under the new ``MAX_REISSUE`` and seen at the pins before the transfer's response failed B and C. The bench now enters the value when the transfer starts.

Layout
------

Every level was built again from an empty build folder in a clean clone of bc09fbc (run rebuild-bc09fbc), A from synthesis with B's and C's ECOs on its finals, and the grade from synthesis. Each miss on the way was taken to its cause and mended in the flow, and the affected stages ran again in that build:

* A's top route was killed by the kernel when four routes and the bench runs shared the machine's 48 GB (peak 15.7 GB for the top). It ran again alone in 42 minutes.
* A's slice ECO stopped with ``DRT-1231`` on ``u_place/entry[100]_reg/SE``. The handler that the grade's ECO already had (the named pin's net loses its wires, pin access is found again and the router runs once more) is now in A's ECO too, and cleared it.
* A's slice failed sign-off's clock slew: 97.5 ps at TT on ``spare_10_0_sdfh/CLK``, 24 of 2,998 clock pins over 60 ps. The leaf ``clknet_leaf_100_clk_regs`` spanned 48 um, from row flops down to two spare flops at the south edge. The ECO now cuts a leaf whose sinks span more than 38 um in two and gives the far half a buffer of its own on the same parent net (two leaves, 48.4 and 39.5 um).
* C's ECO stopped in the spare step on a net name (``eco_n44``) that B's ECO had made. C's new nets now take the prefix ``eco_c_``.
* The grade's slice failed sign-off's port skew: ``u_merge/hold_row[14]_reg`` 52.2 ps after the port registers' mean at SS against 50. Its ECO now takes the nearest clock buffer above the latest port register one Vt faster while that register is more than 40 ps after the mean (the hold gate's leaf, branch and root buffers to SLVT, 57.3 to 39.4 ps in the ECO's own measure).

Results
-------

RESULTS

Not run
-------

NOTRUN
