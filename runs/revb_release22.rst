Revision B, release 2.2
=======================

Release 2.2 is commit 32d638b. It keeps every RTL check off from shift mode until its domain has been reset
(``eco/rtl5.patch``, commit 2fb8986) and adds ``test=shift_exit`` to the testbench (``eco/tb5.patch``, commit
32d638b). Only the checks read the new flags and synthesis removes them, so revision B's synthesized netlist,
layout and views are release 2.1's (``runs/revb_release21.rst``).

Fault and mend
--------------

Release 2.1 disabled the checks while ``scan_mode`` was 1. The interface defines functional behaviour after shift
mode only once all three resets have been asserted together (*Tunja-ERS interface*, Clocks, resets and scan), and
the resets may follow the exit from shift mode while the functional clocks run. From the edge at which
``scan_mode`` returns to 0 until the domain's reset is asserted, a functional clock edge read the state that shift
mode left as if it were functional state, and nothing disabled the checks. Leaving shift mode with ``clk_core`` at
1 and ``scan_clk`` at 0 makes the core clock mux rise, and at that edge the ingress check ``rx beat flags disagree
with the length of its packet`` fired.

Each of the nine modules that hold checks now has a flag that a clock edge with ``scan_mode`` at 1 sets and an
edge with the domain's reset at 1 and ``scan_mode`` at 0 clears: the core reset in the admission, drain, egress,
free list, ingress, link, resequencer and credit engine modules, ``core_clear`` for the credit FIFO's write side
and the fab reset for its read side. The flag joins ``scan_mode`` in the disable of every concurrent assertion
(23) and the condition of the immediate checks of the credit engine and the credit FIFO (three assertions in two
blocks). The cfg domain
holds no check.

Test
----

``test=shift_exit`` runs two trials. Each runs traffic with ``tx_ready`` stalls, stops the functional clocks high
while a packet is part sent with ``rx_valid`` and ``rx_ready`` at 1, and shifts random ``scan_in`` with
``scan_mode`` and ``scan_en`` at 1 until the RTL has taken as many beats as the packet had left and shows
``rx_ready`` at 1 (at most 400 ``scan_clk`` cycles). ``scan_en`` falls, ``scan_mode`` falls 2 ns later with
``clk_core`` and ``clk_fab`` at 1 and ``scan_clk`` at 0, and all three resets are asserted 2 ns after that. The
block must then come up again and, after the last trial, carry 2,000 cycles of traffic with credits at rest. It
runs after ``test=shift`` in the sign-off run ``+test=axi,passthrough,shift,shift_exit``
(``doc/verification.rst``).

Release 2.1's RTL (``make revb-sources REVB_RTL_PATCH="eco/rtl3.patch eco/rtl4.patch"``) against the mend, both
under the testbench of 32d638b:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Run
     - Release 2.1's RTL
     - Release 2.2's RTL
   * - ``+test=shift_exit``, seeds 1 to 24, Verilator 5.046 with the options of sign-off's bench build but
       ``-O0`` and a finer split of the C++, for a shorter build
     - FAIL, 24 of 24, each at the exit edge of its first trial: ``Assertion failed in ers_tb.dut.u_ingress: rx
       beat flags disagree with the length of its packet``
     - PASS, 24 of 24
   * - ``+test=shift_exit``, seed 1, in the simulator (four states, which goes on after ``$error``)
     - FAIL, exit 1: the same assertion at the exit edge of both trials
     - PASS, exit 0
   * - ``+test=axi,passthrough,shift,shift_exit``, same Verilator build
     - FAIL, the same assertion in the first trial
     - PASS
   * - The twelve sign-off runs, same Verilator build
     - not run
     - PASS, 12 of 12

The test's first draft failed on the mend too, on the testbench's own checks: seed 1 on ``pt_out_data`` and
seeds 2 and 3 on a credit entry at the first ``clk_fab`` edge after the clocks ran again, which sample what the
exit edge loaded, and seed 6 on a grant for a packet that stayed queued across the resets and went out on
credits of the old epoch. Seeds 4, 7 and 8 also failed and were not read. The test now drops the queued packets
before the resets and the ``cr_`` and pass-through checks skip that one edge.

Netlist and equivalence
-----------------------

``make revb-synth`` on the mended RTL wrote a netlist byte for byte equal to release 2.1's (SHA-256
d2b55c97e049e99ea8ca9e8fb4b0deda4e4bec9e0e6db4b28227bb484b3b92a1), in a build folder of its own and again in the
clean checkout below, so no layout stage had new inputs. The equivalence job (``make revb-equiv``) proves that
netlist equal to the mended RTL (exit 0 after 11 s). The same job on release 2.1's routed netlist
(``REVB_EQUIV_NETLISTS`` with ``final=`` that netlist) ended with exit 2 after 223 s of its 240 s budget, no
relation found between the registers, which is not a proof. The routed netlist rests on sign-off's checks of the
closing run below: ``rtl`` compares it with the mended RTL register by register, and ``equiv`` with the
synthesized netlist.

Closing run
-----------

The closing run was made on a clean checkout of 32d638b placed beside the locked copy, with ``build/`` linked to
a folder of its own, by ``make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff``: release 1.2's layout, which the
frozen check reads, revision B's layout from synthesis, its hand-off folder and view check, sign-off of
``ers_revb``, the own checks and the hold correlation. It took 51 minutes. Synthesis gave the netlist above,
release 1.2's DEF rebuilt byte for byte (d36a4b53...6621), and revision B's DEF is release 2.1's
(da23a61edb811725ed3d8bde639e8e4cbdc4881fb27d9db5ac4f95ebcd43e3c6). Sign-off wrote the level's figures to
``runs/signoff.csv`` under ``--record``, where they equal release 2.1's, so the file did not change. The view
check passed 84 of 84 items and ``views/revb/`` equals the hand-off folder. Excerpt of the log::

   PASS  equiv        6 of 6 items passed, 496 s
   PASS  bench        18 of 18 items passed, 765 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  rtl          7 of 7 items passed, 1467 s
           note: compared only with scan_en = 0
           note: not a full proof: 88 of 42148 compare points rest on 20000 random cycles (u_link.u_link1.g_256x32.u_ram/addr_in[0], ...
   PASS  mutants      2 of 2 items passed, 1615 s
           note: survivor 9 (all): ers_reset_sync.sv:31: u_admission.scan_mode stuck at 0 at pin A of u_core_reset_sync.u_select
           note: survivor 29 (all): ers_resequencer.sv:612: '~gap_pending[index]' stuck at 0, in the logic of u_resequencer.gap_age
           note: survivor 92 (control): ers_credit.sv:486: 'sweep_word == WORD_BITS'(WORDS - 1)' inverted, in the logic of u_credit.state
           note: survivor 96 (control): ers_drain.sv:137: 'unit_sent & unit_ending' stuck at 0 in '(credit_count != '0) | (unit_sent & unit_ending)', in the logic of u_drain.credit_ok
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ers_revb: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: PASS
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

The run's figures are release 2.1's: setup func +48.8, +169.5 and +217.0 ps at SS, TT and FF, hold func +7.8,
+8.0 and +1.5 ps, hold shift +7.8, +8.0 and +3.4 ps, 53,248 placed cells, 95.7 mW at TT and 2.05% of static IR
drop. The bench check passed 18 of 18 items with ``test=shift_exit`` in the AXI4-Lite run, coverage reached
99.5% of lines and 98.2% of branches, the gate-level runs passed 24 of 24, from three random starts and all ones
on the synthesized and the routed netlist, and the mutant check caught 28 of 30 and 18 of 20 in control. The
survivors are release 2.1's; the line of survivor 29 moved with the flag added above it. ``rtl`` compares only
with ``scan_en`` at 0, and 88 of its 42,148 compare points rest on random cycles rather than a proof, as its note
says.

Release run
-----------

The same checkout was then brought to commit 927b6c2, whose changes after 32d638b are records and documents
only, and ``make THREADS=8 SIGNOFF_FLAGS=--release revb-signoff`` rebuilt nothing and ran sign-off under the
release bars, comparing the figures recorded above. It took 28 minutes::

   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ers_revb: 31 passed; not applicable: antenna, levels, faults
   own-checks: PASS
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

Both simulators
---------------

``make THREADS=4 revb-transfers`` with ``REVB_BENCH`` naming the bench that the closing run built, on the sources
of 32d638b, found every transfer at the pins alike in Verilator and the simulator in all twelve runs, 29,525 of
them in ``+test=axi,passthrough,shift,shift_exit``, with BENCH PASS in both.

CI
--

``.ci/run`` on a fresh clone of 927b6c2, with an empty ``HOME`` and a Debian Python first on ``PATH``, passed in
10 minutes 41 seconds (``make ci``, three chains, with ``+test=axi,passthrough,shift,shift_exit`` in revision B's
function checks).
