First placement of the top
==========================

The top was first placed with the four slices as hardened blocks, each timed by a Liberty view written from the placed slice. The flow's report read:

.. code-block:: text

   setup_wns_ns -3.438
   setup_tns_ns -2348.027

Every failing path ended at a slice pin. The slice view asked ``scan_en`` to arrive by -2,243 ps and ``cfg_quarantine`` by -2,223 ps, although the slice alone met its 300 ps input budget on those ports. The view had been written from the slice before its clock tree, with ``scan_en`` still driving about 2,800 scan-enable pins unbuffered, and with the SDC's outside driver counted into every arc, which write_timing_model does. A flat timing of the two levels, with the slice read from its own netlist, showed nothing of the kind (worst +57.7 ps at SS).

Fix. ``scan_en`` is buffered as a tree at both levels, the slice views are written from the built clock tree in one session per corner with the outside driver left out, and placement blockages keep the top's own logic out of the channels, where it had spread far to the east.

========== ================== ==================
           before (6df7c9f)   after (40f35b6)
========== ================== ==================
WNS        -3.438 ns          -0.003 ns
TNS        -2,348 ns          -
channels   top logic spread   clock and repeaters only
========== ================== ==================
