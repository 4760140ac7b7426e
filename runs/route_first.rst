First detailed routes
=====================

Slice
-----

The slice was globally routed with 0.1 of each layer held back and no overflow (runs pd-1243a42 and pd-f05f4fd), and the detailed router was left to run its 64 passes. It reported, pass by pass (run pd-f05f4fd, 8 threads, with two top runs beside it):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11423.    pass 0, 9 min
   [INFO DRT-0199]   Number of violations = 3798.     pass 1, 11 min
   [INFO DRT-0199]   Number of violations = 3829.
   [INFO DRT-0199]   Number of violations = 1227.
   [INFO DRT-0199]   Number of violations = 864.
   [INFO DRT-0199]   Number of violations = 736.
   [INFO DRT-0199]   Number of violations = 676.
   [INFO DRT-0199]   Number of violations = 529.
   [INFO DRT-0199]   Number of violations = 457.
   [INFO DRT-0199]   Number of violations = 439.      pass 9, 13 min
   [INFO DRT-0199]   Number of violations = 331.
   [INFO DRT-0199]   Number of violations = 268.
   [INFO DRT-0199]   Number of violations = 232.      pass 12, 10 min

After pass 6 the markers were spread over M2 to M5: shorts (76 on M2, 85 on M3, 52 on M4), end-of-line keep-outs (78, 103 and 79) and V3 cut spacing (34). A pass took 5 to 13 minutes however few markers were left, so the last 232 would have taken hours. The run was stopped in its fourteenth pass, at 219.

Diagnosis. The slice routes on M2 to M5 alone, by the specification, at 52% placed and 56% after the tree and repair. Held back by 0.25 on every layer, the kit's own setting, global routing had not cleared its overflow after 170 extra passes, when it was stopped, so the slice is close to the capacity of four layers and 0.1 only hid that from the global router. Half-perimeter wire length is 100 mm, 46% of it in ``u_rows``, whose per-row state is read and written by broadcast nets that span the block. Cell area per 5 um square is 50 to 60% over most of the core and 65 to 85% in the column of port logic beside the west pins, where the slice's M4 signal pins also land. A placement with the placer's routability mode and a target density of 0.58 (run pd-f05f4fd-b) spread that column only a little (60 to 83%) and still overflowed at 0.25, so it was not taken.

The same route stopped after nine passes, the router's passes 0 to 8 (run pd-29b0119, 8 threads) ended at 457 markers, as the first run had at that pass, and its report places them: all 457 lie in one 30 by 20 um area, x 40 to 70 um and y 30 to 50 um, between ``u_context``'s SRAM and the top of ``u_bitmap_lo``'s. That area holds 1,870 cells of ``u_rows``, the per-row state whose broadcast nets carry 46% of the wire length, and little else. The slice is routable elsewhere; ``u_rows`` is packed too tightly where its nets meet.

Fix. The router now stops after a set number of passes (nine in the slice, five at the top, counting the router's pass 0), so that each level reaches GDS and sign-off in bounded time with whatever markers remain, and those stand in signoff/pending with their count. The slice's routability is open. The next step is a density cap or padding over ``u_rows``, so that its 1,870 cells spread beyond that area; fewer broadcast nets in ``u_rows`` would be an RTL change.

Top
---

The first top route (run pd-f05f4fd-early, 4 threads beside the slice) reported 17,271 markers after its first pass (26 minutes) and 3,894 after its second (28 minutes). It ran on a slice LEF whose obstructions followed the placed slice's shapes, so the top could have routed through gaps on M2 to M5 that the routed slice fills later; that run was stopped and its result not used.

Fix. The slice LEF now covers M1 to M4 over the whole outline, less a window round each pin, and is the same whichever stage of the slice it is written from. A cover on M5 as well stopped the top's power grid (``PSM-0069 Check connectivity failed on VDD``, no strap joined to the slices' M5 supply pins) even with windows of 0.3 um round the pins, and with no cover on M5 the grid was whole. So M5 stays open in the LEF, and the top lays the M5 cover itself as routing blockages after its grid, less windows round the slice's M5 pins (doc/plan.rst, Slice views at the top). The top is then built to routing on views of the slice after its clock tree, and a new ECO stage times it against the routed slice's views and repairs it.

The top's flow SDC also no longer holds ``scan_en`` to a 625 ps arrival against the 1.25 ns clock: the top went from -154 ps (pd-1243a42) to +4 ps at global route (pd-9fa94b6).

The second top route (run pd-9fa94b6, 7 threads, six passes) ended at 1,776 markers after 18,421, 5,519, 5,222, 2,155 and 1,796:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_slice2 net:net3396
   	bbox = (38.0160, 152.1840) - (38.1120, 152.2340) on Layer M4

Every one of them was M4 spacing between a top wire on a slice pin and the slice's cover, 888 at the west edge of each slice column. The windows were 0.05 um on M4, and the router takes a cover as wide metal, which asks 0.072 um. They stood only against the cover, since the slice's own metal next to a pin is the neighbouring pin, 0.12 um away, but sign-off's routing check reads the same cover. The windows are now 0.08 um on every layer, and the top was routed again from its floorplan (the LEF is an input of every top stage).

ECO on the routed slice
-----------------------

Timed from extracted parasitics, the routed slice read setup -72.7 ps at SS and hold -5.2 ps at FF, against +2 ps and +10 ps at global route. The ECO stage repaired them (54 hold buffers, 234 cells new, moved or resized, 512 nets to route again), and its detailed route then stopped:

.. code-block:: text

   Error: checkConnectivity break, net alloc_base[13]
   Segmentation fault

Repair in the ECO stage is off until that is understood (``ECO_REPAIR=0``); the stage times and reports the routed database, and its misses stand in signoff/pending.

The first whole sign-off run of the slice (pd-5e8b5c1) then found 13,550 router markers, mostly corner spacing, all over the block, against 457 in the router's own report, and noted that no wire had a patch. The ECO stage had written the database after extracting parasitics, which drops the router's patches. It now writes the database before the extraction. With repair on, the repair would still start after that extraction, so the patches of nets that it leaves alone would be lost; that stands as a known weakness of the stage while its repair is off.

Top, with the wider windows
---------------------------

Routed again from its floorplan with 0.08 um windows (run pd-47fc14c, 10 threads, five passes), the top's router reported 17,356, 4,144, 3,226, 309 and 33 markers. Timed from extracted parasitics against the routed slice's views, its ECO stage read setup +9.5 ps at SS and hold -38 ps at FF, while the final stage's report, after fill and a fresh extraction, read hold +2 ps at FF (run pd-efff2c9). The two have not been reconciled; sign-off's own timing of the top decides.

Slice floorplan
---------------

The 454 markers of the first whole sign-off run sat in one corridor. ``u_context`` stood on the north edge (x 29.9 to 38.3 um, y 36.7 to 70.3 um) and ``u_bitmap_lo`` on the south edge (x 54.3 to 62.6 um, y 2.2 to 35.8 um), so the two together blocked the horizontal layers over the whole height: a wire from the west half to the east had to run below the context SRAM and above the bitmap SRAM, and so turn between x 38 and 54 um near y = 36 um. Padding ``u_rows``'s cells by a site moved 9 of the 1,892 cells out of that area (placed cell density there was 44%), and the placer's routability mode found no overflow at the flow's 0.1 adjustment, so neither was kept.

Global routing with 0.3 of every layer held back shows the corridor. With the clock tree built (4 threads, 30 congestion passes), overflowed gcells per 10 um square, x from 0 um on the left:

.. code-block:: text

   u_context on the north edge, 879 overflows
   y 60    0  0 12 143  0  4  0  0  0  0
   y 50    0  0 11 143  0  6  1  0  0  0
   y 40    0  0  6 126  1 19  5  0  0  0
   y 30    0  0  2  81 92 134 20  0  0  0
   y 20    0  0  0   0  0 21  4  0  0  0

With ``u_context`` moved to the south edge, west of the bitmap column, the same global route finished with no overflow at all, the tree's slack was +31 ps (against +28 ps), and repair added 2,757 buffers (against 3,116). The three SRAMs now stand in one row along the south edge.

Second whole pass
-----------------

With the context SRAM on the south edge, the slice's router finished its nine passes with no marker (8,727, 1,545, 1,258, 124, 29, 14, 14, 14 and 0), against 457 before, and sign-off's routing, DRC and LVS trace of the slice all passed (signoff-09ed742). Setup after extraction was -7.7 ps at SS, which the ECO stage's threshold-voltage swaps brought to +41 ps; at a 20 ps margin they also left one hold endpoint at -1.1 ps, so the stage now stops at 5 ps and takes back a round that breaks hold.

The top did worse. Its grid now takes 21% of M6 and 40% of M7, and the router ended its five passes at 1,692 markers (26,841, 10,358, 8,936, 2,817, 1,692), against 33 before, nearly all at the strip's west edge between x = 3 and 15 um, where the lane inputs meet ``u_xbar`` under the M5 straps, now every 2.7 um. Sign-off counted 1,641 router markers and 106 LVS shorts there. Its DRC deck also found the 1.088 um M7 straps over the deck's 0.64 um maximum width (M7.W.2, 78 markers on the windows it drew), which the flow's own checks did not see. The next top grid keeps M7 at 0.544 um and at most 0.64 um, and leaves the strip's M5 at 5.4 um where the lane inputs enter.
