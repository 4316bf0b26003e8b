First equivalence check of the synthesized netlist
==================================================

The netlist of the first full synthesis (commit 5e6973c) was compared with a
word-level reference of the RTL, with the inner stages of synthesis as hints,
all four clocks named and the rule on clock and reset pulses off. Three jobs
were tried, and none came to an answer.

============================== ======== ================================================
Job                            Time     Outcome
============================== ======== ================================================
free registers, resets named   9.8 min  no relation found, 5,394 registers unknown
as above, unset registers free 11.3 min no relation found, 5,394 registers unknown
registers paired by name       2.9 min  31 reference registers without a partner
============================== ======== ================================================

The paired job is the one to pursue, since synthesis keeps every register with
its name and polarity. The 31 registers without a partner are unnamed in the
reference and must be traced to their RTL before the job can pass. The scan
netlist of the placement (``build/place/ers.v``) was not compared yet; it needs
``scan_en`` held at 0 and ``scan_out`` taken off both designs. The tool's lines
are in ``tools/logs/equiv_first.txt``.
