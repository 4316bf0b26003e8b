Sign-off runs of the layout
===========================

Five whole sign-off runs (``signoff run signoff/ers.toml``, 8 cores, 30 to 40 minutes
each) judged the layout as the back end changed. All of them used the placed database of
the 08:01 synthesis, so their rtl, bench, gatesim, power and ir results compare an old
netlist with newer RTL and say nothing of the layout. ``runs/signoff_first.rst``
records the run from a clean checkout, where those checks ran on a matching netlist.

Layout and timing
-----------------

Placement, grid, LVS, DRC, corners, clocks, constraints and exceptions passed in every
run, and slack in all but run 4. The DRC deck found only the classes that stock blocks break. Timing is
on sign-off's own extraction, one session per mode and corner.

======================================== =========== =========== =========== =========== ===========
Figure                                   Run 1       Run 2       Run 3       Run 4       Run 5
======================================== =========== =========== =========== =========== ===========
setup slack (func, SS)                   +37.7 ps    +26.9 ps    +38.0 ps    +37.3 ps    +18.3 ps
worst hold slack (shift, FF)             +6.6 ps     +2.5 ps     +5.9 ps     -0.9 ps     +8.6 ps
latest clock mean arrival                302 ps      305 ps      312 ps      312 ps      312 ps
clock skew                               64 ps       68 ps       73 ps       71 ps       70 ps
clock slew at TT                         44 ps       44 ps       45 ps       45 ps       45 ps
hold buffers                             5,771       5,260       8,526       5,518       8,164
router markers                           1           1           1           1           1
ports without a buffer                   555         1           0           0           0
pins over the slew limit                 0           1           0           0           0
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
feeds its chain with nothing between, so its port buffer is now an HB2 delay cell.
Run 5 met hold by 8.6 ps, after the ECO had padded hold to 9.5 ps on the router's
extraction with 2,546 more buffers. Its setup slack fell to +18.3 ps with a different
course of repair at the clock tree stage (+12.8 ps there against +20.6 ps before).

The scan_clk buffer puts about 20 ps on the shift-mode insertion, which the project's
clock report reads at 362 ps against the 350 ps limit, while the functional trees stay
at 342 ps. Three other tree builds tried to win that back on clk_core against the flow's
own (means at SS with the late derate):

============================================= ============== ===========
Tree build                                    clk_core mean  from, to
============================================= ============== ===========
BUFx12f root and tree, leaf span 40 um         337.1 ps       325 to 350
BUFx16f root                                   336.9 ps       329 to 352
BUFx16f root and tree buffers                  332.5 ps       307 to 344
leaf span 30 um                                334.8 ps       313 to 351
============================================= ============== ===========

None gains the 12 ps that the limit needs, so the flow keeps the first. The depth of the
clk_core tree comes from its gated branches: the tree balancer pads the ungated ones to
the clock gates' extra levels.

The router marker is the pin of ``u_link0`` at (112.89, 85.22) um, where the stacked
link memories meet. It needs a change of the floorplan (``runs/route_first.rst``).

Own checks of run 5
-------------------

``make own-checks`` on the layout of run 5 passed the hold-buffer report (8,164 buffers,
515 um2, 5.3% of 9,757 um2 of standard cells, budget 10%), the Vt share (10.2% SLVT), the
scan shift and the four-state reset simulations. By cause the hold buffers are for scan
(5,124, 306 um2), the pass-through and other ports (2,167, 157 um2), macro pins (308,
18 um2), core to cfg (none) and other paths (565, 34 um2).

The clock report failed clk_core at SS: 90.5 ps of skew over the registers and macro pins
(limit 80) and 377 ps at the latest register (limit 350), where sign-off's mean is 312 ps.
The latest registers are the egress entries behind ``u_egress.g_entry[1].u_entry_gate``,
whose gated subtree ends in a leaf that drives 35 registers at 68 ps after legalization.
A trial of the router's tree evening after legalization brought clk_core to 70 ps but took
hold to -17 ps, so it was left out. The clean-checkout run of ``runs/signoff_final.rst``,
on newer RTL and placement, passes the functional trees at 342 ps.
