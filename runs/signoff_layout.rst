Sign-off runs of the layout
===========================

Five whole sign-off runs (``signoff run signoff/ers.toml``, 8 cores, 30 to 40 minutes
each) judged the layout as the back end changed. All of them used the placed database of
the 08:02 synthesis, so their rtl, bench, gatesim, power and ir results compare an old
netlist with newer RTL and say nothing of the layout. ``runs/signoff_first.rst``
records the run from a clean checkout, where those checks ran on a matching netlist.

Layout and timing
-----------------

Placement, grid, LVS, DRC, slack, corners, clocks, constraints and exceptions passed
in every run. The DRC deck found only the classes that stock blocks break. Timing is
on sign-off's own extraction, one session per mode and corner.

======================================== =========== =========== =========== =========== ===========
Figure                                   Run 1       Run 2       Run 3       Run 4       Run 5
======================================== =========== =========== =========== =========== ===========
setup slack (func, SS)                   +37.7 ps    +26.9 ps    +38.0 ps    +37.3 ps
worst hold slack (shift, FF)             +6.6 ps     +2.5 ps     +5.9 ps     -0.9 ps
latest clock mean arrival                302 ps      305 ps      312 ps      312 ps
clock skew                               64 ps       68 ps       73 ps       71 ps
clock slew at TT                         44 ps       44 ps       45 ps       45 ps
hold buffers                             5,771       5,260       8,526       5,518
router markers                           1           1           1           1
ports without a buffer                   555         1           0           0
pins over the slew limit                 0           1           0           0
======================================== =========== =========== =========== =========== ===========

Run 1 found 555 ports that meet logic directly. The flow now buffers every port that
switches before the tree is built, keeps those buffers through repair, and puts a
buffer back where hold repair left a pair of inverters behind ``scan_in``. Run 2 still
counted scan_clk, whose pin drove the three clock muxes, and one hold buffer 1.6 ps
over the 320 ps slew limit at SS. scan_clk now drives one buffer under its pin, and the
three taps are measured from that buffer. Slew is repaired after hold repair on the
global routes.

Run 2 also read hold 3.9 ps worse than the router's own extraction (+2.5 ps against
+6.4 ps), so the ECO now pads hold to 8 ps on extracted wires. In run 3 a second hold
repair after the slew repair found no miss, and the router then padded 1,935 narrowly
met ends with 1,550 buffers on its own account. That pass is gone in run 4, which
leaves what the slew repair costs hold to the ECO.

Run 4 missed hold by 0.9 ps on one end in shift mode at FF, from ``scan_in[2]`` to the
first scan input of its chain, where the router had read 8 ps or more. Each scan_in
feeds its chain with nothing between, so its port buffer is now an HB2 delay cell
(run 5).

The router marker is the pin of ``u_link0`` at (112.89, 85.22) um, where the stacked
link memories meet. It needs a change of the floorplan (``runs/route_first.rst``).
