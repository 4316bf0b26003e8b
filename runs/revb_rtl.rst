Revision B's drain and release-queue room
=========================================

Revision B (level ``ers_revb``) fixes in its RTL the drain's round robin (*Tunja-ERS design review*, row D10)
and the room of the release queue (rows D2, D4 and D5), in ``eco/rtl3.patch`` after the locked patches. This
record gives the runs that decided the form of both fixes. Every simulation ran after ``make revb-sources``,
which applied all five patches with no fuzz.

Drain
-----

The first form of the fix, on commit f714ff2, selects the next class that may start a packet at once where no
class has a deficit plus quantum above 0. Worked cycle by cycle against the rule of the interface specification
(Drain), it still leaves one cycle without a start while a class may start a packet. The choice is registered
from the classes that may start a packet in the cycle of the choice. Where the class chosen has its last unit
read out in that cycle, its queue is empty in the next, ``candidate_ok`` is 0 and no packet starts, although
another class could. The next choice no longer sees the empty class, so the loss is one cycle.

The fix keeps a spare class in registers of its own, the first other class that may start a packet in turn order
after the class in turn, picked beside the round robin from the eligible set and the turn. The drain starts the
spare where the selected class's queue is empty, a test of registers, and the link claims the read slot for
either class side by side. A probe bound into a scratch copy of the sources, not kept, counted the starts of the
spare in the sign-off runs: 26 in ``test=workload``, 173 in ``test=shaping``, 129 in ``test=reorder``, 39 in
``test=admission``, 18 in ``test=credits`` and 8 in ``test=backpressure``.

Release-queue room
------------------

``make room-model`` (commit e5829c5) searches the cycle model of the room, ``model/room_cycles.py``, over every
input sequence from the core reset in about ten seconds, with 13 of 13 configurations passing. The form of row
D2, which counts the expiries in flight and decides an expiry only with one entry and one tail place more,
rebuilt in the model as revision B's room alone, leaves no SOP waiting for room, but the model found another gap
in it::

   PASS  rule revb-room, 20 places, 1 write-slot wait(s) a unit, packets of 2 to 3 beats, expiries on,
         lossless waits on: longest wait from start to take 9 or more

Expiries decided one after another, every two cycles, keep an SOP that sits behind a beat of the packet ahead
for two cycles each, so its take and its drop return have no bound. Revision B therefore decides no expiry while
an SOP waits in the input buffer. The exception is an SOP behind a lossless packet that waits for room, because
only an expiry may make that room (``test=reorder``, program ``waiting``). With the hold::

   PASS  rule revb, 20 places, 1 write-slot wait(s) a unit, packets of 2 to 3 beats, expiries on,
         lossless waits on: longest wait from start to take 3
   PASS  rule 1.3, 20 places, 1 write-slot wait(s) a unit, packets of 2 to 3 beats, expiries on,
         lossless waits off: longest wait from start to take 9 or more
   13 passed, 0 failed

Release 1.3's rule is the bad input that the model must fail on, and it finds the waiting SOP after 42 cycles
with a write-slot wait, and after 44 with lossless waits and no write-slot wait. The same runs gave the bound of
three cycles that *Tunja-ERS interface*, section Timing bounds, now states. The RTL also takes ``rx_sop`` and
``rx_eop`` off the path to ``rx_ready`` by counting the beats of the packet at the pins, and an assertion holds
the flags at the pins to that count. It did not fire in any run. In the scratch probe, a valid expiry candidate
was held by an SOP in the input buffer in 11 cycles of ``test=reorder`` and in no cycle of the other runs.

Function checks
---------------

``signoff run signoff/ers_revb.toml --only lock,design,bench -j 8`` passed on f714ff2, 7098620 and 123475c. On
commit 123475c ``signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants -j 8 --out
build/revb/function2`` took about 7 minutes, with the same figures as on 7098620::

   PASS  bench        18 of 18 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 258 s
           note: survivor 20 (all): ers_drain.sv:350: bit 1 of the value after 'fallback_select = ...' stuck at 0
                 as the condition of 'fallback_turn = CLASS_BITS'(class_index);'
           note: survivor 26 (all): ers_drain.sv:350: bit 0 of a constant inverted in 'fallback_turn = ...'
   figures: bench_ingress_beats_per_kcycle=1000 bench_egress_beats_per_kcycle=1000 bench_credit_grant_ns=9.15

The same check on a clean worktree of f714ff2 gave the same survivors, so they come with the first form's
fallback, on which two of the 30 mutants fall, and not with this change. Release 1.3's check caught 27 of 30 with
another draw. Survivors 20 and 26 choose a wrong class when no class is ready. The
spare then starts a class that may start a packet where the wrong one has none, and the shares of
``test=shaping`` stay within their bound, so no run sees the difference. A run that checks the order of the
fallback's choice would catch them. Survivor 28, proved equivalent in release 1.3's check, is no longer proved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First form (f714ff2)
     - Revision B's fix (123475c)
   * - Bench items, twelve runs
     - 18 of 18
     - 18 of 18
   * - ``test=workload``, beats in and out per 1,000 cycles
     - 1,000.0 and 1,000.0
     - 1,000.0 and 1,000.0
   * - ``test=shaping``, bytes of classes 0 to 5 against their quanta's share of 110,283 and 110,338
     - +166, +238, +330, +438, -452, -717
     - -180, +91, +536, +558, -237, -765
   * - Longest grant, ``bench_credit_grant_ns``
     - 9.15 ns
     - 9.15 ns
   * - Lines and branches covered
     - 99.351 %, 97.856 %
     - 99.379 %, 97.920 %
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Room model, SOP waiting for room, longest wait to the take
     - none, 9 or more (the room alone)
     - none, 3 cycles

Paths in synthesis
------------------

Both RTLs were synthesized with the area level's settings and timed at SS in a scratch session of the timing
tool, with ideal clocks and wires by fan-out alone (release 1.3's with ``make eco2-synth``, revision B's with
the same script on ``build/revb/src``). The figures show logic depth only, and the layout adds the wires and
the hold buffers on the inputs. On 7098620 synthesis merged ``rx_valid`` back into the count of the input buffer,
seven cells deep with 143.8 ps, so 123475c keeps the three outcomes of ``rx_ready`` as nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst setup slack at SS, synthesis
     - Release 1.3's RTL
     - Revision B (123475c)
   * - ``rx_valid`` to ``rx_ready``
     - 119.8 ps
     - 297.4 ps, four cells
   * - ``rx_eop``, ``rx_sop`` to ``rx_ready``
     - 317.8, 168.5 ps
     - no path
   * - ``rx_src[0]``, ``rx_cls[0]`` to ``rx_ready``
     - 128.3, 128.0 ps
     - 243.7, 262.6 ps
   * - ``rx_ready``, ``expiry_wait``, ``expiry_index`` registers
     - 73.4, 184.8, 119.2 ps
     - 169.5, 204.6, 189.4 ps
   * - Drain ``turn``, ``select_class``, ``deficit``, spare registers
     - 14.9, 2.1, -7.4 ps, none
     - 91.6, 85.3, 48.7, 97.6 ps
   * - Cells, worst slack of the design (``tx_data`` outputs in both)
     - 43,884, -199.4 ps
     - 44,135, -202.2 ps

Other seeds
-----------

``test=workload`` with seeds 10, 14, 20, 26, 29, 47 and 58, run from the bench of commit 7098620 outside
sign-off, passes with 1,000 beats each way, and so do ``test=credits`` and ``test=backpressure`` with seeds 10 to
58 of that list. Seed 31 of ``test=workload`` fails at core cycle 8828 with 980.8 beats out per 1,000 cycles on
both forms. The scratch probe shows every class queue empty from core cycle 6628 on, so no class may start a
packet and ``tx_`` may idle. The draw runs the backlog dry inside the window, which is a limit of the
testbench's traffic and not a fault of the drain.

Not run
-------

Neither fix was placed or routed here, so the placed timing at SS is not known. Their paths were compared in
synthesis only (above), where a run of synthesis moves a register's slack by some tens of ps from one netlist
to the next. The gate-level
runs, the TT and FF corners and the equivalence check were not run. The cycle model leaves out what
*Tunja-ERS plan*, section Room in revision B, lists. No sign-off run meets an expiry, a write-slot wait and a
full release queue together, so the assertion ``SOP waits for release queue room`` is not put to the case of row
D2 by the testbench.
