First clock trees on the placed design
======================================

The placed database of the first full synthesis (``make place`` at 08:02, 56,348
cells, 11,234 registers on clk_core with the eight macros, 620 on clk_cfg, 1,116 on
clk_fab) went through ``make cts`` eight times. Each run builds the three trees,
pads the early roots, hangs the macros on the clk_core tree, then repairs setup at
SS and hold in both modes at SS, TT and FF. Arrivals below are late arrivals at SS
with the 5% late derate, on wires estimated from the placement.

Runs and fixes
--------------

The second run (the first one whose figures are in the table) left the clk_core mux loaded with seven macro clock buffers (132 ps
through the mux) and clk_cfg split in two groups 110 ps apart. Two faults caused
it. The macros' own read data counts among the startpoints of their inputs, and an
unclocked macro pin has no arrival, so the target of five macros came out as minus
infinity and their buffers went to the root. The fakeram startpoints are now left
out. The tree builder had also copied the clk_cfg mux, and the root pads went
behind one copy only. The tree is now built with no skew on purpose and without
copies of clock gates, which also keeps timing repair from moving tree cells.

The second fault was in the order of steps. Legalizing the whole placement before
the tree packed the west and east columns, whose pass-through registers belong to
placement regions, and the tree's leaves there landed up to 50 um from their
registers (clk_fab skew 53 ps, 110 ps of slew at a register). Legalizing only after
the tree moved the muxes up to 175 um from their pins instead. The muxes are now
fixed on legal sites below the pins before the tree, the rest is legalized after
it, and every unassigned cell that stands in a region joins that region's group
first, so the legalizer keeps tree and hold buffers beside the registers they
serve.

The tree builder puts a buffer between each clock pin and its mux. The mux stands
6 um from the pin, so the buffer only added 20 ps to every arrival, and it is now
taken out after the tree is built.

Results
-------

==================================== ================= =================
Figure                               First run         Last run
==================================== ================= =================
setup WNS at SS after repair         +0.5 ps           +12.2 ps
worst hold (FF, both modes)          +8.2 ps           +8.0 ps
clk_core mean, spread                343, 313 to 379   337, 321 to 382
clk_cfg mean, spread                 335, 283 to 394   350, 334 to 373
clk_fab mean, spread                 338, 317 to 383   342, 325 to 365
macro clock lead over drivers        20 to 25 ps       12 to 19 ps
scan_clk taps to the three muxes     4.6 to 5.1 um     5.83 to 6.04 um
hold buffers                         3,499, 255 um2    3,086, 219 um2
SLVT share of cells                  8.9%              11.6%
==================================== ================= =================

The tree builder reports 334 to 352 ps of insertion for clk_core before the muxes'
input buffers come out, over the 280 ps of the plan but within the 350 ps limit.
The means of the three trees lie within 13 ps of each other (the limit is 40).

Later runs
----------

The sign-off runs of ``runs/signoff_layout.rst`` added a buffer on every port, one
under the scan_clk pin from which the three taps are measured (5.93 to 6.08 um), and
delay cells on the scan inputs. The stage then ends at +12.8 ps of setup at SS and
+8.0 ps of hold, with 2,753 hold buffers (190 um2) and 9.2% SLVT, and the legal tree
holds clk_core at 316 to 379 ps around a mean of 332 ps.

Open
----

The spread at the registers grows from 18 ps in the tree builder's report to
about 60 ps once the placement is legal. The latest clk_core registers (the
counters of ``u_cfg`` and the credit engine's grant flags) sit at the end of nine
levels in the north-east corner. The skew limit of 80 ps holds, the 50 ps target
does not.
