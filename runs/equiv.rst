Equivalence of the synthesized and placed netlists
==================================================

The RTL of commit 8e7cf75 was synthesized, floorplanned and placed with its
twelve scan chains stitched, in an empty build folder, and ``make equiv``
proved both netlists equal to the RTL. The comparison holds ``scan_en`` at 0,
leaves ``scan_in`` free and takes ``scan_out`` off both designs. All four
clocks are named. Registers are compared free, so the checker matches them by
what they compute, and the two designs must agree after a few settling cycles
from any common state. The eight SRAM macros are compared at their pins, and
the tap cells are left out.

================================ ======================= ======= ===========
Netlist                          Instances               Time    Result
================================ ======================= ======= ===========
``build/synth/ers.v``            52,849                  18 s    equivalent
``build/place/ers.v``, scan      64,119 (5,506 taps)     17 s    equivalent
================================ ======================= ======= ===========

The whole run, from RTL to both proofs, took 1 min 49 s on 8 threads. Each
proof has a wall budget of 240 s, so the step stays under 10 minutes in CI.
You run it after ``make place`` with ``make equiv``, which builds what is
missing and fails unless both proofs pass.

Cause of the earlier attempts
-----------------------------

The 31 registers without a partner in the first attempts are
``u_resequencer.record_held[127:97]``. The resequencer's state record is 128
bits wide, but its fields end at bit 96 (valid bit, expected number, held and
skip masks, eight tails of 9 bits). At commit 5e6973c nothing read the top 31
bits of ``record_held``, and synthesis removed them as unread. Nothing merged
them: the register policy that keeps names and constant registers still
removes registers that nothing reads. Since commit d78ab6b a late duplicate
writes its record back unchanged, which reads these bits, so they are kept.

A job that pairs registers one to one is the wrong tool against a reference
written from the RTL, because that reference gives its registers no names to
pair by. On the credit FIFO alone such a job stops at once with no pairing. On
the whole design it pairs registers by their behaviour in random runs, and
4,950 compare points then differ, starting at the credit pins. With free
registers the same netlists pass in under 20 s, including the first netlist of
5e6973c with its 31 removed bits. Synthesis needed no change.

========================== ================================ ========= ==============================
Job                        Netlist                          Time      Outcome
========================== ================================ ========= ==============================
free, from reset           synthesized, 5e6973c             9.8 min   no answer
paired                     synthesized, 5e6973c             2.9 min   no answer, 31 unpaired
paired, scan_en held       synthesized, f528149             4.0 min   no answer, 84 unpaired
free, settled              synthesized, 5e6973c             17 s      equivalent
free, settled              synthesized, 8e7cf75             18 s      equivalent
free, settled              placed with scan, 8e7cf75        17 s      equivalent
========================== ================================ ========= ==============================

A bad input
-----------

In copies of the synthesized and placed netlists of commit f528149, the gate
``_051118_`` (the AND of ``cfg_wready`` and ``cfg_wvalid`` in the AXI4-Lite
write handshake) was swapped for an OR. Both copies were found not equivalent
at ``cfg_wready``, after 134 s and 113 s, and the checker named the swapped
gate in the synthesized copy. ``make equiv`` on the placed copy stopped with
an error. ``make equiv-fault`` repeats this test on the current netlists. The
checker's lines are in ``tools/logs/equiv.txt``.

Not checked
-----------

- Glitches on clocks and resets, and the clock domain crossings, are left to
  the sign-off crossings check.
- Shift mode (``scan_en`` high) is not compared. The scan shift simulation
  covers the chains.
- Where the RTL reads past the end of an array, the netlist may give any
  value. At 8e7cf75 such reads are in ``u_link`` (the batch arrays of 20
  entries behind 5-bit pointers, and the item mask) and in ``u_egress`` (the
  FIFO of three units behind a 2-bit pointer).
- The routed netlist does not exist yet. Once routing joins the flow, its
  netlist should be added to the step.

Crossings of the placed netlist
-------------------------------

The sign-off crossings check ran on the placed DEF of 8e7cf75, through a copy
of ``signoff/ers.toml`` in the build folder whose ``files.def`` names it, since
no routed layout exists yet. ``clk_cfg`` and ``clk_core`` are declared related,
so their paths are left to timing. Every entry matches, and every entry passes.

=============================================== ============= ===== =========
Entry                                           Scheme        Mode  Crossings
=============================================== ============= ===== =========
``rst_core_n``, ``rst_cfg_n``, ``rst_fab_n``    reset         func  2 each
the three reset pins                            other         shift 6,211
FIFO pointers in Gray code                      synchroniser  func  8
FIFO storage                                    qualified     func  2,056
fab reset into core                             synchroniser  func  1
core reset into fab                             synchroniser  func  1
=============================================== ============= ===== =========

The check still fails on 5,605 unlisted crossings in functional mode, 4,500
from ``rst_core_n`` and 1,105 from ``rst_fab_n``, all through the reset select
described below.

Findings in the RTL
-------------------

- The top 31 bits of the resequencer record carry no field, yet
  ``record_held`` keeps 31 flip-flops for them to write them back.
- At 8e7cf75 ``u_resequencer.batch_content[22:21]`` is written but never read.
- Synthesis builds the reset select of ``ers_reset_sync`` with a consensus
  term, because the reset pins are asynchronous. In functional mode
  ``rst_core_n`` and ``rst_fab_n`` therefore keep a structural path to every
  register that their domain resets, although ``scan_mode`` blocks it
  logically. The crossings check counts 5,605 such paths at 8e7cf75.
