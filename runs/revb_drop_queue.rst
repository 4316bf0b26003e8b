Revision B drop queue
=====================

The credit engine's drop queue of four entries overflowed in ``test=credits`` with seeds 96, 109, 142 and 273
(*Tunja-ERS design review*, row D13). This record gives the cause, the fix in ``eco/rtl3.patch``
(``ers_credit.sv``), the runs before and after it and the cycle model that checks the new rule.

Cause
-----

A drop return left the queue only on lane 1 of a pipeline entry, an initial grant, or a drop-only event issued
into the pipeline. A freed unit could take the slot of a drop-only event one cycle after its issue, which
cancelled the event. With 64-byte drops every second cycle the pipeline has no slot to spare, so each freed unit
that took a slot cost the drops one turn, and while the lossless backlog drained the queue filled. On revision B
as first committed (f714ff2), ``test=credits +seed=96`` stopped at 7,333 ns::

   [7333000] %Error: ers_credit.sv:552: Assertion failed in ers_tb.dut.u_credit: drop queue overflow

Seeds 109, 142 and 273 stopped the same way at 6,852, 7,272 and 7,040 ns.

Fix
---

Drops no longer enter the issue pipeline. A waiting return rides on a pipeline entry or an initial grant as
before, and otherwise takes an entry of its own in a cycle with no pipeline entry and no initial grant due,
after a cycle in which the engine wrote nothing, while the FIFO is not almost full. A return then waits at most
one cycle, the queue holds at most one, and the FIFO still takes three entries in four core cycles in the long
run (*Tunja-ERS plan*, section Credit state, Drop returns). The freed units no longer share their slots, so
``drop_slot_taken`` and ``issue_drop`` are gone. A new RTL assertion, ``drop return waits past its write slot``,
fires when a return waits two cycles. On a scratch copy whose drop-only write also waited for an empty capture
stage, ``test=credits +seed=96`` stopped on it at 5,137 ns::

   [5137000] %Error: ers_credit.sv:625: Assertion failed in ers_tb.dut.u_credit: drop return waits past its write slot

The cycle model ``protocol/credit_cycle.m`` passes with the rule and fails with the rule of releases 1.0 to 1.3
(*Tunja-ERS protocol models*, Credit engine cycle model). ``make model`` on the working tree of 79ef00e::

   PASS credit: 2083352 states, 14986876 rules fired in 96s. (97 s wall)
   PASS credit_cycle: 3338022 states, 7337064 rules fired in 8s. (9 s wall)
   PASS reseq: 1205592 states, 21241091 rules fired in 102s. (103 s wall)

The variants were copies in ``build/protocol/try/`` with one constant or line changed, each run with
``protocol/run_models.sh``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Copy of the cycle model
     - Result
   * - ``DROP_WRITE`` 0, the old rule
     - Fails ``drop return waits past its write slot``
   * - Old rule, no wait check
     - Fails ``drop queue overflow`` after 27 core cycles
   * - Old rule, no wait check, queue of 8
     - Fails ``drop queue overflow`` after 85 core cycles
   * - Drop-only write without the cycle before
     - Fails ``FIFO almost full``
   * - FIFO bound 4 entries, 3 entries
     - Passes, fails
   * - Pin bound 4 clk_fab edges, 3 edges
     - Passes, fails
   * - No waiting drop allowed
     - Fails

Results
-------

``signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants -j 8 --out build/revb/function``
on the working tree of 4ddc8eb::

   PASS  bench        18 of 18 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 266 s

The seeds of ``test=credits`` were run with the bench binary that each sign-off run built
(``obj/bench +verilator+seed+1 +test=credits +seed=N +period_ns=0.8889``), eight at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - f714ff2 (before)
     - 4ddc8eb (after)
   * - The twelve sign-off runs
     - 12 pass
     - 12 pass
   * - ``test=credits``, seeds 96, 109, 142, 273
     - ``drop queue overflow``
     - Pass
   * - ``test=credits``, seeds 1 to 300
     - 294 pass
     - 298 pass
   * - ``test=credits +seed=96``, lane 1 entries
     - stops
     - 568
   * - ``FIGURE credit_grant_ns``, most of 300 seeds
     - 14.83 ns (seed 152)
     - 14.83 ns (seed 152)
   * - Coverage, lines and branches
     - not run
     - 99.35 %, 97.86 %
   * - Mutants, all and control
     - not run
     - 26 of 30, 19 of 20

Seeds 70 and 236 fail before and after on ``packet 1764 left though its gap is still open`` and ``packet 1645
left though its gap is still open``, the testbench fault of row D14. The 294 seeds that pass both give the same
``credit_grant_ns`` before and after. The largest, 14.83 ns with seed 152, lies above 13.11 ns for the reason
that *Tunja-ERS interface*, section Lossless classes, gives, a unit's read that waits past 6 cycles after its
release, and it is the same before the fix.

The mutant survivors are 8, 28 and 92 of earlier releases and 20 and 26 in the drain's fallback choice, which
revision B's drain change adds. None lies in the credit engine's new logic.

What was not run
----------------

The fix was not synthesized or laid out here, so its timing at 0.8889 ns is not measured. The inputs of the
drop-only write are flops and the FIFO's almost-full flag, like those of the initial grant's write, and the
layout flow of revision B will time it. The gate-level runs were not made. The drop-return times were not measured apart
from the testbench's bound of 10 core cycles, which every passing run checks. The cycle model keeps the clocks at
their exact ratio, so a drift between them and a slower clk_fab are not covered.
