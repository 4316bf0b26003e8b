Closing sign-off
================

Two whole runs of ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` closed the first full pass, each on a clean
checkout: synthesis to GDS, the hand-off folder, ``signoff run signoff/ers.toml --record`` and the project's own
checks. The first, on commit babc331, took 44 minutes and failed one check. The second, on commit 63db886, whose
only change to a build input is that check's testbench case, rebuilt the same layout byte for byte.

First run: babc331
------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    12 of 12 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   13 of 13 items passed, 460 s
   PASS  slack        45 of 45 items passed, 463 s
   PASS  corners      11 of 11 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  bench        18 of 18 items passed, 832 s
   PASS  power        6 of 6 items passed, 1004 s
   PASS  routing      5 of 5 items passed, 1005 s
   FAIL  gatesim      23 of 24 items passed, 1185 s
   PASS  macros       19 of 19 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  rtl          7 of 7 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  clocks       16 of 16 items passed, 2060 s
   PASS  exceptions   3 of 3 items passed, 2060 s
   PASS  constrained  19 of 19 items passed, 2060 s
   PASS  sdc          23 of 23 items passed, 2062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ers (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, levels, faults, record

The line of the lock check is left out of the excerpt above. That check was not applicable, because no locked copy
stood beside the checkout, so it had nothing to compare.

Gate-level simulation failed ``test=passthrough`` on the final netlist alone::

  fail final/test=passthrough: fails from seed1, seed2, seed3, ones: BENCH FAIL core cycle 7843 (7006.000 ns):
  tx_valid not 0 after scan_clk edges in shift mode with rst_core_n low

The case held ``scan_en`` at 1 while it clocked the resets in with ``scan_clk``. The final netlist's flops are
scan flops, which then shift their chains, so no register could take its reset value; the RTL and the
synthesized netlist have no scan flops and passed. The case now holds ``scan_en`` at 0 (a capture cycle), which
still catches a clock mux stuck at its functional input. ``signoff run --only bench,gatesim,mutants`` on the
same layout then passed all three (gatesim 24 of 24). All project checks passed in this run.

Second run: 63db886
-------------------

The second run took 42 minutes, rebuilt the DEF of the first byte for byte and wrote the same
``runs/signoff.csv``. The sign-off command's verdict was SIGNOFF PASS, and ``make own-checks`` passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    12 of 12 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 414 s
   PASS  slack        45 of 45 items passed, 417 s
   PASS  corners      11 of 11 items passed, 417 s
   PASS  bench        18 of 18 items passed, 446 s
   PASS  power        6 of 6 items passed, 872 s
   PASS  routing      5 of 5 items passed, 913 s
   PASS  macros       19 of 19 items passed, 933 s
   PASS  rtl          7 of 7 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  gatesim      24 of 24 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  clocks       16 of 16 items passed, 2050 s
   PASS  exceptions   3 of 3 items passed, 2051 s
   PASS  constrained  19 of 19 items passed, 2051 s
   PASS  sdc          23 of 23 items passed, 2052 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ers: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The line of the lock check is left out of the excerpt above. That check was not applicable, because no locked copy
stood beside the checkout, so it had nothing to compare.

Coverage fell from 99.4% to 99.3% of lines (1,354 of 1,363) and from 98.1% to 98.0% of branches (624 of 637),
because the passthrough run no longer shifts with the resets low. The mutant survivors are 8, 26 and 30 of all
modules and 91 of the control logic, each with its reason in ``doc/verification.rst``.

Against the last whole run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - b9fdf41 (``signoff_final.rst``)
     - 63db886
   * - Verdict
     - FAIL, 25 passed, routing and mutants failed
     - PASS, 28 passed
   * - Setup slack at SS
     - +27.2 ps
     - +44.5 ps
   * - Hold slack at SS, TT, FF (worst mode)
     - +24.8, +16.3, +9.2 ps
     - +18.9, +12.0, +4.0 ps
   * - Router markers
     - 1 in sign-off, 9 in detailed routing
     - 0 and 0
   * - Mutants
     - 25 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.3%, 97.9%
     - 99.3%, 98.0%
   * - clk_core insertion and skew at SS (project report)
     - 342.4 ps, 50.8 ps
     - 308.8 ps, 63.9 ps
   * - scan_clk insertion at SS in shift mode
     - 362.3 ps
     - 329.6 ps
   * - core and cfg registers together at SS
     - not measured (means 9.5 ps apart)
     - 60.2 ps
   * - Hold buffers
     - 5,681, 374.3 um2, 4.0%
     - 4,180, 265.7 um2, 2.8%
   * - SLVT share
     - 4.4%
     - 7.9%
   * - Cells after synthesis, placed cells
     - 48,881, 61,616
     - 49,198, 60,599
   * - Static IR drop
     - 2.09%
     - 2.10%
   * - Power (workload, TT)
     - 99.0 mW
     - 100.4 mW
   * - Credit grant figure, largest
     - not printed
     - 11.71 ns (goal 13.11 ns)

Worst paths at SS and FF
------------------------

From sign-off's timing reports, the worst path into each clock's registers (capture clock), by mode and corner.
Setup into clk_core is limited by a clk_cfg configuration register that feeds the token buckets, hold into
clk_fab by the pass-through input registers at the west edge.

.. code-block:: text

   func  SS setup to clk_core     44.5 ps  u_cfg.g_class[0].rate[3] (clk_cfg) -> u_drain.tokens[0][10]
   func  SS setup to clk_cfg     246.0 ps  u_cfg.g_counter[4].skipped[16] (clk_core) -> u_cfg.cfg_rdata[16]
   func  SS setup to clk_fab     132.1 ps  u_passthrough.pt_out_data[494] (clk_fab) -> pt_out_data[494]
   func  SS hold  to clk_core     24.3 ps  rx_data[51] -> u_ingress.g_beat[0].stored_data[51]
   func  SS hold  to clk_cfg      24.8 ps  u_cfg.g_class[2].quantum[1] -> u_cfg.g_class[1].burst[2]
   func  SS hold  to clk_fab      25.0 ps  pt_in_data[222] -> u_passthrough.west_data[222]
   func  FF setup to clk_core    209.9 ps  tx_ready -> u_egress.skid_data[215]
   func  FF setup to clk_cfg     556.0 ps  u_cfg.g_counter[4].late[19] (clk_core) -> u_cfg.cfg_rdata[19]
   func  FF setup to clk_fab     291.6 ps  u_passthrough.pt_out_data[487] (clk_fab) -> pt_out_data[487]
   func  FF hold  to clk_core     10.2 ps  rx_data[51] -> u_ingress.g_beat[0].stored_data[51]
   func  FF hold  to clk_cfg      10.3 ps  u_cfg.g_class[4].rate[0] -> u_cfg.g_class[4].rate[4]
   func  FF hold  to clk_fab       4.0 ps  pt_in_data[156] -> u_passthrough.west_data[156]
   shift SS setup to scan_clk   4530.1 ps  scan_en -> u_resequencer.gap_age[115][1]
   shift SS hold  to scan_clk     18.9 ps  rx_data[51] -> u_ingress.g_beat[0].stored_data[51]
   shift FF setup to scan_clk   4840.9 ps  scan_lockup_10_0 -> u_cfg.g_class[4].quantum[0]
   shift FF hold  to scan_clk      4.4 ps  pt_in_data[156] -> u_passthrough.west_data[156]

Project checks
--------------

In both runs ``make own-checks`` passed all five with the same figures: the clock report (29 checks; clk_core 308.8 ps and 63.9 ps of skew,
clk_cfg 300.8 ps, clk_fab 272.5 ps, core and cfg registers within 60.2 ps, scan_clk 329.6 ps with a 63.9 ps
spread, all at SS on extracted wires), the hold buffers (2.81% of the standard-cell area, ``runs/hold_buffers.rst``),
the Vt share (7.9% SLVT), the scan shift simulation (12 chains, 13,269 flops) and the four-state reset
simulation (26 control outputs known after reset). ``make placed-cells`` fails as listed in ``signoff/pending``:
60,599 placed cells against about 50,000.

Not run or not judged: the lock check, which needs the locked copy beside the checkout and passes in the working
tree (``signoff lock``); antenna rules, which the kit lacks; faults and levels, which the configuration does not
use. The timing views of the SRAMs are typical only, so slack on their paths, their power and the IR drop are
estimates.

.. image:: ers_route.png
   :width: 480
