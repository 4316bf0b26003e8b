Release 1.1: functional ECO on release 1.0
===========================================

Release 1.0 left three functional items open: a freed unit could wait up to 9 clk_core cycles for the credit
FIFO while the initial grants were sent, against the 8 that sized the buffer (row F10 of the design review); a
resync discarded by a core or fab reset on its way to ``cr_`` made the next resync repeat the epoch that the
sources held (row F12); and ``test=workload`` read 994.8 egress beats per 1,000 cycles in the simulator. Row F11,
an AXI write that meets the cfg reset, was fixed in release 1.0 without a bench case. Release 1.1 fixes them as
a functional ECO on the routed database of release 1.0, and is signed off as the level ``ers_eco1``.

The figures below come from the closing run, ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` on a clean
checkout of commit 439217c placed beside the locked copy, unless a line names another run.

Cause and patch
---------------

*F10.* The credit memory is single-ported, so the engine does one read-modify-write every two cycles, and a
drain at full rate of one-unit packets from alternating VCs frees a unit every second cycle. Each initial grant
took one of those slots. In ``eco/rtl.patch`` the resync window, in which no grant is sent, sweeps every credit
word with the records of a fresh grant, and each initial grant is then an entry of its own, written without a
memory access in a cycle in which the pipeline writes nothing, 4 or 5 cycles after the one before. The FIFO takes
at most three entries in four clk_core cycles against a read rate of one per clk_fab cycle. The RTL assertion of
the freed-unit bound is 8 cycles with no exception, and a new one holds the initial grants to 5 cycles apart.

*F12.* A clk_fab register beside the pins keeps the complement of the epoch of the last resync that reached
``cr_``, and only the three resets together clear it. The engine takes it through a two-flop synchronizer as the
epoch of the next resync, and waits for the buffer to hold no unit of that epoch. The cfg reset reaches clk_fab
through a synchronizer of its own for the three-reset clear. ``constraints/ers_eco1_func.sdc`` bounds both new
crossings.

*Simulator throughput.* The cause was a race in the testbench at clk_core edges: the source, the sink and the
traffic generator drew from one random generator, and the window read the beat counters at the edge where the
monitors add to them, in an order that each simulator chooses. ``eco/tb.patch`` fixes it there, with a check
that no other process draws from the source's generator at an edge. No RTL change was needed.

The specification changed first (commit 28b5093) and was reviewed from the requirements and the changed
documents alone, which corrected it before the RTL was written (rows E1 to E8 of the design review). The
credit protocol model carries the new epoch rule and an assertion at the source that a resync never repeats its
epoch; the release 1.0 rule fails it after 155 states (*Tunja-ERS protocol models*).

Bench cases on both RTLs
------------------------

Verilator, the patched bench (``eco/tb.patch``) on release 1.0's RTL and on the patched RTL. Every run of the
patched bench stops on release 1.0's RTL at start-up, because that RTL writes initial grants two cycles apart.
The rows below for release 1.0 were run with that one check turned off in a scratch copy.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Case
     - Release 1.0 RTL
     - Patched RTL
   * - F10, ``test=resets``
     - FAIL: RTL assertion ``freed-unit queue overflow``; in the simulator ``grant for VC 8 (src 1 cls 2)
       later than the bound after its unit left tx``
     - PASS: 192 initial grants under the drain, at most 5.00 ns apart
   * - F12, ``test=resets``
     - FAIL: ``resync repeats epoch`` in each sweep, ``first resync after a full reset with epoch 1``
     - PASS: 42 trials with a second reset in each clk_fab cycle around the first resync
   * - F11, ``test=axi``
     - PASS (fixed in release 1.0); FAIL with the cfg unit before that fix: ``write with AW and W at the
       edge of the cfg reset left 0x000004c9 in 0x124, expected 0x0000fb36``
     - PASS
   * - Workload race, every run
     - FAIL at core cycle 0 in both simulators (release 1.0 bench): another process draws from the source's
       generator
     - PASS, 1,000 ingress and 1,000 egress beats per 1,000 cycles in both simulators

Release 1.0 rebuilt
-------------------

The closing run rebuilt release 1.0 from the released RTL and scripts. Its DEF is byte for byte that of the
release run::

   fc81c551de31469204b93cd897aa94a236eda11a7e3a3f77120117b067103763  build/final/ers.def

ECO stage
---------

``make eco1-patch`` (``scripts/eco_patch.py``) compares the netlists of both syntheses endpoint by endpoint.
Endpoints whose cones differ in structure are proved equal with ABC, and only unproved ones count as changed.
The new cones reuse nets of the start database wherever ABC proves them equal.

.. code-block:: text

   endpoints compared         28916
     proved equal by ABC      6478
   endpoints changed or new   556      (macro 51, register 505, 320 of them credit FIFO storage bits)
   endpoints rewired          551
   cells added                1051
   database nets read         681
   registers added            5        (u_cfg_reset_to_fab, u_credit_fifo.next_epoch, u_next_epoch_sync)
   registers removed          3        (u_credit.capture_init, grant_init, epoch_cleared)

``make eco1-layout`` (``flow/eco1.tcl``) applied it to release 1.0's final database: fill removed, 1,051 cells
created and 551 pins rewired, the new registers stitched into the chain of the nearest flop of their clock and
clocked from its leaf, 973 dead gates removed, the new cells placed with every start cell locked, the touched
nets rerouted with no router violation, and setup repaired from -158.7 ps to +15.1 ps in one round with the
start cells held. ``make eco1-final`` then ran the released final stage unchanged.

The frozen check of sign-off compares the final layout with release 1.0's final DEF. Its figures against the
targets of ``signoff/ers_eco1.toml``, which were set from the patch's size before the layout stage:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Target
     - Measured
     - Result
   * - ``cells_added``
     - 1,162 at most
     - 1,065
     - met
   * - ``cells_removed``
     - 1,162 at most
     - 976
     - met
   * - ``cells_moved``
     - 0
     - 0
     - met
   * - ``nets_rerouted``
     - 3,425 at most
     - 3,058
     - met
   * - ``cells_resized``
     - no target
     - 0
     -

The scan chains hold 1,104 to 1,109 flops. The ECO's 1,065 cells stand in the north band beside the credit
memory (``runs/ers_eco1_route.png``, in red).

Timing against release 1.0
--------------------------

Worst slack of sign-off's timing, in ps, on its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and check
     - Corner
     - Release 1.0
     - Release 1.1
     - Change
   * - func setup
     - SS / TT / FF
     - 44.5 / 167.5 / 209.9
     - 26.8 / 167.7 / 210.1
     - -17.6 / +0.2 / +0.2
   * - func hold
     - SS / TT / FF
     - 24.3 / 13.4 / 4.0
     - 24.1 / 12.5 / 3.4
     - -0.2 / -0.9 / -0.7
   * - shift setup
     - SS / TT / FF
     - 4,530.1 / 4,801.8 / 4,840.9
     - 4,530.4 / 4,799.3 / 4,838.8
     - +0.3 / -2.5 / -2.1
   * - shift hold
     - SS / TT / FF
     - 18.9 / 12.0 / 4.4
     - 19.6 / 13.4 / 4.4
     - +0.7 / +1.4 / 0.0

The worst setup path at SS now runs from ``u_credit.free_units_clamped[4]`` through the lossy grant's share and
the new initial-grant multiplexer into ``u_credit_fifo.storage[6][22]``.

Sign-off
--------

The closing run took 83 minutes. ``make signoff`` built both layouts and both hand-off folders (each view check
84 of 84), then ran sign-off and the own checks on each level. With the locked copy beside the checkout, the lock
check ran at both levels. ``--record`` wrote both levels' figures to ``runs/signoff.csv``, so the record check
compared nothing.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  crossings    12 of 12 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  corners      11 of 11 items passed, 389 s
   PASS  slack        45 of 45 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  bench        18 of 18 items passed, 597 s
   PASS  routing      5 of 5 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 975 s
   PASS  rtl          7 of 7 items passed, 1095 s
   PASS  power        6 of 6 items passed, 1147 s
   PASS  macros       19 of 19 items passed, 1160 s
   PASS  gatesim      24 of 24 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1657 s
   PASS  clocks       16 of 16 items passed, 2053 s
   PASS  exceptions   3 of 3 items passed, 2053 s
   PASS  constrained  19 of 19 items passed, 2053 s
   PASS  sdc          23 of 23 items passed, 2055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ers: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  frozen       7 of 7 items passed, 223 s
   PASS  crossings    14 of 14 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  slack        45 of 45 items passed, 291 s
   PASS  corners      11 of 11 items passed, 294 s
   PASS  bench        18 of 18 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 942 s
   PASS  power        6 of 6 items passed, 1060 s
   PASS  routing      5 of 5 items passed, 1111 s
   PASS  rtl          7 of 7 items passed, 1230 s
   PASS  macros       19 of 19 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1821 s
   PASS  exceptions   3 of 3 items passed, 1909 s
   PASS  clocks       16 of 16 items passed, 1909 s
   PASS  constrained  19 of 19 items passed, 1909 s
   PASS  sdc          23 of 23 items passed, 1911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ers_eco1: 30 passed; not applicable: antenna, levels, faults, record

The mutant survivors of ``ers_eco1`` are 8, 26 and 30, as in release 1.0, and 92, the end of the zero sweep
after a core reset, which the window's sweep makes unobservable (*Tunja-ERS verification*, section Coverage and
mutants).

Own checks on the ECO layout
----------------------------

``make own-checks`` passed all five on both layouts. On the ECO layout, at SS on extracted wires:

* Clock report, 29 checks: clk_core 309.3 ps of insertion and 63.8 ps of skew, clk_cfg 302.5 ps and 23.0 ps,
  clk_fab 273.2 ps and 22.4 ps, the clk_core and clk_cfg registers within 60.2 ps of each other, scan_clk 330.1
  ps with a 63.8 ps spread. Release 1.0 had 308.8, 63.9, 300.8, 21.9, 272.5, 22.9, 60.2, 329.6 and 63.9 ps.
* Hold buffers: 4,180 buffers of 265.7 um2, the count of release 1.0, are 2.80% of the 9,476.9 um2 of standard
  cells, against the budget of 10%.
* SLVT share: 4,785 of 60,688 cells, 7.9%.
* Scan shift simulation: 13,271 scan flops on 12 chains of 1,104 to 1,109 flops, with the lockup latches of
  release 1.0, shifted through every chain.
* Four-state reset simulation: no control output of the 26 watched is unknown after reset.

Hold buffers by cause, ``make hold-buffer-report`` on the ECO layout:

.. code-block:: text

                             func SS        func TT        func FF       shift SS       shift TT       shift FF     all scenes
                       count     um2  count     um2  count     um2  count     um2  count     um2  count     um2  count     um2
   macro pins              0     0.0      0     0.0     50     3.7      0     0.0      0     0.0     50     3.7    213    13.2
   pass-through bus      436    29.0    611    43.1    750    53.3    432    28.7    527    36.9    628    44.4    807    56.6
   core-to-cfg             0     0.0      0     0.0      0     0.0      0     0.0      0     0.0      0     0.0     13     0.8
   scan                   15     1.0    163    11.8    376    24.6     27     1.9    174    12.5    387    25.3   2198   131.2
   other ports           326    25.1    311    24.0    326    25.1    353    27.0    328    25.2    312    24.0    408    30.7
   other                   0     0.0     82     5.6    220    14.4      6     0.4     88     6.0    226    14.8    541    33.3
   needed                777    55.2   1167    84.5   1722   120.9    818    58.0   1117    80.6   1603   112.2   1770   124.4
   needed below 8 ps    1018    74.0   1643   116.4   2519   168.4   1050    76.2   1661   117.6   2540   169.9   2541   169.9
   needed in no scene                                                                                             2410   141.3
   total                                                                                                          4180   265.7


Release run
-----------

``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` then ran on a clean checkout of commit 1149196, placed beside
the locked copy, whose build inputs are those of 439217c. It took 83 minutes and rebuilt both layouts byte for
byte (release 1.0's DEF fc81c551…, release 1.1's DEF 29be4764…). Under the release bars, which leave nothing open,
sign-off gave SIGNOFF PASS at both levels, and the record check compared every main figure with
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ers: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ers_eco1: 31 passed; not applicable: antenna, levels, faults

``make own-checks`` passed on both layouts again.

What was not run
----------------

The closing run wrote the first figures of ``ers_eco1``, so its record check compared nothing there; the
release run compared them. ``.ci/run`` on a clone of commit f1fffa4, with an empty home
folder, failed after 21 minutes in its last step, the early constraint check of ``ers_eco1``: that check runs on
the synthesized netlist, where the scan outputs are tied low, so the scan-out bound matches no path there. With
that item listed in ``signoff/pending``, ``make ci`` then passed in the same clone in 14 minutes. The clone had
no locked copy beside it, so its lock checks compared nothing. The routed netlists of both releases were proved equal to their synthesized netlists by sign-off's equiv
check only.
