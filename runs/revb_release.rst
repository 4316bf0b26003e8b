Revision B: closing run
=======================

The closing run of revision B was made on a clean checkout of commit 306334a placed beside the locked copy,
with ``build/`` linked to a folder of its own, by ``make THREADS=8 signoff``: every level from synthesis to GDS,
the hand-off folders, and sign-off with the own checks of two levels at a time. The run was not made under
``--release``, because a release run of five levels did not fit in the time left.

DEFs
----

The five DEFs of that build::

   fc81c551de31469204b93cd897aa94a236eda11a7e3a3f77120117b067103763  build/final/ers.def
   29be47645d4515f3a1e79d0dad79b231779ba97cb5fa8dda0ab33c1852f07afc  build/eco1/final/ers.def
   d36a4b5319cd2e5e644bcdac37c0df9ffaac69fffdb8d050b18e3788b18d6621  build/area/final/ers.def
   8193a1a2c0aa47af43c14fd77753dcb5b4b792a1e5f994bcb7e912cd6d74804e  build/eco2/final/ers.def
   29bacf5d33ad972fd07e965d1cc6d6ef0260cc6a50ef3b6bc9f4f08ffa5ef692  build/revb/final/ers.def

Releases 1.0 to 1.3 rebuild byte for byte on the flow library with revision B's changes. Revision B's DEF equals
that of ``make THREADS=8 revb-final`` in the working build on commit b859163.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Level
     - Sign-off
     - Own checks
   * - ``ers_revb``
     - SIGNOFF PASS, 31 passed (record compared); antenna, levels and faults not applicable
     - PASS; hold correlation FAIL at TT by 0.07 ps (listed, ``revb_hold_correlation``)
   * - ``ers_area``
     - SIGNOFF FAIL, 30 passed, frozen failed: the check stopped on the missing ``build/eco1/final/ers.def``,
       because with five levels two at a time make reached this sign-off before release 1.1's layout. Commit
       ca5b692 makes ``area-signoff`` build that DEF first. SIGNOFF PASS, 31 passed, when run again (below).
     - PASS; hold correlation PASS
   * - ``ers``
     - Stopped by the kernel's out-of-memory killer, with three sign-off runs and the bench compilations of other
       work on the 48 GB machine at once; SIGNOFF PASS, 30 passed, when run again (below)
     - PASS
   * - ``ers_eco1``
     - Stopped by the out-of-memory killer in the same way; SIGNOFF PASS, 31 passed, when run again (below)
     - PASS
   * - ``ers_eco2``
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim, power, ir and goals, each listed in
       ``signoff/pending`` and each from ``test=workload`` on release 1.3's drain
     - PASS

Revision B's figures equal its record in ``runs/signoff.csv``: setup +25.0, +162.4 and +215.2 ps at SS, TT and
FF in func mode, hold +18.4, +8.3 and +1.4 ps, hold in shift mode +13.4, +8.2 and +3.3 ps, 51,936 placed cells,
power 95.7 mW at TT and a static drop of 2.06%. The view check of its hand-off passed 84 of 84 items, with no
output read back in any corner. The hold correlation read::

   TT               319    0.51     1.07  u_passthrough.west_data[154]$_SDFF_PP0_/D
   hold correlation: FAIL, sign-off reads hold more than the 1 ps margin worse in TT

Runs made again in the same checkout
------------------------------------

``make THREADS=8 area-signoff`` in the same checkout, once release 1.1's DEF stood, ran its hand-off, its own
checks (PASS) and 18 sign-off checks that all passed, and then the out-of-memory killer stopped its sign-off run
as well, with ``make THREADS=8 ers-signoff`` and ``make THREADS=8 eco1-signoff`` started beside it. ``make THREADS=8 ers-signoff`` then gave::

   SIGNOFF PASS ers: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: PASS

``make THREADS=8 eco1-signoff`` gave::

   SIGNOFF PASS ers_eco1: 31 passed; not applicable: antenna, levels, faults
   own-checks: PASS

``make THREADS=8 area-signoff``, run again alone, gave::

   SIGNOFF PASS ers_area: 31 passed; not applicable: antenna, levels, faults
   own-checks: PASS
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

So every level has a verdict from this checkout: SIGNOFF PASS at ``ers``, ``ers_eco1``, ``ers_area`` and
``ers_revb``, and SIGNOFF OPEN at ``ers_eco2``, the first three from sign-off runs made again after
``make signoff`` had built every level. Their layouts are byte for byte those of release 1.3's closing run, which gave SIGNOFF PASS
at all three (``runs/eco2.rst``). Two sign-off runs at a time, with nothing else on the machine, is what
``make signoff`` assumes; a rerun of the three levels two at a time is the next step.

Not run
-------

* The release run under ``--release``.
* The testbench patch ``eco/tb3.patch`` (merged in c57e3dd, after the closing run's commit) was not part of the
  closing run. On the merge, ``signoff run signoff/ers_revb.toml --only lock,design,bench`` was run; its result
  is in the section above where it finished.
* CI on the final commit. ``.ci/run`` last ran on a fresh clone of d30d763 (12 min 15 s, three chains,
  ``runs/revb_layout.rst``).
