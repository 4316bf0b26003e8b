Release 1.2: area recovery
==========================

Release 1.1 placed 60,688 cells against the specification's 50,000. Release 1.2 lays release 1.1's function
out anew from synthesis as the level ``ers_area``, with the recovery of ``plan.rst`` (Area-recovered
implementation), and its target is at most 54,000 placed cells. Each run below decided something. The layout
figures come from ``make area-placed-cells`` and the stage reports, and the timing from sign-off unless a line
says otherwise.

First layout
------------

The first layout took release 1.1's flow with synthesis at high effort, the flop polarity step (1,885 flops,
1,891 cells), no buffer on output ports, hold repaired only on the global routes and on the extracted routes
with a margin of 3 ps, and the trim stage with a margin of 3 ps in every scene. It placed 54,652 cells. A run of
sign-off's timing and electrical checks (``--only timing``) on it failed three ways:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst u_cfg_clock_mux.u_select/A 0.3512 ns (at most 0.32)
   fail port_buffers: 535 ports meet logic with no buffer or pad between: cfg_rdata[11], ...
   fail hold/func/FF: -0.002075 ns (at least 0), u_buffer.g_entry[1].stored_data[318]$_DFF_P_/QN to
        u_buffer.u_bank0_hi.g_256x256.u_ram/wd_in[62]; 2 of 28102 endpoints miss

*Ports.* Sign-off wants a buffer or an inverter at every port that switches, and counts a flop as logic. The 535
outputs were those that a flop's QN drove straight after the polarity step. An output that an inverter drives
alone passes, so the step now leaves every flop whose inverter drives an output, and the flow buffers only the
outputs that no inverter or buffer drives alone.

*scan_mode.* The net runs across the die to the clock muxes and the reset synchronizers, and repair leaves a net
under case analysis alone. A buffer placed among its loads now drives it.

*Hold.* The flow's hold slack at FF read 5.5 ps at the failing pin, sign-off's -2.1 ps. Over every endpoint under
15 ps of flow slack, sign-off read hold up to 10.4 ps worse at FF, most at macro data pins and behind long leaf
nets of the clock tree. The layout tool's own extraction gave each net 5 to 14% more capacitance and less
resistance than sign-off's: with sign-off's SPEF read into the flow's timer the failing path read 2.26 ps
against sign-off's 2.18 ps. The flow now runs sign-off's extraction steps in OpenROAD.

Placement repair
----------------

Setup repair during placement added about 5,400 rebuffering cells, which stay to the end. Four placements of the
same floorplan (without release 1.1's pin order) were taken to the clock tree with the repair changed, and none
came out smaller than the layout with the default repair, which had 53,019 cells after the tree:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Placement
     - Cells after the tree
   * - No repair during placement (``-keep_resize_below_overflow 0``), all of it after the tree
     - 53,892
   * - Slack above the target given for area (``set_opt_config -spend_slack 1``)
     - 53,434
   * - Period priced at 0.6% of area (``set_opt_config -area_per_period 0.6``)
     - 53,585
   * - Period priced at 0.3% of area
     - 53,306

The repair stays as in release 1.1.

Clock gates and sign-off's extraction
-------------------------------------

The layout of commit ddcd784 added the clock gates of synthesis for shared enables (356 gates, 45,114 cells
after synthesis against 48,125), kept the inverters that drive output ports as port cells, buffered only the
outputs that no inverter or buffer drives alone (283), drove ``scan_mode`` through a buffer among its loads, and
extracted the routed layout as sign-off does, with a margin of 1 ps in the repair and in the trim stage. It
placed 52,663 cells. The trim stage took out 2,263 of the 3,687 hold buffers that the repair on the global
routes had put in, and the hold buffer report found 41 of the 2,149 left needed in no scene. A whole sign-off
of it (``signoff run signoff/ers_area.toml -j 8``, 45 minutes, 10.9 GB at most) passed 28 checks, timing, IR,
DRC, LVS, the frozen ports and pin order, equivalence with the synthesized netlist and the gate-level
simulation among them, and failed three:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 2701 s
         fail outputs: 1 of 896 outputs differ from the RTL: cfg_bresp[1]
         fail registers: 5217 of 13203 registers' next states differ from the RTL: u_admission.count_admit, ...
   SIGNOFF FAIL ers_area (not signed off): 28 passed; failed: rtl, rebuilt, record

*rtl.* The check pairs the final netlist's registers with the RTL's by name, and the 772 flops that stored the
complement read as differences, with everything that they feed. The flop polarity step therefore left the flow
(plan, Flop polarity), at a cost of 783 cells. *rebuilt* and *record* wanted the committed views and a row in
``runs/signoff.csv``, which the closing run writes.

*Timing against sign-off.* ``scripts/hold_correlation.py`` compares the hold slack of every endpoint under 20 ps
in the flow with sign-off's. On this layout sign-off read hold up to 9.7 ps worse at FF at the pass-through
inputs and up to 17.9 ps worse in shift mode at FF. The flow had read its constraints before the extracted
wires, so the port budgets took their reference registers on the tree's estimate; read after them, the
difference at those inputs fell to 0.35 ps. The flow now reads the constraints again after every extraction.
Sign-off's worst hold slack on this layout was +0.61 ps (``hold_slack_ns``).

The hand-off's view check failed 4 of its 84 items: the timing model read setup up to 18.85 ps worse than the
flat timing at ``cfg_arvalid`` at SS (9.89 at TT, 5.50 at FF) and 6.34 ps worse at ``rx_valid`` at SS, against
a tolerance of 5 ps. Both ports have over 100 ps of setup slack, and the model is the more pessimistic side.
The cause was not traced further.

Without the polarity step
-------------------------

The layout of commit dd3ade7 left every flop storing its register's value. Without the step one of the gates
that synthesis added kept a single branch across the die, and after legalization its latest register stood 380
ps into the clk_core tree (skew 143 ps on the tree's estimate). A tile now needs 4 of a gate's registers for a
copy of the gate where release 1.1 asked for 24, which made 43 copies of wide gates instead of 24 and took the
latest register to 318 ps. The hold repair after the trim stage put back the 8 buffers whose removal had left
a scene 0.8 ps short of its margin.

A whole sign-off of that layout, ``signoff run signoff/ers_area.toml -j 8 --record`` on commit d4162aa, which
carries its views, gave SIGNOFF PASS with 30 checks passed and wrote the level's row of ``runs/signoff.csv``.
The project's own checks then failed in the clock report and the hold buffer report, whose timing sessions
read the constraints before the extracted wires: the layout tool's own end check found 8 ends 2.4 ps short of
hold there, where sign-off found +1.7 ps. Both now read the wires first, as sign-off does, and passed:

.. code-block:: text

   pass  clk_core SS skew: 63.8 ps over 11674 sinks (limit 80)
   pass  clk_core SS insertion: 300.8 ps at the latest sink (limit 350)
   pass  core-cfg SS: 56.5 ps over 12162 clk_core and clk_cfg register clock pins (limit 80)
   pass  scan_clk SS insertion: 324.0 ps at the latest sink (limit 350)
   pass  hold buffers needed in no scene: 85 of 1655 buffers, 5.1% (at most 10%)
   pass  SLVT share: 3107 of 52763 cells, 5.9% (limit 25%)

The hold correlation (``make area-hold-correlation``) on that layout and sign-off run:

.. code-block:: text

   scene      endpoints    mean  largest  worst endpoint (flow - sign-off, ps)
   SS                 2    0.00     0.01  u_cfg.g_class[3].rate[3]$_DFFE_PP_/SI
   TT               421   -0.02     0.80  u_passthrough.west_data[141]$_SDFF_PP0_/D
   FF              5708   -0.03     0.92  u_credit.u_credit_state.g_128x64.u_ram/addr_in[6]
   shift_SS          15    0.31     0.97  u_cfg.cfg_bvalid$_DFF_P_/D
   shift_TT         464   -0.33     0.11  u_egress.out_data[68]$_DFFE_PP_/SI
   shift_FF        5823   -0.03     0.92  u_credit.u_credit_state.g_128x64.u_ram/addr_in[6]
   hold correlation: PASS, sign-off reads hold at most 1 ps worse than the flow in every scene

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - First layout
     - Release 1.2
   * - Placed cells
     - 60,688
     - 54,652
     - 52,763
   * - Hold buffers
     - 4,180
     - 2,285
     - 1,655
   * - Hold buffers needed in no scene
     - 2,410
     - not measured
     - 85
   * - Clock tree buffers and inverters
     - 340
     - 448
     - 340
   * - Port buffers
     - 1,560
     - 638
     - 596
   * - Inverters on a scan flop's QN
     - 6,679
     - 4,850
     - 4,908
   * - Remaining logic
     - 47,929
     - 46,431
     - 45,264
   * - Standard-cell area (um2)
     - 9,476.9
     - 9,104.2
     - 8,889.1
   * - Die area (um2)
     - 43,713.9
     - 43,566.4
     - 43,566.4
   * - Power, workload at TT (mW)
     - 100.1
     - not measured
     - 95.1
   * - Setup, func SS / TT / FF (ps)
     - +26.8, +167.7, +210.1
     - flow +34.9, +169.1, +222.0
     - +14.9, +186.3, +234.3
   * - Hold, func SS / TT / FF (ps)
     - +24.1, +12.5, +3.4
     - -2.1 at FF
     - +12.9, +10.0, +2.3
   * - Hold, shift SS / TT / FF (ps)
     - +19.6, +13.4, +4.4
     - -2.1 at FF
     - +10.8, +3.6, +1.7

Release 1.1's column comes from its closing run (``runs/eco1.rst``), the first layout's from its stage reports
and the timing run above, and release 1.2's from the release run below, which rebuilt the layout of d4162aa
byte for byte.
The hold buffers of release 1.2 by cause, in all scenes: pass-through bus 891, other ports 524, scan 207,
macro pins 22, other 11.

Release run
-----------

``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` ran on a clean checkout of commit 4b9f9c8 placed beside the
locked copy, and took 63 minutes with the three levels signed off side by side. It
rebuilt every layout byte for byte: release 1.0's DEF has SHA-256 fc81c551…, release 1.1's 29be4764…, as in
their release runs, and release 1.2's d36a4b53…, as the layout of d4162aa.

.. code-block:: text

   SIGNOFF PASS ers: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ers_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ers_area: 31 passed; not applicable: antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s       (at each level)
   PASS  frozen       2 of 2 items passed, 206 s       (ers_area: ports, pin order)
   PASS  goals        8 of 8 items passed, 0 s         (ers_area: placed_cells 52,763, at most 54,000)

The project's own checks passed on all three layouts. The view checks of releases 1.0 and 1.1 passed 84 of 84
items, and release 1.2's failed 4 of 84, as listed in ``signoff/pending``. ``make signoff`` itself ended in a
failure at its last step, the hold correlation of release 1.2, because its make rule counted the timing
session's stop on the design's unread inputs as a failure, which the other checks accept by name. Commit
efb737e runs that session under the same named ends, and the correlation then passed on this build, with the
figures of the layout of d4162aa above.

A second release run on a clean checkout of efb737e, whose build inputs are those of 4b9f9c8, took 53 minutes.
It rebuilt the three layouts byte for byte again and gave SIGNOFF PASS at ``ers`` (30 passed) and ``ers_area``
(31 passed), the hold correlation passing in ``make signoff`` this time. Its sign-off of ``ers_eco1`` was
stopped by the kernel for want of memory, with three sign-off runs side by side on 48 GB, so ``make signoff``
now runs two levels at a time (``SIGNOFF_JOBS``). The ``ers_eco1`` sign-off was then run again alone on that
build (``signoff run signoff/ers_eco1.toml -j 8 --release``, 35 minutes) and gave SIGNOFF PASS with 31 checks
passed, the record among them.
