First whole sign-off at six classes
===================================

``make signoff`` ran on a clean checkout of commit ff6de5e, with eight threads, from synthesis to GDS and then
the sign-off command in both modes at SS, TT and FF, followed by the project's own checks. The flow took about
six minutes to GDS and the sign-off command about 38 minutes. The verdict was SIGNOFF FAIL: 20 checks passed
and 8 failed.

Verdicts
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 40 s
   FAIL  structure    6 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    12 of 12 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 532 s
   FAIL  electrical   12 of 13 items passed, 532 s
   PASS  corners      11 of 11 items passed, 535 s
   PASS  slack        45 of 45 items passed, 538 s
   ERROR coverage     1 of 2 items passed, 781 s
   FAIL  bench        16 of 18 items passed, 803 s
   PASS  equiv        6 of 6 items passed, 1205 s
   ERROR mutants      0 of 1 items passed, 1240 s
   FAIL  routing      4 of 5 items passed, 1343 s
   PASS  power        6 of 6 items passed, 1401 s
   PASS  macros       19 of 19 items passed, 1429 s
   FAIL  gatesim      20 of 24 items passed, 1461 s
   PASS  ir           2 of 2 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  rtl          7 of 7 items passed, 1955 s
   PASS  exceptions   3 of 3 items passed, 2268 s
   PASS  clocks       16 of 16 items passed, 2268 s
   PASS  constrained  19 of 19 items passed, 2268 s
   PASS  sdc          23 of 23 items passed, 2270 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Timing and layout closed at the first attempt on this RTL: setup slack +34.2 ps at SS, hold slack +6.6 ps at FF,
IR drop 2.08%, no DRC or LVS error. Every failure comes from one of five causes:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Checks
     - Cause
     - Next step
   * - bench, coverage, mutants, gatesim
     - ``test=reorder`` stops at core cycle 27709: SKIPPED(2) reads 34 where 35 is due, because the expiry of
       one VC waited behind another VC's open 9,000-byte packet. ``test=credits +seed=2`` fails in the bench's
       pairing of lane 1 returns with drops. Coverage, mutants and gate-level simulation need every run to pass.
     - Expiries decided ahead of their read and run during other VCs' packets. The bench pairs a return once
       every earlier packet of the VC is decided.
   * - structure
     - 27 unread inputs: the byte offset of AXI addresses, the upper write lanes and ``rx_empty``.
     - Listed with reasons under ``[[allow]]``.
   * - electrical
     - ``scan_clk`` met logic with no buffer at its port.
     - Buffer at the pin.
   * - routing
     - One M4 spacing marker between a signal wire and ``u_link0`` at (112.9, 85.2) um.
     - Open.
   * - record
     - ``runs/signoff.csv`` was not committed yet.
     - Run with ``--record``.

Own checks
----------

The clock report passed skew and insertion in every domain and corner (clk_core 46.1 ps and 337.5 ps at SS),
but failed its completeness item because one reset synchronizer's first stage had no latency in the func mode.
The hold-buffer report passed (4,814 buffers, 314.7 um2, 3.3% of 9,419.7 um2). The Vt mix passed with 6.6%
SLVT. The scan shift and the four-state reset simulations passed. The bench figures failed, because the bench
failed and prints no credit latency figure.

Figures
-------

From the run's report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis (``synth_cells``)
     - 48,886
   * - Placed cells, no fill or tap (``placed_cells``)
     - 61,116, of them 4,814 hold buffers and 9,920 single inverters (INVx1), most
       of them beside scan flops, which have only an inverted output
   * - Die and core
     - 256.176 x 170.640 um (43,713.9 um2), core 251.856 x 166.320 um (41,888.7 um2)
   * - Standard-cell and macro area
     - 9,419.7 um2 and 13,639.9 um2, utilization 55.4% after routing
   * - Setup and hold slack
     - +34.2 ps at SS, +6.6 ps hold at FF
   * - Power and IR drop
     - 99.7 mW on the workload, 2.08% drop
