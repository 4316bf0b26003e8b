Whole sign-off at the frozen RTL
================================

``make final gds views route-picture`` and then ``signoff run signoff/ers.toml --record`` ran on a clean
checkout of commit b9fdf41, whose RTL is that of the freeze commit 29e0193, with eight threads. The flow took
six minutes to GDS and the hand-off views, and the sign-off command 33 minutes. The verdict was SIGNOFF FAIL:
25 checks passed and 2 failed. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  electrical   13 of 13 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  corners      11 of 11 items passed, 446 s
   PASS  slack        45 of 45 items passed, 447 s
   PASS  crossings    12 of 12 items passed, 599 s
   PASS  bench        18 of 18 items passed, 719 s
   PASS  macros       19 of 19 items passed, 822 s
   PASS  coverage     3 of 3 items passed, 1172 s
   FAIL  routing      4 of 5 items passed, 1183 s
   PASS  rtl          7 of 7 items passed, 1308 s
   PASS  power        6 of 6 items passed, 1310 s
   PASS  gatesim      24 of 24 items passed, 1427 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1531 s
   FAIL  mutants      1 of 2 items passed, 1679 s
   PASS  exceptions   3 of 3 items passed, 1970 s
   PASS  clocks       16 of 16 items passed, 1970 s
   PASS  constrained  19 of 19 items passed, 1970 s
   PASS  sdc          23 of 23 items passed, 1972 s
   PASS  goals        4 of 4 items passed, 0 s

Against the first whole sign-off (``runs/signoff_first.rst``), the fixes of the resequencer and of the bench
cleared the bench, coverage, gate-level and mutant base runs, the listed unread inputs cleared structure, and the
buffered scan clock cleared electrical.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First (ff6de5e)
     - This run (b9fdf41)
   * - Setup slack, SS
     - +34.2 ps
     - +27.2 ps
   * - Hold slack, SS, TT, FF
     - +22.7, +14.2, +6.6 ps
     - +24.8, +16.3, +9.2 ps
   * - Cells after synthesis
     - 48,886
     - 48,881
   * - Placed cells
     - 61,116
     - 61,616
   * - Hold buffers
     - 4,814, 314.7 um2 (3.3%)
     - 5,681, 374.3 um2 (4.0%)
   * - SLVT share
     - 6.6%
     - 4.4%
   * - clk_core skew and insertion, SS
     - 46.1 and 337.5 ps
     - 50.8 and 342.4 ps
   * - IR drop, power
     - 2.08%, 99.7 mW
     - 2.09%, 99.0 mW
   * - Router markers
     - 1
     - 1

Hold buffers by cause, all in the func mode at FF unless named: macro pins 256 (16.0 um2), scan 3,470 (204.3
um2) and 11 in shift (0.8 um2), pass-through and other ports 1,840 (147.0 um2) and 10 in shift (0.7 um2),
core-to-cfg none, other 94 (5.5 um2). The budget is 939.6 um2, 10% of the 9,396.1 um2 of standard cells.

What failed
-----------

``mutants`` caught 25 of 30. The bench of commit a4dc2bd, which ends the pass-through run in shift mode, catches
26 of 30 (``doc/verification.rst``); this run's checkout predates it. ``routing`` found one M4 spacing marker
between a signal wire and ``u_link0`` at (112.9, 85.2) um, in the same place as in the first run; it is not
diagnosed yet.

Of the project's own checks, the clock report failed scan_clk insertion at SS in shift mode (362.3 ps against
350 ps), the bench figures found no credit latency figure in the bench's output, and the placed-cell count
(61,616) lies outside the old band. The hold-buffer report, the Vt mix, the scan shift simulation through all
12 chains and 13,261 flops, and the four-state reset simulation passed. Each miss is a row of
``signoff/pending``.
