Top power grid
==============

Sign-off read 11.1% of static drop on VDD and 11.4% on VSS at the top (run signoff-02efadc), against 2.0%, with one source point a bump on the nearest M7 strap of its rail:

.. code-block:: text

   drop/VDD  11.083 % (at most 2), 69.8 mV at u_slice2 (85.068, 123.93)
   drop/VSS  11.378 % (at most 2), 71.7 mV at u_place_out3/spare_data[79]_reg (43.389, 78.3)

Three causes showed in the layout. Each slice had a macro grid of its own, whose M6 and M7 straps stopped 2.4 um inside its edge, so a slice drew only on the bumps above it. A 38 mA slice fed by one point a bump crowds its current into one 0.544 um M7 strap at 0.40 ohm a square. And the lowest row of the middle channel, at y = 78.3 um, lay exactly on the slices' grid halo, which cut its rail's vias to M5, so that rail was fed along M1 from the vertical channel 90 um away.

We sized the new grid with OpenROAD's analyze_power_grid on the routed top of that run, with each instance's power from the run's own IR step, the kit's resistances as sign-off gives them, and the grid rebuilt by pdngen on the routed database. These are estimates from the flow's tools, not sign-off figures:

=====================================================================  ========  ========
grid and sources                                                       VDD %     VSS %
=====================================================================  ========  ========
first grid, one point a bump (sign-off reads 11.08 and 11.38)          11.08
M6 and M7 over the whole die, slices joined by vias, one point a bump  9.88
same, every strap under a 16 um pad                                    4.67
M6 0.288 um every 2.7 um, M7 1.088 um every 5.4 um, 16 um pads         1.86      6.61
same, grid halo 1.08 um in place of 2.16 um                            1.86      2.15
same, M5 every 2.7 um in the strip and channels                        1.60      1.69
=====================================================================  ========  ========

With a single point a bump, the densest grid tried (M6 1.152 um and M7 2.176 um wide) still read 4.35%, because one strap carries the whole bump's current, so the sources now give each bump's 16 um pad on every strap of its rail below it. The worst points of the last grid are the staging SRAMs in the strip and the middle of each slice. The estimate rebuilt the grid on a routed database, so pdngen left out M7 straps where signal wires already ran in the strip, and the strip read worse there than it will from the floorplan.

The straps of both rails now take 21% of M6 and 40% of M7, against 11% and 10% before, over the slices where the top routes on M6 and M7 alone. Whether the top still routes clean with it is settled by the next top route.

Sign-off on the routed top with this grid (signoff-09ed742) read 1.78% (11.2 mV) with the slices' own power, 123.7 mW in all, and the project's IR split passed with both levels' drops together under 3%. The 1.088 um M7 straps break the deck's maximum M7 width of 0.64 um (M7.W.2), and the denser M5 and M6 left the strip's west edge short of tracks (route_first.rst, Second whole pass), so the grid is to be redrawn with 0.544 um M7 straps every 2.7 um and checked again at global route.
