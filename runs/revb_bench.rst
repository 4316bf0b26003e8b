Revision B testbench
====================

Revision B's testbench patch ``eco/tb3.patch`` fixes the discarded-class case of ``test=credits`` (review row D14),
adds ``test=room`` and ``test=credits +seed=96`` as sign-off runs, a seed for each test of a run, the checks of the
admission loop (row D7) in a bench of its own, and a report of how far each share of ``test=shaping`` lies from its
quantum. Every run below was made on commit 133293f after ``make revb-sources``, with revision B's RTL of main at
05ba6db (the drain, the release-queue room and the drop queue fixed), unless it names release 1.3's RTL. That one
was built with ``make revb-sources REVB_RTL_PATCH=``.

Locked testbench first
----------------------

With the release 1.3 testbench alone, ``signoff run signoff/ers_revb.toml --only lock,design,bench -j 8`` on
revision B's first RTL (commit f714ff2, the drain fix alone) passed the twelve runs, 18 of 18 items of the bench
check, with 1,000 beats each way in ``test=workload``.

Sign-off runs
-------------

The twelve runs keep their stimulus. Two of them gain a second test, since sign-off allows twelve runs:
``+test=admission,room +seed=1,1`` and ``+test=credits,credits +seed=18,96``. A test with a seed of its own
starts on the next multiple of 10,000 clk_core cycles under all three resets, so it runs as it would alone. On
release 1.3's RTL, all twelve runs under the new testbench gave the same transfer log as under the release 1.3
testbench, the two extended runs up to the end of their first test (18,094 and 24,083 transfers). The second
test of the credits run gave the transfer log of ``+test=credits +seed=96`` alone, every line 30,000 clk_core
cycles later (13,749 transfers, data words apart).

``signoff run signoff/ers_revb.toml --only lock,design,bench -j 8 --out build/revb/bench``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Release 1.3's RTL
     - Revision B, 05ba6db
   * - ``test=workload``
     - fails, 999.7 beats out per 1,000 cycles (row D10)
     - pass, 1,000 and 1,000
   * - ``test=admission,room +seed=1,1``
     - fails in room trial 1, ``SOP waits for release queue room`` at 31,752 ns
     - pass
   * - ``test=credits,credits +seed=18,96``
     - fails in the seed 96 test, ``drop queue overflow`` at 34,000 ns
     - pass, ``credit_grant_ns`` 10.95 and 11.60
   * - the other nine
     - pass
     - pass
   * - Bench check
     - FAIL, 15 of 18 items
     - PASS, 18 of 18 items, 72 s

On revision B the runs took 6.4 s of simulation in Verilator. ``test=room`` alone also fails on release 1.3's
RTL, in its second trial. With the RTL assertion let through (``+verilator+error+limit+100000``) the late
duplicate's SOP waited 31 cycles at the head of the input buffer, and the testbench then failed::

   BENCH FAIL core cycle 7118 (6327.365 ns): no lane 1 return of 1 credits within the bound for dropped packet 375 (src 0 cls 2 seq 159)

A probe bound into a scratch build showed the case in a single trial with the ticks started 4 cycles after the
lossless SOP: the lossless packet waiting with the duplicate behind it, 17 entries in use, the two expiries decided
two cycles apart on 17 entries, and no room for the duplicate's SOP when it reached the head of the input buffer. On a scratch copy whose SOP room is two entries stricter, every trial passes.

Seeds 70 and 236 of ``test=credits`` now pass on both RTLs. The discarded-class case printed
``VC 67 (src 11 cls 1) has no record yet, so it first gets a packet in order`` for seed 70 and VC 66 for seed 236.

The shares of ``test=shaping`` on revision B lie from 0.87% to 3.43% from their quanta::

   class 0 sent 5074 of 110338 bytes, its quantum gives 5254, off by -180 bytes (-3.43% of its share) against a tolerance of 512
   class 5 sent 30760 of 110338 bytes, its quantum gives 31525, off by -765 bytes (-2.43% of its share) against a tolerance of 1792

Transfer logs
-------------

``make revb-transfers REVB_BENCH=build/revb/bench/bench/obj/bench`` passed: every one of the twelve runs gives the
same transfers in both simulators and ends with BENCH PASS in both (40,127 transfers in the room run, 46,648 in
the credits run with seed 96).

Admission loop checks
---------------------

The checks bound into ``ers_admission`` pass in the twelve runs on revision B. A scratch copy of the RTL whose
occupancy update follows a kept decision a cycle late fails them in every run::

   [1184000] %Error: ers_admission_checks.sv:47: Assertion failed in ers_tb.dut.u_admission.u_admission_checks: occupancy of class 5 is 0 in the cycle after a kept decision, expected 2

Without them only ``test=admission`` catches that copy (``packet 3 (src 1 cls 0 seq 2) left though it must be
dropped``). Sign-off's design check refused the bind in the sign-off bench (``bench/inside``), so the checks run in
the ``[[extra_bench]]`` of ``signoff/ers_revb.toml``, which counts for coverage and mutants but not at a release.

Coverage and mutants
--------------------

``signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants -j 8 --out build/revb/function``
passed every check in 10 minutes::

   PASS  bench        18 of 18 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 338 s
   lines     99.382 % (at least 90), 1447 of 1456 covered
   branches  97.932 % (at least 90), 663 of 677 covered
   all       86.667 % (at least 85), 26 of 30 caught
   control   95 % (at least 70), 19 of 20 caught

The goal of 27 of 30 is missed by one. The survivors are 9 (core reset select), 28 (gap age), 92 (zero sweep)
and the drain fallback's 20 and 26. A scratch ``test=drain`` with six backlogged classes of 256-byte packets and
quanta of 8 bytes moved class 1 by 890 bytes under mutant 20, within the bound of one quantum plus one 9,216-byte
packet of Drain, and revision B itself gave class 4 902 bytes over an equal share there. A tolerance tighter than
Drain's bound would fail the design, so the case was not added, and both mutants stay survivors.

Seed sweep
----------

``make revb-sweep REVB_BENCH=build/revb/bench/bench/obj/bench`` took 16 s and failed, as it must while a seed fails::

   pass  test=credits: 300 of 300 seeds pass
   FAIL  test=workload: 98 of 100 seeds pass, failing seeds 31, 33

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Seed
     - First error
     - Cause
   * - 31
     - ``throughput below one beat in and one out per cycle``, 980.8 beats out per 1,000 cycles
     - ``tx_`` is idle in cycles 6628 to 6742 while a 9,216-byte packet arrives (6446 to 6733) and no class queue
       holds a packet. The specification allows it, so the throughput check is stricter than the specification
       for this draw. Release 1.3's RTL gives the same figure.
   * - 33
     - the same, 999.8 beats out per 1,000 cycles
     - ``tx_`` is idle in cycle 3608 while classes 0 and 3 may start a packet. The drain chose class 0 in cycle
       3604 and class 3 in 3605, whose first unit was read in 3606. Release 1.3's RTL passes this seed. Open for
       the drain.

What was not run
----------------

The gate-level runs, which ``--only`` left out, and the simulator runs of the seed sweep.
