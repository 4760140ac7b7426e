Wanaka-RRE protocol models
==========================

The rules that keep a request's segments, its completion and its row apart from every other request's are model-checked in Murphi before the slice RTL is written. There are two models in ``murphi/``, and the pipeline model has a second version for the 1 GHz grade. The message model follows one row through its lives, with the transmit side, the network and a core reset around it. The pipeline model is the slice itself, one rule per clock cycle, from the ingress register to the placement and completion FIFOs, with the sweep and the allocation beside it. Both are checked for ownership (no segment counts for a request that did not ask for it), data (every merge and every range works on the request's own row and context word), order (no done record ahead of the request's placements) and deadlock.

``make -C murphi`` generates each checker with rumur, compiles it with ``cc -O2 -mcx16`` on two threads and fails on any error, a deadlock or a run of more than five minutes. ``make -C murphi counterexamples`` sets each rule below back to the weaker one it replaced and checks that the model then fails with the expected error, so every counterexample stays reproducible. Both run outside CI.

Results
-------

Measured on the project machine, two threads.

=============== =========================================================== ========= =========== ========
model           size                                                        states    rules fired run time
=============== =========================================================== ========= =========== ========
rre_messages    1 row, 2 segments, 2-bit generation, 1 reset                267,144   1,713,724   3 s
rre_pipeline    2 rows, 2 segments, 1-bit generation                        4,328,108 23,004,744  83 s
rre_pipeline_1g as rre_pipeline, state lookup and ``cpl_taken`` registered  5,046,020 26,218,396  104 s
=============== =========================================================== ========= =========== ========

Message model
-------------

One row serves a stream of requests. The transmit side issues a request, learns its ID from the issued record and sends a read for each segment. The network holds up to two segments, which it may deliver in any order, duplicate or lose. A segment sees at most ``LIFETIME`` tick edges in flight. The row expires, sends its missing segments as one range, re-arms, and aborts after ``MAX_REISSUE`` expiries. A done or aborted record ends the row's life, and the row is free again after ``QUARANTINE`` ticks. A core reset can come at any time. It frees the row, restarts its generation and clears every record in the block, while the segments already in the network keep arriving.

=================== ======== =====================================================
constant            value    scaled from
=================== ======== =====================================================
``GENS``            4        8 generations
``QUARANTINE``      1 tick   128 ticks
``LIFETIME``        3 ticks  one tick less than ``GENS`` x ``QUARANTINE``
``MAX_REISSUE``     1        3
``CPL_DEPTH``       3        completion path
``ENDS_DEPTH``      2        the slice's 4-entry completion FIFO, fewer than the generations
=================== ======== =====================================================

Each message carries a ghost bit that says whether it belongs to the row's latest life. A segment without it that sets a bit is an error. The transmit side treats an issued record for an ID it holds, and a done or aborted record for one it doesn't, as errors. A range for an ID it doesn't hold is dropped, since ranges may leave after their request ended. The liveness property asks that from every state the block can return to no outstanding request.

We had to decide the following:

* The completion path is one FIFO in which an issued record may pass done and aborted records, because those wait in the slice for their placements. The model shows that a row's next issued record can therefore reach the transmit side before the done record of its previous life. The IDs cannot collide, because the slice's completion FIFO holds fewer records than there are generations.
* The transmit side forgets its requests at a core reset and sends no read for them afterwards.
* Expiry and the sweep's visit are one step. Their timing within the pipeline is left to the pipeline model.

It leaves out the placements, the slices other than one, the rotating row pointer and the deadline arithmetic. With one row, every request reuses the same row, which is the case the quarantine has to cover.

Pipeline model
--------------

The model holds every table of the slice: both bitmap halves as one row, the context word (base, last segment, and whether the time field is a deadline or a quarantine end), and the row flops (state, generation, fresh flag, reissue count). Each cycle, the environment may offer a descriptor, start an allocation, set ``placeN_ready`` and the range port's ready, and let the ``cpl`` pins accept a record, and in the sweep's decision cycle it decides whether the row has expired or left quarantine.

The stages are those of the plan. The ingress register feeds S3, which compares its row with S4, reads the SRAMs or leaves the slot to the sweep. S4 takes the read data, the hold registers or the bypass register (row and context word), applies the fresh flag, sets the stale, out-of-range or duplicate flag and writes the whole row. S5 pushes the placement and completes the request, and the row becomes ended. The stall is registered from the FIFO counts. The placement FIFO drains through the top output register, and ``place_taken`` returns one cycle after the pin. Each completion entry carries its row and its count of outstanding placements. The head moves into the top's output register when that is empty, waits there until the pins accept it, and ``cpl_taken`` comes back with the row in the next cycle. In that cycle the row table writes the row's quarantine end into its context word, and the row goes from ended to quarantined. The sweep passes free and ended rows. It reads an active or quarantined row in a free slot, keeps the row and context word, decides two cycles after the read, extracts the range and re-arms when the range has gone. Allocation waits for the row to leave S3 to S5. The context port serves the quarantine write first, then the allocation, which waits a cycle when a take lands, and then the sweep, whose write waits a cycle when it loses.

=================== ========= ===========================================
constant            value     scaled from
=================== ========= ===========================================
``ROWS``            2         128
``SEGS``            2         128 (row 0 holds 2 segments, row 1 one)
``GENS``            2         8
``PLACE_DEPTH``     2, stop 1 4, stop at 3
``OUT_DEPTH``       1         2
``CPL_DEPTH``       2, stop 1 4, stop at 3
``SWEEP_WAIT``      0         16
``MAX_REISSUE``     1         3
``IN_FLIGHT``       2         descriptors in the ingress register to S5
=================== ========= ===========================================

A ghost bitmap follows the segments that have arrived for each request. Every merge must see exactly that row and its own context word, every range must come from it, a done must find it full and an abort must not. A re-arm must never be dropped while its request is active, and a quarantined row must never be freed with a deadline in its time field or before the pins have accepted its done or aborted record. The quarantine write does not look at the row's state, so a ``cpl_taken`` for a row that is not ended is an error. At the completion FIFO's head a ghost count of the placements pushed before it and not yet taken at the pin must be zero.

We had to decide the following:

* A descriptor carries the generation that its row has when it enters the ingress register. It becomes stale when the row is given out again while it is in flight.
* The sweep's decision compares the row state and generation with those it read, and looks for descriptors to the row in S3 to S5, for every outcome including the release from quarantine. When either fails, the row waits for the next pass.
* The count of a new completion entry includes a placement pushed in the same cycle, and a ``place_taken`` in that cycle.
* A row's SRAM bits after its request ends are taken as all ones, the leftover that shows a missed fresh flag.
* The top's side of the completion path is one output register, so the pins can hold a record back for any number of cycles while the slice's FIFO fills behind it.
* The quarantine end has no value in the model. The RTL forms it from the time base and ``QUARANTINE`` of the cycle in which the pins take the record, a cycle before ``cpl_taken`` arrives (two in the grade), and the model only marks the time field as a quarantine end when ``cpl_taken`` writes it.

It leaves out the skid entry of the ingress register, more than two descriptors in flight, the top's holding register, staging FIFO and the records of other slices, the time base and the expiry compare (expiry is a free choice), the B stepping's threshold and range clip, and the event counters. Liveness was cut because rumur's liveness pass did not finish within the limit at this size. Deadlock is covered by rumur's stuttering check and by an invariant that no completion entry waits for more ``place_taken`` pulses than are still to come.

Findings
--------

Each finding names the variant that reproduces it and the scenario in ``tests/cases/`` that the testbench must run.

================================= ================================================================== ============================================
variant                           counterexample                                                     scenario
================================= ================================================================== ============================================
``QUARANTINE_FROM_CPL`` = 0       The transmit side sends a read after the request has ended in the  ``murphi_quarantine_late_read.txt``
                                  slice but before it sees the done record, here a re-read of a
                                  range that left late. The row lives eight more times within the
                                  lifetime and the late segment is placed for the new request.
``LIFETIME`` = 4                  A lifetime of exactly ``GENS`` x ``QUARANTINE`` tick edges lets a  ``murphi_quarantine_boundary.txt``
                                  segment sent before a core reset match the first request after the
                                  hold.
``ISSUE_HOLD`` = 0                Without the hold after a core reset, a late segment matches the    ``murphi_reset_hold.txt``
                                  first request after it.
``REARM_IGNORES_DESCRIPTORS`` = 0 A re-arm dropped while a descriptor to the row is in S3 to S5      ``murphi_rearm_descriptor.txt``
                                  leaves the request expired, and it is counted again on the next
                                  pass.
``COUNT_OWN_PLACEMENT`` = 0       A done record whose count leaves out the completing descriptor's   ``murphi_done_behind_placement.txt``
                                  own placement leaves cpl while that placement waits at placeN.
``SWEEP_CHECKS_ROW`` = 0          The sweep takes ranges from a row that a descriptor in S3 to S5 is ``murphi_sweep_completed_row.txt``
                                  changing.
``CONTEXT_BYPASS`` = 0            A bypassed descriptor is merged with the context word that the     ``murphi_context_bypass.txt``
                                  sweep read for another row.
``HOLD_REGISTERS`` = 0            A stalled S4 leaves with the read data of the sweep's row.         ``murphi_hold_registers.txt``
``ENDED_WAITS_FOR_TAKEN`` = 0     The quarantine end is written as the request ends in the slice.    ``murphi_ended_until_taken.txt``
                                  The sweep frees the row while its done record still waits, in our
                                  run in the slice's completion FIFO behind the request's placement.
``REARM_CHECKS_ROW`` = 0          A request completes while its range waits, and its done record is  ``murphi_rearm_after_take.txt``
                                  taken. A re-arm that does not check the row then writes a deadline
                                  over the quarantine end, and the row is freed without it.
================================= ================================================================== ============================================

The first, second and fourth rows were faults of the specification. It now has the following rules, with which the models pass:

* The quarantine counts from the moment the done or aborted record is accepted on ``cpl``, and the transmit side sends no read for an ID after that record. Counted from the done in the slice, ``QUARANTINE`` would have to cover the lifetime plus the longest time that ``cpl_ready`` and ``reissue_ready`` can be held low.
* The longest segment lifetime must be shorter than 8 x ``QUARANTINE`` ticks, not equal to it, and the issue hold must end only once the time base is past 8 x ``QUARANTINE``. The reset value of 128 ticks still covers 1 ms.
* A pending re-arm is dropped only when the row is no longer active with the generation that the sweep read. A descriptor in S3 to S5 never writes the context word, so the model's re-arm does not wait for it. The plan's wait only keeps a read and a write of one SRAM word out of the same cycle, which the model does not represent. The check of the row before the re-arm is needed, because the quarantine end is written as soon as the done record is taken, and a re-arm can still be waiting for its last range then (``REARM_CHECKS_ROW``). The slice drops such a re-arm through its ``touched`` flag.

Pipeline model of the 1 GHz grade
---------------------------------

At 1.0 ns the sweep can no longer take its row's state through the row table's 128-way lookup in the cycle that uses it, so the grade registers that lookup. ``rre_pipeline_1g.m`` is the pipeline model with this register (``looked_state``) and with the grade's register of ``cpl_taken`` and its row at the slice's edge, so a take reaches the row table two cycles after the pins. At the end of every cycle it is loaded with the state of the row that the pointer holds in the next cycle: the same row, the next one, or row 0 after the last. It loads the table as it stood during the cycle, so a state change that lands on that row at the end of the same cycle must be forwarded into it. The generation, fresh flag and reissue count are still read from the table. An invariant requires the register to equal the table's entry at the pointer in every state, so the sweep decides exactly as in the released model and its row time stays ``SWEEP_WAIT`` + 4 cycles.

================== ======================= ============================ =================================
change             made by                 state                        into the register
================== ======================= ============================ =================================
allocation         allocation write        free to active               forwarded
completion         S5                      active to ended              forwarded (``FORWARD_COMPLETION``)
record taken       ``cpl_taken``           ended to quarantined         forwarded
release            sweep, decision         quarantined to free          not needed
abort              sweep, decision         active to ended              not needed
expiry             sweep, decision         none (reissue count only)    not needed
================== ======================= ============================ =================================

With every forward in place the model passes. The register is a function of the table and the pointer and adds no states, and the states above the released model's come from the edge register of ``cpl_taken``. It is the same size and leaves out the same things. Like the released model it lands the sweep's own updates at the end of the decision cycle, where the RTL registers them once more. With 64 rows or more those still land on a row that the register does not load.

We had to decide the following:

* Every read of the row state by the sweep comes from the register: the look, the decision's check of the kept state and the re-arm's check. The pointer stays on the kept row until the sweep moves on, and a second lookup for the later checks would bring back the slow path.
* The sweep's own changes are not forwarded. Each of them moves the pointer on in the same cycle, so none can land on the row that the register loads. The model raises an error if one does.
* The three forwards need no priority between them. They start from different states (free, active, ended), so two of them never meet on one row in a cycle.

``FORWARD_COMPLETION`` = 0 drops the latest of the forwards, the completion in S5. The invariant then fails within seven cycles. In our run a request of one segment is read by the sweep while its descriptor is in the ingress register, and the decision finds the descriptor in S4 and leaves the row for the next pass. The pointer passes the free row and comes back in the cycle in which the descriptor completes in S5, so the register shows the ended row as active. The scenario is ``murphi_1g_completion_at_lookup.txt``.

Without the invariant, the first failure in the same variant shows what the stale register does (69,499 states in our run). A stall holds the completing descriptor in S5 while the sweep reads the row. The stall ends in the next cycle, the completion lands, and the decision a cycle later still sees the row active, so it expires or aborts a request that has already ended. The model stops on the read of the ended row's undefined reissue count. With the decision and the re-arm checking the table instead, the variant passes (5,094,880 states), and a missed forward only costs the row its visit in that pass. Note that the released RTL's decision does not read the table at all. It relies on its ``touched`` flag, which counts completions from the read cycle on, so there a completion that the register missed in the cycle before the read would pass the decision unseen.
