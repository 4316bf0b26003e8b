Release 1.3 testbench
=====================

Release 1.3 (level ``ers_eco2``) makes ``rx_ready`` refuse a beat that would start a packet while the release
queue lacks room for its SOP, and its testbench patch removes the races between the processes of the testbench.
This record gives the function checks of release 1.3, the comparison of its transfer logs in both simulators,
and the directed case of step 15 of the reorder program on release 1.2's RTL. Every run was made on the working
tree of commit 8302f48 after ``make eco2-sources``, which applied the four patches with no fuzz.

Function checks
---------------

``signoff run signoff/ers_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/eco2/function``
took 2 minutes 10 seconds. Eleven of the twelve runs pass, ``test=reorder`` and ``test=credits +seed=18`` among
them. ``test=workload`` fails, and coverage and mutants stop because they need every run to pass::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   FAIL  bench        17 of 18 items passed, 63 s
           fail run/test=workload: BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle, after: FIGURE egress_beats_per_kcycle 999.7
   ERROR coverage     1 of 2 items passed, 64 s
   ERROR mutants      0 of 1 items passed, 128 s
   SIGNOFF FAIL ers_eco2 (not signed off): 2 passed; failed: bench, coverage, mutants

To measure coverage and mutants all the same, the checks were run again on a copy of ``eco/design2.json``
without ``test=workload``, with a configuration that differs from ``signoff/ers_eco2.toml`` in the design path
alone (both in ``build/eco2/measure``, outside the repository). That run took 5 minutes 41 seconds::

   PASS  bench        17 of 17 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 339 s
   lines     99.345 % (at least 90), 1364 of 1373 covered
   branches  97.836 % (at least 90), 633 of 647 covered
   all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are release 1.1's (8, 26, 30 and 92), and mutant 28 is again proved equivalent. No mutant of the
draw lies in the logic that release 1.3 adds.

Cause of the workload failure
-----------------------------

The transfer log of ``test=workload`` shows ``tx_`` idle at core cycles 2837 and 2838, between a 64-byte packet of
class 1 and a 9,216-byte packet of class 4, with ``tx_ready`` at 1. A probe bound into the drain in a scratch run
of the simulator printed the scheduler's state at each edge. Class 0 has a released packet and a bucket that is not
negative throughout, so it may start a packet, but its deficit is -6,291 bytes against a quantum of 1,024. When
class 1 has no released packet left, no class that may start a packet has a deficit plus quantum above 0, so the
round robin selects none and adds one quantum a cycle. After three such cycles class 4, whose packet was released
at its EOP at cycle 2829, may start a packet, takes the turn at once and sends from 2839. Two beats of the
6,000-cycle window are lost.

The interface specification does not allow this (Drain: the drain never leaves ``tx_`` idle while a class may start
a packet and ``tx_ready`` is 1, except as Throughput allows), and no exception of Throughput holds here: every
bucket is positive and class 1's alone is below full, ``rx_valid`` and ``tx_ready`` stay at 1, and ``rx_ready`` is
never low in the window, so no gap expires, no lossless packet waits and no bank or release queue lacks room. The
fault is in the drain's round robin, which no patch changes. Release 1.2's RTL with the release 1.3 testbench fails
at the same cycle with the same figures. The release 1.1 testbench passes ``test=workload`` on release 1.3's RTL
(1,000.0 beats each way). The race fix moves the steps in which the sequence acts, so the traffic of the release
1.3 testbench differs from release 1.1's, and only the new traffic meets the case. The testbench is right, and the
RTL is not changed at this level.

Transfer logs
-------------

``make eco2-transfers ECO2_TRANSFERS_BENCH=build/eco2/function/bench/obj/bench THREADS=8`` ran all twelve runs in
both simulators in 27 seconds. Every log is alike, and the comparison fails on the verdict of ``test=workload``
alone::

   FAIL  test=workload: 18536 transfers alike, but Verilator gave 'BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle' and the simulator 'BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle'
   pass  test=reorder: 19812 transfers alike, BENCH PASS in both
   pass  test=credits,seed=18: 24083 transfers alike, BENCH PASS in both
   compare_transfers: FAIL

The other runs compare 12,986 (``test=axi,passthrough``) to 59,671 (``test=resets +seed=2``) transfers.

Step 15 on release 1.2's RTL
----------------------------

A scratch copy of ``rtl/`` and ``tb/`` with ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/tb2.patch`` but not
``eco/rtl2.patch`` was built with the Verilator command line of sign-off's bench check and run as sign-off runs it.
``test=reorder`` fails at step 15 on three of its 12 drops, from sources 2, 6 and 10::

   [35142] lane 1 return of 1 credits for that VC at 16.0 ns after the SOP
   BENCH FAIL core cycle 35142 (31237.365 ns): no lane 1 return of 1 credits within the bound for dropped packet 2261 (src 2 cls 4 seq 8)

The bound is 15.9 ns. The drop's SOP waits at the head of the input buffer for room in the full release queue,
which release 1.3 refuses at the pins instead. The case fails as written, so it was not strengthened.
``test=credits +seed=18`` passes on release 1.2's RTL with this testbench, with ``credit_grant_ns`` at 10.95 as on
release 1.3. A scratch copy of the testbench that prints every pairing of a drop with its return was run in the
simulator on both RTLs. On release 1.3's RTL the longest drop return of ``test=reorder`` is 9.91 ns, and
``test=credits +seed=18`` has its longest at 11.89 ns on both RTLs. The race fix changed the draw of that run,
which no longer meets an SOP held for release queue room.

Before and after
----------------

Verilator, with sign-off's command line. The release 1.1 testbench is ``eco/tb.patch`` alone, and the release 1.3
testbench adds ``eco/tb2.patch``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Release 1.3 RTL, release 1.1 testbench
     - Release 1.3 RTL, release 1.3 testbench
     - Release 1.2 RTL, release 1.3 testbench
   * - ``test=reorder``
     - FAIL at core cycle 42791, in the filler sweep after the program: a process other than the source draws
       from the bench generator at a clk_core edge
     - PASS
     - FAIL at core cycle 35142, step 15: no lane 1 return within the bound for 3 drops (16.0 ns against 15.9)
   * - ``test=credits +seed=18``
     - PASS, credit_grant_ns 11.85
     - PASS, credit_grant_ns 10.95
     - PASS, credit_grant_ns 10.95
   * - ``test=workload``
     - PASS, 1,000.0 beats in and out per 1,000 cycles
     - FAIL at core cycle 8828: 1,000.0 in, 999.7 out
     - FAIL at core cycle 8828: 1,000.0 in, 999.7 out
   * - Transfer logs alike in both simulators
     - not compared
     - 12 of 12
     - not compared

The release 1.1 testbench failed ``test=credits +seed=18`` on release 1.2's RTL with a drop return of 17.6 ns
(Tunja-ERS verification, What is not checked). That run was not repeated here.

Programs and the listed miss
----------------------------

The first CI run after these commits failed ``test=reorder`` of the ``ers`` level at core cycle 34814 (a drop
return at 16.3 ns against the bound), because step 15 had been extended in ``tests/cases``, which the
testbenches of releases 1.0 to 1.2 read as well, and their RTL fails it as intended. Release 1.3's testbench now
reads its programs from ``tests/cases/eco2`` (``eco/tb2.patch``), ``model/cases.py`` writes both sets, and the
earlier programs are the ones of release 1.2 again, byte for byte. ``test=workload`` stays a sign-off run of
``ers_eco2`` and is listed in ``signoff/pending``, and ``make eco2-transfers`` compares it as a listed miss, which
passes only while it fails alike in both simulators. CI on a fresh clone of commit cc29174 with an empty HOME
(``.ci/run``) then passed in 13 minutes 41 seconds, with every transfer log alike::

   pass  test=workload: listed miss: 18536 transfers alike, both 'BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle'
   pass  test=reorder: 19812 transfers alike, BENCH PASS in both
   pass  test=credits,seed=18: 24083 transfers alike, BENCH PASS in both
   compare_transfers: PASS

Open
----

* ``test=workload`` fails on the drain fault above, so the bench check of ``ers_eco2`` fails, and its coverage and
  mutant checks can run only without that run.
* The bound rule for an SOP behind a waiting lossless packet of two beats is not exercised. The pairing printout
  of the twelve runs on release 1.3's RTL shows no drop whose bound moved.
* An SOP behind a unit that waits a cycle for its bank write slot can still find too little room in the release
  queue where an expiry was decided as the unit's packet passed the pins (*Tunja-ERS design review*, row D2). No
  run of the testbench produces it.
* Gate-level simulation and the other sign-off groups were not part of these runs. The gate-level check of
  ``ers_eco2`` later failed ``test=workload`` alone, on both netlists exactly as on the RTL (22 of 24 items).
