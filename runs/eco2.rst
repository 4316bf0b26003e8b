Release 1.3: functional ECO on release 1.2
==========================================

Release 1.3 makes ``rx_ready`` refuse a beat that would start a packet while the release queue lacks room for its
SOP (*Tunja-ERS plan*, section Room for an SOP at the pins). The change is ``eco/rtl2.patch``, placed by the ECO
stage of release 1.1 (``flow/eco1.tcl`` with ``ECO_SETTINGS=eco2``) on release 1.2's final database, and signed
off as the level ``ers_eco2``. This record gives the ECO runs that decided the released form, including the forms
that failed, and the timing of the released layout. Every layout figure comes from ``make THREADS=8 eco2-final``
on the working tree of commit 8302f48 and later with the patch named in each row.

Forms of the patch
------------------

The released form judges the room from this cycle's queue counts and selects between two compares with the
resequencer's registered copies of the batch flags. Each form below was synthesized, patched into release 1.2's
database and repaired in up to three rounds with 10 ps of setup margin and 1 ps of hold margin. Old cells keep
their masters and places.

.. list-table::
   :header-rows: 1
   :widths: 30 18 13 13 26

   * - Form
     - Patch
     - Setup before repair (ps)
     - Setup after repair (ps)
     - Outcome
   * - Both margins registered a cycle ahead
     - not placed
     -
     -
     - Cost a cycle of throughput in step 12 of the reorder program
   * - Room judged from ``batch_valid`` itself
     - not kept
     -
     - -352
     - ``batch_valid`` enables every queue entry and arrives late
   * - Released: compares selected by copies of the batch flags
     - 52 gates, 3 registers, 10 endpoints rewired
     - -86.2
     - +10.7
     - Placed; DEF ``8193a1a2...``
   * - Drain takes the next eligible class when none has a deficit plus quantum above 0 (row D10)
     - 121 gates, 17 endpoints rewired
     - -153.8
     - -79.1
     - The stage stops: ``u_drain.turn`` and ``select_class``, and ``rx_ready`` at -67.4
   * - The same, with the choice formed from the early eligible set
     - 123 gates, 17 endpoints rewired
     - -160.6
     - -41.2
     - The stage stops: ``u_drain.deficit[3]`` through old cells only
   * - Room counting the expiries in flight, as sums (row D2)
     - 76 gates
     - -518.3
     -
     - Stopped in its first round
   * - The same, as compares with constants
     - 90 gates
     - -503.9
     - -404.9
     - The stage stops: ``expiry_index`` and ``rx_ready``

Both drain forms pass all twelve runs of the release 1.3 testbench with 1,000 beats in and out per 1,000 cycles
in ``test=workload``. With the first of them the function checks passed coverage and mutants as well
(``signoff run signoff/ers_eco2.toml --only lock,design,bench,coverage,mutants -j 8``). The room form of row D2
passes eleven runs, ``test=workload`` failing on the drain as before, and a scratch copy of the review's directed
simulation showed no waiting SOP with it: with 16 entries in use the expiry was decided and the dropped SOP was
taken in the cycle after its transfer (drop credit 7 or 8 cycles after it), and with 17 in use no expiry was
decided.

The failed forms have the same cause. The ECO stage places the new cones among locked cells and repairs only
new cells and new buffers, and the new logic loads nets of the old netlist that were already close to the
clock. The second drain form misses on a path of old cells alone, from ``u_link.queue_active[3]`` to
``u_drain.deficit[3][4]``, where an old ``OAI21x1`` now drives 12.0 fF with a 191.8 ps slew. The room forms of
row D2 leave ``FAx1`` and ``AO331x2`` cells of the low-leakage flavor driving 9.9 to 26.7 fF with slews up to
288 ps, and the second and third rounds of repair touched no net. Each of these fixes needs the old cells of
the drain's round robin or of the expiry search to be sized again, which the frozen placement of the level does
not allow, so both stay open in ``signoff/pending``.

Released layout
---------------

::

   eco1: 95891 fill cells removed, 3 gates dead at the start
   eco1: 39 dead gates removed
   eco1: first route: 177 nets touched, 122 wires removed, 0 router violations
   eco1: before repair, worst setup -86.2 ps, worst hold 1.8 ps
   eco1: after round 1, worst setup 10.7 ps, worst hold 1.8 ps
   eco1: 12 chains of 1105 1106 1106 1106 1106 1107 1107 1106 1107 1106 1106 1106 flops
   eco1: 55 cells added, 39 removed, 0 resized, 0 moved; 135 nets rerouted and 55 new nets routed

The goals of ``signoff/ers_eco2.toml`` were set on the first form of the patch before its layout ran, and the
released form lies inside each of them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - Released layout
   * - Cells added
     - 260
     - 55
   * - Cells removed
     - 260
     - 39
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 650
     - 229 (sign-off's count; the stage counts 135 rerouted and 55 new)

Sign-off's timing groups on this layout (``signoff run signoff/ers_eco2.toml --only timing -j 4``) passed slack
(45 of 45 items), parasitics, electrical and corners, and its frozen check passed 7 of 7 items with the 39
removed gates and 3 added registers of ``signoff/ers_eco2_frozen.toml``. ``make eco2-paths`` times every path
through the 55 cells in one session with all three corners: the worst hold at FF is +23.47 ps (from
``u_ingress.expect_sop`` to a scan input) and the worst setup at SS +3.44 ps, from ``rx_eop`` through its hold
buffer and four ECO gates to ``rx_ready``. The view check of ``make eco2-handoff`` passed 84 of 84 items and gives
the setup of ``rx_eop`` at SS as 11.8 ps one corner at a time, the figure that *Tunja-ERS integration* uses.
``make eco2-equiv`` proved the synthesized netlist equal to the patched RTL.

Closing run
-----------

The closing run was made on a clean checkout of commit 66e0b9a placed beside the locked copy, with ``build/``
linked to a folder of its own. A first ``make THREADS=8 SIGNOFF_FLAGS="--release --record" signoff`` built all
four levels and their hand-off folders, and every sign-off run then stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``, so it was stopped. The four DEFs of
that build::

   fc81c551de31469204b93cd897aa94a236eda11a7e3a3f77120117b067103763  build/final/ers.def
   29be47645d4515f3a1e79d0dad79b231779ba97cb5fa8dda0ab33c1852f07afc  build/eco1/final/ers.def
   d36a4b5319cd2e5e644bcdac37c0df9ffaac69fffdb8d050b18e3788b18d6621  build/area/final/ers.def
   8193a1a2c0aa47af43c14fd77753dcb5b4b792a1e5f994bcb7e912cd6d74804e  build/eco2/final/ers.def

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in the same checkout then found every stage up to date and ran
sign-off and the own checks of the four levels, two at a time, in 74 minutes 32 seconds::

   SIGNOFF PASS ers_area: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS ers: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL ers_eco2 (not signed off): 23 passed; failed: power, ir, goals; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record
   SIGNOFF PASS ers_eco1: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: PASS   (each of the four layouts)

The figures of ``ers``, ``ers_eco1`` and ``ers_area`` equal their record in ``runs/signoff.csv``, and ``ers_eco2``'s
were written there. Its power and IR checks take their activity from ``test=workload`` on the final netlist, and
its throughput goals read that run's figures, so all three failed with it::

   power  run: the workload test=workload fails on the final netlist: BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle
   goals  bench_ingress_beats_per_kcycle: this run measured no figure bench_ingress_beats_per_kcycle
   goals  cells_added 55 (at most 260), cells_removed 39 (at most 260), cells_moved 0 (at most 0), nets_rerouted 229 (at most 650)

Commit 1d01339 lists those three items in ``signoff/pending`` with the rows of the same cause.
On that commit, in the same build, two runs of ``ers_eco2`` alone were made side by side::

   signoff run signoff/ers_eco2.toml -j 8 --out build/eco2/signoff_open
   SIGNOFF OPEN ers_eco2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, levels, faults

   signoff run signoff/ers_eco2.toml -j 7 --release --out build/eco2/signoff_release
   SIGNOFF FAIL ers_eco2 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, levels, faults

Every check that does not read ``test=workload`` passed, the record check among them. Release 1.3 is therefore not
signed off, and the release bars fail on exactly the open items. The release runs of the other three levels were
not repeated, since their layouts, configurations and figures are those of release 1.2's release run.

Open
----

* ``test=workload`` fails on the drain (row D10), so the bench check of ``ers_eco2`` fails and its coverage and
  mutant checks cannot run (``signoff/pending``).
* An SOP past the pins can still wait for the release queue after an expiry and a write-slot wait (rows D2 and
  D4, ``release_queue_wait``).
* The credit engine's drop queue can overflow (row D13, ``drop_queue_overflow``).
