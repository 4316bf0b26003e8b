Revision B, release 2.1
=======================

Release 2.1 is commit dc64fc7. It mends four faults of release 2.0's RTL in ``eco/rtl4.patch``, adds a test of
each to the testbench in ``eco/tb4.patch``, and lays the level ``ers_revb`` out anew from synthesis on release
1.2's outline and pins with revision B's unchanged flow settings. Release 2.0 (306334a) keeps its own record
(``runs/revb_release.rst``).

Faults and mends
----------------

Drain stall in step with the write bank. With no class ready, the fallback moved the turn, the choice and the
spare in every cycle. The buffer's write bank alternates every cycle, so with two classes whose heads lay in
opposite banks the chosen head was in the bank being written in every cycle and nothing was read. With quanta of
1 this lasted thousands of cycles, and with quanta of 0 it never ended. The drain now holds its choice, turn and
spare and adds no quantum in a cycle in which the start waits only for its bank's read slot and the class may
still start a packet (``runs/revb_drain.rst``).

Lost gap tick. In the resequencer's age registers a record write took priority over the tick, and a write that
neither restarted the age nor made the gap newly pending dropped the tick of its cycle. A packet of the VC whose
record write met a tick delayed the expiry by one GAP_TIMEOUT. The write branch now advances the age on a tick.
The expiry-wait branch clears the age on purpose, and the expiry's own write always restarts it.

RTL checks in shift mode. The RTL assertions were disabled only by their domain's reset, and in shift mode the
scan clock drives every domain with functional inputs, so the ingress check fired at the first shift edge.
``scan_mode`` now reaches the nine modules that hold checks, every concurrent assertion is disabled while it is
1, and the immediate checks of the credit FIFO and the credit engine are skipped. The synthesized netlist uses
``scan_mode`` only at the clock muxes and reset synchronizers, as before.

Epoch of the next resync. ``next_epoch`` was loaded from the FIFO's head under ``pin_clear``, which holds the
unretimed fab reset, so a fab reset near the edge at which a resync reached the pins could change it without a
resync at the pins, or leave it while one showed. It now takes the complement of ``cr_epoch`` one edge after
``cr_resync`` is 1, and ``cr_epoch`` is cleared from flops alone, so a resync never shows an epoch it was not
written with. The same use of an unretimed reset was found in the credit engine, where ``slot_free`` holds the
core reset and steered ``current_epoch``. The epoch now opens on the same terms without that reset.

Tests
-----

Each new test on release 2.0's RTL (``make revb-sources REVB_RTL_PATCH=eco/rtl3.patch``) and on release 2.1's,
with the bench that sign-off builds, on commit 8f99630 (the RTL and testbench of dc64fc7):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Release 2.0's RTL
     - Release 2.1's RTL
   * - ``+test=shaping,quanta``
     - FAIL, ``tx idle for 3799 cycles with tx_ready 1 and packets to send``
     - PASS
   * - ``+test=reorder,gap +seed=1,1``
     - FAIL, ``expiry 406 cycles after the EOP that started the age, outside 200 to 316``
     - PASS, every expiry 306 cycles after it
   * - ``+test=axi,passthrough,shift``
     - FAIL, ``Assertion failed in ers_tb.dut.u_ingress: rx beat flags disagree with the length of its packet``
     - PASS
   * - ``make test-epoch-reset``, gate run
     - FAIL, 63 of 2,000 trials at leads of 134 to 175 ps before the clk_fab edge: ``next_epoch`` moves
       without a resync at the pins and the next two resyncs repeat an epoch
     - PASS, 0 of 2,000
   * - Bench check, the twelve runs (``make revb-bench``)
     - FAIL, 15 of 18 items, the three runs above
     - PASS, 18 of 18

The RTL run of ``make test-epoch-reset`` passes on both, because a zero-delay simulation cannot split the reset.
The mend of ``current_epoch`` has no test of its own for the same reason, and only the whole-block runs above
and sign-off's equivalence and gate-level runs exercise it. On release 2.1's RTL ``make revb-sweep`` passes 300
of 300 seeds of ``test=credits`` and 99 of 100 of ``test=workload`` (seed 31 fails on the testbench's traffic,
as on every release), and ``make revb-transfers`` finds the transfer logs of all twelve runs alike in Verilator
and the simulator.

Layout
------

``make THREADS=8 revb-final`` on commit 8f99630, with revision B's settings unchanged:

============================== ============================ ============================
Figure                         Release 2.0                  Release 2.1
============================== ============================ ============================
Setup at global route          see ``runs/revb_layout.rst`` +43.3 ps
Setup and hold, last ECO pass  see ``runs/revb_layout.rst`` +48.6 ps, +2.1 ps
Hold buffers                   1,540                        1,825
Clock tree cells               516                          426
Port buffers                   459                          493
QN inverters                   4,825                        5,001
Remaining logic                44,596                       45,503
Placed cells                   51,936                       53,248
============================== ============================ ============================

The remaining logic grows by 907 cells, most of them the age increment that every used gap record now takes on a
write. The DEF's SHA-256 is da23a61edb811725ed3d8bde639e8e4cbdc4881fb27d9db5ac4f95ebcd43e3c6, the same in the
working build and in the clean checkout below.

Closing run
-----------

The closing run was made on a clean checkout of dc64fc7 placed beside the locked copy, with ``build/`` linked to
a folder of its own, by ``make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff``: release 1.2's layout, which the
frozen check reads, revision B's layout, its hand-off folder, sign-off of ``ers_revb``, the own checks and the
hold correlation. It took 53 minutes. Sign-off wrote the level's figures to ``runs/signoff.csv`` under
``--record`` and so did not compare them, and the run was not made under ``--release``. Release 1.2's DEF rebuilt
byte for byte (d36a4b53...6621).

::

   PASS  bench        18 of 18 items passed, 962 s
   PASS  coverage     3 of 3 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 1710 s
           note: survivor 9 (all): ers_reset_sync.sv:31: u_admission.scan_mode stuck at 0 at pin A of u_core_reset_sync.u_select
           note: survivor 29 (all): ers_resequencer.sv:599: '~gap_pending[index]' stuck at 0, in the logic of u_resequencer.gap_age
           note: survivor 92 (control): ers_credit.sv:486: 'sweep_word == WORD_BITS'(WORDS - 1)' inverted, in the logic of u_credit.state
           note: survivor 96 (control): ers_drain.sv:137: 'unit_sent & unit_ending' stuck at 0 in '(credit_count != '0) | (unit_sent & unit_ending)', in the logic of u_drain.credit_ok
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ers_revb: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: PASS
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0 (``runs/revb_release.rst``)
     - Release 2.1
   * - Setup, func, SS / TT / FF
     - +25.0, +162.4, +215.2 ps
     - +48.8, +169.5, +217.0 ps
   * - Hold, func, SS / TT / FF
     - +18.4, +8.3, +1.4 ps
     - +7.8, +8.0, +1.5 ps
   * - Hold, shift, SS / TT / FF
     - +13.4, +8.2, +3.3 ps
     - +7.8, +8.0, +3.4 ps
   * - Skew at SS, clk_core, clk_cfg, clk_fab, scan_clk
     - 55.1, 22.1, 10.0, 55.1 ps
     - 43.2, 26.2, 19.1, 46.6 ps
   * - Insertion at SS, same order
     - 282.3, 270.8, 238.3, 299.6 ps
     - 286.7, 289.9, 268.0, 307.6 ps
   * - Hold buffers
     - 1,540, 111.9 um2, 1.27%, 51 needed in no scene
     - 1,825, 132.6 um2, 1.48%, 52 needed in no scene
   * - SLVT share
     - 5.4%
     - 9.5%
   * - Power at TT, static IR drop
     - 95.7 mW, 2.06%
     - 95.7 mW, 2.05%
   * - Coverage, lines and branches
     - 99.4%, 97.9%
     - 99.5%, 98.1%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Hold correlation
     - FAIL by 0.07 ps at TT
     - PASS

Survivors 9, 29 and 92 are those of the earlier releases under the numbers of this draw. Survivor 96 was not
among release 2.0's survivors: without the credit of a unit whose last beat leaves in the same cycle, the drain
reads one cycle later when four units are out, and no run's throughput or order check sees that within the
read-ahead of four units. It still needs a better test, and the README lists it. Release 2.0's survivors 20 and
26, in the drain's fallback, are not among the survivors of this draw.

Release run
-----------

The same checkout was then brought to commit 0bc8702, whose changes after dc64fc7 are records, documents and CI
only, and ``make THREADS=8 SIGNOFF_FLAGS=--release revb-signoff`` rebuilt nothing and ran sign-off under the
release bars, comparing the figures recorded above. It took 27 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ers_revb: 31 passed; not applicable: antenna, levels, faults
   own-checks: PASS
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

Not run in this checkout: the other four levels' sign-off, CI (run on a fresh clone of de17e4d, 12 minutes,
passing), and the sweep and the transfer comparison (made in the working build on 8f99630, above).
