Protocol models, first runs
===========================

The message model (1 row, 2 segments, 2-bit generation) and the pipeline model (2 rows, 2 segments, 1-bit generation) were run with ``make model`` before the slice RTL was frozen. Both passed on their own rules, but three of their runs with the specification's rules failed:

.. code-block:: text

   The following is the error trace for the error:
           segment of an earlier life accepted by the current request
   ...
   The following is the error trace for the error:
           re-arm dropped while the request is still outstanding

These runs are kept as the counterexample variants of ``make -C murphi counterexamples`` (``QUARANTINE_FROM_CPL``, ``LIFETIME`` and ``REARM_IGNORES_DESCRIPTORS`` set back to the first rule), where they must keep failing.

Diagnosis. In the first trace a request expires, its range is held by ``reissue_ready``, and the request then completes while its done record is held by ``cpl_ready``. The quarantine had started at the completion inside the slice, so the row ran through its lives while the transmit side could still send reads for the old request. The second trace was one tick of rounding at the end of the post-reset issue hold. The third was a re-arm dropped because a descriptor to the live request was in the pipeline.

Fix. The quarantine now counts from the acceptance of the done or aborted record on ``cpl`` (the top returns ``cpl_taken`` to the slice), the lifetime rule is at most 8 x (``QUARANTINE`` - 1) ticks, and the re-arm waits rather than being dropped. The RTL change cost no cells (17,845 against 18,227 before) and left the slice's worst synthesized path 27 ps better.

========================= ================= =============================
model                     before            after (commit 57361e0)
========================= ================= =============================
message model             3 faults          pass, 267,144 states, 3 s
pipeline model            pass (old rule)   pass, 4,875,012 states, 98 s
counterexample variants   8 of 8 fail       9 of 9 fail as intended
========================= ================= =============================

Not checked by the models: the time-base arithmetic, the B stepping, and the top's staging FIFOs beyond one output register. doc/models.rst lists the rest.
