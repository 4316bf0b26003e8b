Revision B drain hold
=====================

Revision B's drain chooses a class in every cycle. Where no class that may start a packet is ready, the fallback
moves the turn to the next of them in every cycle in which nothing starts. With two such classes the choice
alternates in step with ``write_bank``, and when their heads lie in opposite banks the selected head is in the bank
being written in every cycle, so nothing is read. Each visit only adds a quantum, and the stall lasts until a
deficit plus quantum is above 0. In ``test=workload +seed=33`` this cost one cycle (review row R8). With quanta
of 1 it cost thousands of cycles, and with quanta of 0 the packets never left.

``eco/rtl4.patch`` holds the turn, the selection and the spare and gives no quantum in a cycle in which the start
of the class that would start (the selected class, or the spare where the selected queue is empty) waits only for
the read slot of its head's bank. The class must still be eligible in that cycle, so a held choice is never older
than a fresh one, and a bucket that has just gone negative ends the hold. Where the spare is held, the empty
selection is dropped, so a queue that refills cannot start on the old choice. Charges still apply to the deficits.
A hold lasts at most two cycles in a row, since the held head is in the read bank in the next cycle.

The link manager claims the read slot from the drain's registers, which the hold keeps, so its claim and the
drain's read still agree. The assertions of the drain and the link manager fired in no run of the mend, in the
simulator or in Verilator's bench as sign-off builds it, which runs them (``test=shift`` stops on one in release
2.0's RTL).

Runs
----

Every run was made on commit 3edb205, on the bench that the bench check builds, after ``make revb-sources`` for
the mend and ``make revb-sources REVB_RTL_PATCH=eco/rtl3.patch`` for release 2.0's RTL. ``test=quanta`` is
described in the verification plan (Revision B, New cases).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Run
     - Release 2.0, ``eco/rtl3.patch``
     - Mend, ``eco/rtl4.patch`` after it
   * - ``test=quanta +seed=1``
     - fails at core cycle 6851, ``tx idle for 2616 cycles with tx_ready 1 and packets to send``
     - pass, no idle cycle in six trials
   * - ``test=quanta``, seeds 2 to 5
     - fail, 2,577 to 7,187 idle cycles in the first trial
     - pass
   * - ``test=shaping,quanta``
     - fails in ``test=quanta``, 3,799 idle cycles
     - pass
   * - ``test=workload +seed=33``
     - fails, 999.8 egress beats per 1,000 cycles
     - pass, 1,000.0 each way
   * - Bench check, ``--only design,bench``
     - PASS, 18 of 18 items
     - PASS, 18 of 18 items
   * - ``make revb-transfers``, the twelve runs
     - not run
     - PASS, transfers alike and BENCH PASS in both simulators
   * - Extra bench of ``signoff/ers_revb.toml`` (admission loop checks bound in), ``test=admission`` and
       ``test=workload`` in the simulator
     - not run
     - pass, transfers alike with Verilator's bench
   * - ``make revb-sweep``
     - not run (98 of 100 workload seeds in *Revision B testbench*)
     - credits 300 of 300, workload 99 of 100, seed 31 failing

With ``+max_errors=20`` on release 2.0's RTL, seed 1 gave these trials::

   [6851] 8 packets out in 3282 cycles, tx idle with tx_ready 1 for 2616 cycles, 0 still waiting
   [31246] 1 packets out in 20000 cycles, tx idle with tx_ready 1 for 19912 cycles, 5 still waiting
   [54549] 1 packets out in 20000 cycles, tx idle with tx_ready 1 for 19922 cycles, 5 still waiting
   [77844] 3 packets out in 20000 cycles, tx idle with tx_ready 1 for 19821 cycles, 3 still waiting

On the mend the six trials of seed 1 drained in 578, 666, 594, 340, 431 and 369 cycles. Seed 31 of
``test=workload`` still fails on the testbench's traffic, as on every release. ``test=quanta +seed=1`` and
``test=shaping,quanta`` gave the same transfer logs in Verilator and in the simulator (16,452 and 75,662
transfers).

Timing
------

The hold is an AND of ``in_packet``, the claim credit, an eligible bit selected by the chosen class and a bank
compare on the chosen head. It is formed from the same signals as the read enable, beside the round robin's
arithmetic, and meets the turn, selection, spare and deficit registers at their last mux, one gate level more.
Synthesis of the mend and of release 2.0's RTL, timed at SS with ideal clocks, no wires and no uncertainty, gave
these slacks on the drain's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Release 2.0
     - Mend
   * - ``deficit``
     - 70.5 ps
     - 65.4 ps
   * - ``spare_class``
     - 84.9 ps
     - 60.9 ps
   * - ``spare_valid``
     - 76.7 ps
     - 67.5 ps
   * - ``turn``
     - 93.9 ps
     - 118.1 ps
   * - ``select_class``
     - 95.6 ps
     - 118.1 ps
   * - ``select_valid``
     - 455.2 ps
     - 308.1 ps
   * - Cells, area
     - 44,420, 20,493.1 um2
     - 44,499, 20,498.1 um2

Every worst path still starts at a deficit register. The hold's own path from the link memory's output reaches
``select_valid`` with 308 ps to spare. The drain's worst register slack falls by 9.6 ps, from 70.5 to 60.9 ps,
against the 25 ps that the routed layout kept at SS.

What was not run
----------------

The level was not laid out again with the mend, so there is no routed timing, gate-level run or sign-off of it.
The sweep was not run in the simulator.
