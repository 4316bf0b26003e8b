First routing of the placed design
==================================

The clock tree database of ``runs/cts_first.rst`` went through ``make route``,
``make eco`` and ``make final``: global routing on M2 to M7 with 25% of every layer
kept back, repair on the global routes, detailed routing, the ECO on extracted wires
and fill. Timing is on wires extracted with the platform's rules.

Global route
------------

The global router left no overflow against the real capacity. Against the adjusted
capacity it reported::

  M4  37.56%  52 edges
  M6  48.73% 263 edges
  GRT-9010 335 gcell edges exceed the adjusted capacity by 337 tracks; all have free tracks.
  GRT-9011 Tightest area (115.1, 31.9) (117.4, 34.2) um: 109% of what detailed routing can fill; 0.3% of the die is above 100%.

Nearly all of it is horizontal and lies in the three channels and at their south
mouths, where the macros' pins on M4 meet the read registers, and along M6, which
also carries the 528-bit pass-through. Detailed routing closed every one of these
places, so the uniform adjustment of 0.25 was kept. Setup was +24.8 ps and hold
+8.1 ps after repair on the global routes.

Detailed route
--------------

Detailed routing took 13 to 26 s and left 9 violations, all of them in fixed
shapes::

  4 at ( 104.53 43.20 ) - ( 104.54 85.20 ): pins or wires hemmed in by obstructions or supply wires
  4 at ( 104.53 85.20 ) - ( 104.54 127.20 ): pins or wires hemmed in by obstructions or supply wires
  1 at ( 112.88 85.20 ) - ( 112.90 85.25 ): pins or wires hemmed in by obstructions or supply wires

The floorplan places the link memories 14 nm east of ``u_bank0_hi`` (its column
width is rounded up to the 0.432 um column step), so the obstructions of the two
macros on M1 to M4 break the spacing rule along their whole height. The ninth marker
sits at the top corner of ``u_link0``, whose pins end where ``u_link1`` begins. Both
need a change of the floorplan: the link column either abutting ``u_bank0_hi`` or
standing at least 0.1 um from it, and a row of space between the stacked link
memories.

Hold margin
-----------

The first route repaired hold on the global routes with an 8 ps margin, because the
clock tree settings, read after the routing settings, overrode them. That padded
901 ends with 3,271 buffers where 89 missed. With the settings read in the right
order and a 3 ps margin, the ECO on extracted wires found nothing under its 4 ps
margin.

================================ ================= =================
Figure                           8 ps margin       3 ps margin
================================ ================= =================
setup WNS at SS, extracted       +32.3 ps          +35.4 ps
worst hold (FF, both modes)      +8.1 ps           +8.1 ps
hold buffers                     6,467, 420 um2    5,771, 379 um2
share of cell area               4.4%              4.0%
SLVT share of cells              15.7%             15.9%
router violations                9                 9
================================ ================= =================

The route as it stands after the sign-off runs (port buffers, slew repair after hold
repair) ends at +15.6 ps of setup and +7.8 ps of hold with 5,618 hold buffers, and the
ECO then pads hold to 9.5 ps with 8,164 buffers in all (515 um2, 5.3% of the cell
area). Global routing still ends with 387 edges over the adjusted capacity, all with
free tracks, and detailed routing with the same 9 markers.
