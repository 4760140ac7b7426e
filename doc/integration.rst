Wanaka-RRE integration notes
============================

Wanaka-RRE reaches the NIC top as one hardened macro, ``rre_top``, which holds four placements of the hardened slice ``rre_slice`` and the top's own strip of logic beside its west pins. It comes in three steppings. A is the design as frozen. B is a metal-only respin of A's routed slice that clips each reissue range at the request's last segment and drops placement ready at two FIFO entries instead of three (Wanaka-RRE interface, B stepping). C is B with a sweep that takes 4 cycles a row at ``SWEEP_WAIT`` 0, as the interface gives, where A and B take 5 (Wanaka-RRE interface, C stepping), and its slice is built again on every layer with A's floorplan, pins and outline. The B and C tops are A's top with its own layout unchanged and four B or C slices in it. Outline, pins and the top's own layout are the same in all three, so the NIC floorplan need not know which stepping it holds. B's slice also keeps A's cells, placement, clock tree and every front-end layer.

We hand off the slice's views as well as the top's, because timing across the two levels needs the slice's netlist and parasitics (What the views leave out).

After the quarantine repair, both levels of every stepping pass sign-off, and flat timing across them meets setup and hold: A (repair-0006176, repair2-aeec702, flat-aeec702), B on A's final layout (repair2-886f861, flat-886f861) and C with its slice built anew (repair3-b0d3455, flat-c-b0d3455). Figures below that name signoff-6aa15d5, signoff-b-94c2262 or signoff-c-65e57a9 are release 1.2's, made before the repair. Every figure below comes from the run it names, and the table of runs lists them all.

Views
-----

``make handoff`` writes each stepping's views into the build folder, under ``handoff/a/``, ``handoff/b/`` and ``handoff/c/``, one folder a level. The file names are the same in every stepping.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout from the final stage (A) or the ECO (B and C), with the kit's cells merged in. The SRAM models have no layout and stay empty cells.
   * - ``LEVEL.lef``
     - outline, pins and obstructions, written from the layout that sign-off judged
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, each written in a session with that corner alone, from the flow's SDC without its outside driver. The top's are written against the slice's own views of the same stepping.
   * - ``LEVEL.v``
     - the netlist that sign-off judged, without fill and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction of that layout. The kit has one RC corner, so the three files hold the same values.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as one file (Constraints)

A's views come from ``make signoff``. The GDS is the final stage's, and the other views come from the layout, netlist and parasitics that sign-off judged at each level. B's come from the ECO's databases and B's own sign-off runs, which are named after the level with the suffix ``_b``, and C's likewise from ``make signoff-c`` with the suffix ``_c``. The LEF's outline and pins are the same in every stepping, since B's and C's sign-off hold them to A's.

Each level's pins are in its GDS on the drawing datatype of their metal as well as on its pin datatype (for example 50/0 and 50/251 on M5), with their labels on the label datatype (50/2). A mask made from the drawing datatypes alone therefore has metal under every pin: the NIC's wire that ends on a pin of ``rre_top`` meets metal there, and inside the top each wire that ends on a slice's pin meets the slice's own wire on the drawing datatype. ``make check-pins`` counts both on each level's GDS with the pin datatype read only to find the pins, and fails on release 1.1's top, whose pins were on the pin datatype alone (``make check-pins-bad``, design review LT26). Each cell is in the top's GDS once, the slice's kit and via cells included (LT24).

Constraints
~~~~~~~~~~~

The project's SDC of each mode sources the level's common constraints and a helper of the sign-off tool that finds, on the routed layout, the register nearest the mean clock arrival. ``checks/sdc_flatten.tcl`` reads each mode's file on the signed-off layout with all three corners loaded, writes the common constraints in place, and replaces each reference to the helper by the register it chose, so a budget reads ``-reference_pin [get_pins {...}]``. It keeps every comment, which carries the reason for each timing exception, and adds ``set_propagated_clock [all_clocks]``, since the budgets count from a register of the built tree. The flattener stops on any Tcl that it can't write out as a constraint. Times are in ps and capacitances in fF, the units of the kit's Liberty.

``checks/handoff_check.py`` then reads every view back and fails when one is missing or does not read cleanly:

* KLayout reads the GDS, which must have one top cell named after the level and a die area of the LEF's size.
* OpenROAD reads the LEF and the three Liberty views, which must have the same pins.
* OpenSTA reads the netlist, its parasitics and each SDC, in one session a mode and corner. The netlist's ports must equal the LEF's signal pins, and neither the SPEF nor the SDC may give a warning, so no constraint names an object that the netlist lacks.
* Each SDC must say that it was generated, source nothing and name no path.

``make check-handoff-bad`` shows the check fail on a copy of A's views without the slice's TT Liberty, and on a copy whose shift SDC takes its driving cell from the SS library by name, which only the shift sessions at TT and FF can see. On the builds of signoff-6aa15d5 and signoff-b-94c2262, ``make handoff-a`` and ``make handoff-b`` wrote every view of both levels and the check passed for each stepping, and the check failed on the copy without the TT view (run handoff-94c2262). The lines below are from that run, which read the shift SDC at SS alone. The check now reads both modes at SS, TT and FF, and passed so on A and B's views of the same builds, while the copy with the SS-only driving cell failed at TT and FF (run handoff-196c13c). C's views were not written in either run. On the build of release 1.1 (release-8e7e60f), ``make handoff`` wrote the views of all three steppings at both levels and the check passed on each, and ``make check-handoff-bad`` failed both bad copies as it should: the one without the TT view, and the shift SDC at TT and FF (run handoff-b4b59f8). Release 1.2 wrote them again from its own build, whose GDS holds the pins on the drawing datatype, and the check passed on every level of the three steppings while both bad copies failed (run release-4605d34).

.. code-block:: text

   handoff_check: rre_slice.lef 97.146 x 73.98 um and 408 pins, the same pins in rre_slice_SS.lib, rre_slice_TT.lib, rre_slice_FF.lib
   handoff_check: rre_top.lef 256.608 x 170.91 um and 1236 pins, the same pins in rre_top_SS.lib, rre_top_TT.lib, rre_top_FF.lib
   handoff_check: rre_top.v with rre_top_func.sdc and its parasitics in OpenSTA: 1234 ports, at SS, TT, FF, no warning
   handoff_check: rre_top.v with rre_top_shift.sdc and its parasitics in OpenSTA: 1234 ports, at SS, no warning
   handoff_check: PASS build/handoff/a
   handoff_check: PASS build/handoff/b
   handoff_check: FAIL missing rre_slice/rre_slice_TT.lib

Pins
----

The top is a rectangle of 3:2. Its size is the LEF's (246.4 by 164.2 um in signoff-09ed742). The pin plan is in the Wanaka-RRE plan (Floorplan), and the port list in the Wanaka-RRE interface (Ports).

Every wide port is on the west edge, on M4, in the frozen order of the receive pipeline and the DMA engine. The pins sit on every third M4 track (0.144 um), centred on the edge, and run from the south in this order, each lane valid, ready and then data from bit 0:

#. ``place0`` to ``place3``
#. ``desc0`` to ``desc3``
#. ``issue``, ``cpl`` and ``reissue``

That gives 1,094 pins. The north edge carries the rest on M5, four tracks apart from the west corner: ``fab_clk``, ``fab_rst_n``, the AHB-Lite slave (``ahb_hsel`` to ``ahb_hresp``), ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[20]`` and ``scan_out[0]`` to ``scan_out[20]``. ``clk`` enters the north edge above the channel between the slice columns, where the clock trunk starts. The slice's signal pins are on its west edge on M4, and its clock pin is at the middle of the edge that faces the middle channel (Wanaka-RRE plan, Clocking).

Clocks and resets
-----------------

=========== ============== =========== ===========================================================
clock       functional     scan shift  use
=========== ============== =========== ===========================================================
``clk``     1.25 ns        10 ns       slices, crossbar, allocation, merges, register file
``fab_clk`` 2.5 ns         10 ns       AHB-Lite slave, asynchronous to ``clk``
=========== ============== =========== ===========================================================

``clk`` reaches the top's registers after 399 ps at SS, and its port registers lie within 30.7 ps of their mean (signoff-6aa15d5; the same in B, signoff-b-94c2262), so the NIC's registers that face the block should be clocked near that arrival.

Both resets are asynchronous at their pins and synchronised inside (Wanaka-RRE interface, Resets). Each needs only a minimum low time, since the block bounds its own path from the pin to the synchroniser to one ``clk`` period and checks no hold there.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - all core logic, every row and FIFO, the registers
   * - ``fab_rst_n``
     - 8 cycles of ``fab_clk``
     - the AHB-Lite slave and its side of the handshake

Tick divider in the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz grade keeps C's registers and reset values, so ``TICK_DIV`` still resets to 799 and a tick is 800 cycles of 1.0 ns, 0.8 us (Wanaka-RRE interface, Speed grade at 1 GHz). The NIC's firmware should write ``TICK_DIV`` = 999 for ticks of 1 us, as its first access after every core reset, because the register returns to 799 with the core. The issue hold reads the live register, so the hold that is running then stretches to about 1.02 ms as well. Left at 799, every interval counted in ticks is 20% short. Request timeouts and ``REARM`` run out early and send reissues sooner, the reset ``QUARANTINE`` covers a segment lifetime of only 0.81 ms, and the issue hold after a core reset ends after 0.82 ms. A segment that outlives 0.81 ms in the network can then meet its row eight lives later and be placed unflagged for the wrong request.

Port budgets
------------

Each budget is the time that the NIC may take outside the block, after the clock edge at the block's reference register (Constraints). Every port's hold budget is 0. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - interface
     - ports
     - clock
     - functional
     - shift
   * - descriptors
     - ``descN_valid`` and ``descN_data`` in, ``descN_ready`` out
     - ``clk``
     - 500 ps
     - 500 ps
   * - placements
     - ``placeN_valid`` and ``placeN_data`` out, ``placeN_ready`` in
     - ``clk``
     - 560 ps
     - 560 ps
   * - request issue
     - ``issue_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - completions
     - ``cpl_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - reissue ranges
     - ``reissue_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``fab_clk``
     - 1,100 ps
     - 1,100 ps
   * - scan chains 0 to 19
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 625 ps
     - 4,000 ps
   * - scan chain 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``fab_clk``
     - 625 ps
     - 4,000 ps

In shift mode ``scan_en`` is not held, so its tree is timed against the 10 ns shift clock with the tester's 4 ns. In functional mode it must be 0.

Supplies, bumps and IR drop
---------------------------

The top's supply pins are its M7 straps, ``VDD`` and ``VSS``, which the LEF lists as the pins of each rail. M6 and M7 run over the whole die, slices included, and join the slices' own M5 supply pins (Wanaka-RRE plan, Power). The grid is built for bumps on each rail about 50 um apart: four rows of five a rail, the rails alternating 25 um apart along each row and swapping from row to row, with one column over the strip's SRAMs (Wanaka-RRE plan, Power). Each bump's 16 um pad must land on every M7 strap of its rail beneath it, because sign-off feeds the grid at those straps (``flow/bump_sources.py`` gives the points from the routed top). The NIC's bump map should give the block these bumps or closer ones.

The static IR limit is 3% of 0.63 V per rail, at 2.5 mW per SRAM. Since the drops of the two levels add, it is split as 1.0% in the slice and 2.0% at the top. Drop in the package and bumps is outside this budget. Sign-off adds the 2.5 mW to the SRAM model's own power, about 4.3 mW at 800 MHz, so each SRAM is analysed at about 6.9 mW and the specification's figure is met with margin (Wanaka-RRE plan, Power). The drops and power below rest on the kit's typical-only SRAM model and are estimates.

======== ========= ============================================== ================
level    share     measured                                       run
======== ========= ============================================== ================
slice    1.0%      0.62% (3.9 mV)                                 signoff-6aa15d5
top      2.0%      1.86% (11.7 mV), with the slices' own power    signoff-6aa15d5
both     3%        the split check passes                         own-6aa15d5
======== ========= ============================================== ================

The top draws 123.7 mW at SS with its four slices (signoff-6aa15d5), and the same in B. B's levels read the same drops as A's, 0.62% and 1.86% (signoff-b-94c2262); the split check reads A's reports only.

What the views leave out
------------------------

A Liberty view from ``write_timing_model`` keeps only the latest path from the clock to each output, and carries no OCV and no slew dependence at its inputs. The top's flow therefore times hold against an early copy of each slice view and keeps 40 ps of setup margin and a 150 ps slew limit (Wanaka-RRE plan, Slice views at the top). Sign-off of the top still times it against the views alone, so hold out of the slices and the OCV on paths into them are judged by flat timing across both levels, with each level's netlist and sign-off parasitics (``make check-flat-timing``, and ``check-flat-timing-b`` or ``check-flat-timing-c`` for a later stepping).

The top's own hand-off views have the same two gaps at the NIC: a clock-to-output in ``rre_top_FF.lib`` is the latest path, and its setup arcs carry no OCV. The NIC should time the block's ports flat for hold, or allow for it. A flat run needs only the hand-off files: the kit's Liberty of one corner with ``fakeregfile_128x64`` and ``fakeregfile_64x64``, ``rre_slice.v`` and ``rre_top.v`` linked as ``rre_top``, ``rre_top_CORNER.spef`` at the top, the slice's SPEF read once for each of ``u_slice0`` to ``u_slice3`` with ``-path``, and ``rre_top_func.sdc``. The SPEF names a flat design with the divider ``|``, so a slash in a name is part of it, and OpenSTA's Verilog reader needs those slashes escaped in a copy, as the flat timing check does.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 14 14 16

   * - target
     - A slice
     - A top
     - B slice
     - B top
     - run
   * - setup at SS, ``clk`` at 800 MHz
     - +17.3 ps
     - +57.1 ps, with the slices as their views
     - +11.5 ps
     - +57.1 ps
     - signoff-6aa15d5, signoff-b-94c2262
   * - hold, every corner
     - +8.4 ps at FF
     - +3.7 ps at FF
     - +8.4 ps at FF
     - +3.7 ps at FF
     - signoff-6aa15d5, signoff-b-94c2262
   * - flat setup at SS and FF
     - -
     - +17.3 ps, +304.9 ps
     - -
     - +11.5 ps, +303.9 ps
     - own-6aa15d5, signoff-b-94c2262
   * - flat hold at SS and FF
     - -
     - +23.0 ps, +1.0 ps (-2.4 ps before the ECO's faster-Vt swaps, own-d2398d9)
     - -
     - +23.0 ps, +1.0 ps
     - own-6aa15d5, signoff-b-94c2262
   * - latency, descriptor to placement
     - 4 cycles inside the slice
     - 7 cycles (9 allowed)
     - 4 cycles
     - 7 cycles
     - signoff-6aa15d5, signoff-b-94c2262
   * - descriptor rate
     - 0.8 G/s
     - 3.2 G/s
     - 0.8 G/s
     - 3.2 G/s
     - signoff-6aa15d5, signoff-b-94c2262

B's slice loses 5.8 ps of setup at SS on A's own worst path in ``u_sweep``, beside which the ECO's wires run; the top's figures with B's slice views are A's to the tenth of a picosecond. The worst flat hold path at FF is the same in both steppings, from slice 3's placement FIFO into ``u_place_out3``.

Layer compare
-------------

``make compare`` runs ``checks/gds_compare.py`` on A's and B's GDS of each level and writes its report to ``compare/`` in the build folder. It XORs the two layouts layer by layer over the whole hierarchy, so it does not matter how the cells are named, and fails when any front-end layer differs. For every metal and via layer that differs it counts the changed shapes, those of A that B lacks and those of B that A lacks. The SRAM models have no layout, so the compare checks the placement of every cell without layout as well. Every layer of either file must be in the kit's layer map, or be one of the two floorplan layers that the stream step adds, and any other layer stops the compare. ``make compare-c`` compares B's GDS with C's in the same way, and its reports carry the suffix ``_c``.

The kit's map gives the layers below M1 as the device layers, the middle-of-line layers (LIG and LISD) with V0, which joins them to M1, and the implant and marker layers. All of those are front-end. M1 has the same purposes in the map as M2 to M9 and is joined to M2 by V1. The cells' pins are on M1 and the router's V1 vias land on it, so a new connection to a spare changes M1 shapes, and M1 counts as interconnect with every via from V1 up. A moved or swapped cell shows on the front-end layers whatever its M1 does.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - layers
     - GDS layer
     - group
   * - well, fin, Gate, Dummy, GCut
     - 1, 2, 7, 8, 10
     - front-end
   * - Active, Nselect, Pselect
     - 11, 12, 13
     - front-end
   * - LIG, LISD, V0
     - 16, 17, 18
     - front-end
   * - SDT, SLVT, LVT, SRAMDRC, SRAMVT
     - 88, 97, 98, 99, 110
     - front-end
   * - P_SUB, BOUNDARY, TEXT, Die Area
     - 3, 100, 101, 235/5
     - front-end
   * - die area and placement blockages, from the stream step
     - 235/0, 31/0
     - front-end
   * - M1 to M9
     - 19, 20, 30, 40 and so on to 90
     - interconnect
   * - V1 to V9
     - 21, 25, 35, 45 and so on to 95
     - interconnect

At the top the four slices are the new stepping's, so the plain compare counts their changes there too. ``make compare-top-own`` (part of ``make compare``, and ``compare-top-own-c`` for A's top against C's, part of ``make signoff-c``) runs the compare with ``--leave-out rre_slice``: every instance of the slice is taken out of both layouts, the four must stand in the same places and orientations in both, and every remaining layer, interconnect included, must be the same. The counts at the top are flattened shapes, so a changed wire or via in a slice counts four times there. Up to release 1.1 the top's GDS held each kit cell and via cell that the slice uses twice over, and a changed via counted eight times (runs/compare_trace.rst in the repository).

``make compare-bad`` shows the compare pass A's slice against itself and fail on a copy of it with one NAND2 moved by a site, and fail on A's top, without its slices, against a copy with one of the top's own V1 vias moved by a site. ``make compare-c`` and ``make compare-c-bad`` compared B's and C's layouts while C was a metal-only ECO, up to commit 752d847. C's slice is now built anew, so its front-end layers differ from B's by design, and neither is part of the build. In signoff-b-94c2262 no front-end layer differs at either level; at the slice nine interconnect layers differ, M1 to M5 and V1 to V4 (from 363 shapes on V4 to 5,692 on M3), and nothing above M5. The counts per layer are in the B ECO record (runs/b_eco.rst in the repository).

Spare map
---------

``make spare-map`` writes the map of each level into doc/ (``rre_slice_spares.csv`` and ``rre_top_spares.csv``), so that a later stepping starts from it. The committed maps are the C stepping's after the quarantine repair, made from the build of repair3-b0d3455. C's slice is built anew, so all its spares are free: 47 of each type, every type within 10.9 um of the covered logic, and at the top 84 of each type within 11.9 um. Each row is one spare instance (named ``spare_*``) with its type, master, placement in um as in the DEF, and its state: free, taken by B for the gate and output net that B's ECO list names, or the tie cell of its cluster. The last two columns give its distance, along x plus y, to the nearest covered logic and whether that is within 15 um. The covered logic is the same as for the spare check: the merge, retire, range and placement FIFO control of the slice, and the placement output registers and both merges at the top (Wanaka-RRE plan, Test structures), without the buffers that repair added.

Each ECO's list names only the spares that it took, so the map of a stepping reads the lists of every stepping since A (B's and C's for ``SPARE_MAP_STEPPING=c``) and gives each taken spare the stepping that took it. The map fails when the database and those lists disagree, for example a listed spare that is still free, a connected spare that no list names, or a spare that two lists name. Its summary gives, for each type, the free spares, those taken, and the worst distance from the covered logic to a free one. In A every spare is free, and every type stands within 11.6 um of the slice's covered logic and 11.2 um of the top's. B took 84 of the slice's 322 spares (22 NAND2, 24 NOR2, 29 inverters, 4 AOI22, 5 OAI22) and none at the top. After B the slice keeps 238 free spares, but the covered logic nearest ``u_range`` is up to 45.6 um from a free NAND2, 49.3 um from a NOR2, 56.7 um from an inverter, 16.0 um from an AOI22 and 20.5 um from an OAI22, so a later stepping that changes that logic again needs longer wires or more spares. Release 1.2's C, a metal-only ECO on B's slice, took 19 more, all stand-ins of the types that it maps onto (8 AOI22, 6 OAI22 and 5 XNOR2), because B had left no NAND2, NOR2 or inverter near the sweep. After it the slice kept 219: the covered logic was up to 45.6 um from a free NAND2, 49.3 um from a NOR2, 56.7 um from an inverter, 32.9 um from an AOI22, 33.3 um from an OAI22 and 16.3 um from an XNOR2, and the sweep, the stall register and the settings registers, which the map does not cover, up to 44.3, 50.6, 57.8, 28.0, 28.5 and 16.2 um. The spare flops were untouched, within 11.1 um, and the top kept all 588 logic spares, each type within 11.6 um.

The 1 GHz grade
---------------

The grade's levels, ``rre_slice_1g`` and ``rre_top_1g``, have C's ports, pin order, pin layers and edges, and the same clocks, resets, scan chains and AHB-Lite slave (Wanaka-RRE interface, Speed grade at 1 GHz). Only the sizes differ, so the pins keep their order and spacing along each edge but not their coordinates, which the grade's LEF gives. The grade's views come from ``make GRADE=1g handoff``, from the grade's build and its own sign-off runs, and they are checked as A's are.

=================== ========================= ========================= =============================
level               die (um)                  core (um)                 run
=================== ========================= ========================= =============================
``rre_slice_1g``    100.440 x 76.410          96.120 x 72.090           close2-1g-5191a71
``rre_top_1g``      263.196 x 175.230         258.876 x 170.910         close3-1g-58b1018
=================== ========================= ========================= =============================

``clk`` runs at 1.0 ns, ``fab_clk`` at 2.5 ns, and scan shift at 10 ns on both. ``TICK_DIV`` should be written to 999 (Tick divider in the 1 GHz grade, above). ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``fab_rst_n`` for at least 8 ``fab_clk`` cycles, as in C. At the 2.5 ratio the synchronisers need 10 and 4, counted in the interface's section on the grade.

The top's port budgets are A's, counted from the mean clock arrival at the top's port registers. Inside the top, each slice port group has a budget of its own, measured on the routed top (Wanaka-RRE plan, Port budgets). Three groups are registered at the slice's edge, so that they run from a register to a register at both levels:

=================================== ============= =============== ========================================
ports                               top (ps)      slice (ps)      register at the slice's edge
=================================== ============= =============== ========================================
``place_valid``, ``place_data``     675           290             the placement FIFO's head
``cpl_taken``, ``cpl_taken_row``    675           290             input register
``tick``                            675           290             input register
``scan_in[0]`` to ``scan_in[3]``    725 to 800    165 to 240      none (functional mode)
``scan_out[0]`` to ``scan_out[3]``  775 to 825    140 to 190      none (functional mode)
every other group                   350 to 725    240 to 615      none
=================================== ============= =============== ========================================

The grade's top is fed on A's bumps, but its M6 and M7 straps are every 2.16 um where A's are every 2.7 um, and each bump's pad must still land on every M7 strap of its rail below it. Its static drop, an estimate as in A, with each SRAM analysed at about 8.6 mW (3.125 mW added to the model's own 5.4 mW at 1 GHz):

======== ========= ============================================== ================
level    share     measured                                       run
======== ========= ============================================== ================
slice    1.0%      0.62% (3.9 mV) on VSS, 0.57% on VDD            close2-1g-5191a71
top      2.0%      1.92% (12.1 mV) on VDD, 1.84% on VSS           close3-1g-58b1018
======== ========= ============================================== ================

Power at SS, also an estimate, is 30.5 mW a slice, 25.9 mW of it the three SRAMs, and 155.6 mW for the top with its four slices.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make signoff``
     - A's databases and sign-off runs, which A's views are taken from
   * - ``make signoff-b``, ``make signoff-c``
     - B's ECO, or C's slice built on every layer, the later top at both levels and their sign-off runs, which the stepping's views are taken from
   * - ``make handoff``
     - the views of every stepping, each read back (``STEPPINGS="a b"`` for A and B alone)
   * - ``make handoff-a``, ``make handoff-b``, ``make handoff-c``
     - one stepping's views and their check
   * - ``make check-handoff-a``, ``make check-handoff-b``, ``make check-handoff-c``
     - the check alone, on the views as they stand
   * - ``make check-handoff-bad``
     - the check on A's views less one Liberty view, and with a shift SDC that reads at SS alone, both of which must fail
   * - ``make compare``
     - the layer compare of A and B at both levels
   * - ``make compare-bad``
     - the compare of A against itself and against a copy with a moved cell
   * - ``make spare-map``
     - the spare maps, from B (``SPARE_MAP_STEPPING=a`` for A, ``c`` for C)

The views of B or C need that stepping's databases and its sign-off runs of both levels first.
