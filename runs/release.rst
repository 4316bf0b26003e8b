Release run
===========

``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` ran on a clean checkout of commit 480b5b1: synthesis to GDS,
``make handoff`` with its view check, ``signoff run signoff/ers.toml --release``, whose release bars leave
nothing open, and the project's own checks. It took 41 minutes. The layout's DEF is byte for byte that of the
closing run of 63db886 (``runs/signoff_closing.rst``), and every figure of sign-off's report but the
simulation time is the same, so the record check compared them with ``runs/signoff.csv`` and passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  slack        45 of 45 items passed, 288 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  crossings    12 of 12 items passed, 334 s
   PASS  macros       19 of 19 items passed, 607 s
   PASS  power        6 of 6 items passed, 822 s
   PASS  bench        18 of 18 items passed, 943 s
   PASS  routing      5 of 5 items passed, 1004 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  rtl          7 of 7 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  exceptions   3 of 3 items passed, 1967 s
   PASS  clocks       16 of 16 items passed, 1967 s
   PASS  constrained  19 of 19 items passed, 1967 s
   PASS  sdc          23 of 23 items passed, 1969 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ers: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The line of the lock check is left out of the excerpt above. That check was not applicable, because no locked copy
stood beside the checkout, so it had nothing to compare.

The hand-off check passed all 84 items (``check-views: PASS (84 checks)``), ``make own-checks`` passed all
five with the figures of the closing run, and ``make placed-cells`` still fails as listed in
``signoff/pending``. The N/A checks are those of the closing run: the lock check needs the locked copy beside
the checkout and passes in the working tree (``signoff lock``), the kit has no antenna rules, and the
configuration uses no frozen database, hardened levels or planted faults.

The commit tagged ``v1.0`` adds this record and the README's reference to it to commit 480b5b1, and changes
nothing that the build reads.
