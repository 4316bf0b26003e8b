Revision B: layout
==================

Revision B (level ``ers_revb``) is laid out anew from synthesis with the stage scripts of ``flow/`` on release
1.2's settings (``flow/settings/area``), and revision B's own values in ``flow/settings/revb`` read after them
(``flow/revb.mk``). Each run below decided something. Every run used ``make THREADS=8 revb-final``, and the
figures come from the stage reports, ``make revb-placed-cells`` and sign-off's ``--only slack,electrical``
unless a line says otherwise. The own checks and the view check ran where a section says so.

Outline and pins
----------------

The floorplan keeps release 1.2's settings, so the die is 255.312 x 170.640 um and the core 250.992 x 166.320
um, set by the macro row's least width as in release 1.2. The PINS section of the floorplan's DEF equals that of
release 1.2's final DEF in all 1,820 entries. The floorplan check holds the placed design to release 1.2's die
and core (``make revb-check-floorplan``, option ``--outline-def``), because the 52% utilization band only
applies where the flow sizes the outline. On the RTL of 92b3de3 the cells fill 51.95% of that core::

   pass  outline of the reference: die (0.000 0.000) (255.312 170.640), core (2.160 2.160) (253.152 168.480)
   note  utilization 51.95% of the 250.992 x 166.320 um core at the floorplan (8045.3 um2 of cells, ...)
   check-floorplan: PASS (34 checks)

The cells need 249.696 um of core width at 52%, 1.296 um under the macro row's width. Sign-off's frozen check
holds the ports, pin shapes, pin order, die and core against release 1.2's final layout.

Outputs
-------

Release 1.2's tree stage buffered an output with ``insert_buffer -net``, which puts the buffer after the net's
driver, so every cell inside the block that read the output stayed on the port's net. Revision B sets
``isolate_output_ports``, and the buffer goes between the net and the port and drives the port alone. The view
check of every run of revision B reads no such output, where release 1.2 has 287::

   note  SS: outputs whose port net drives cells inside the block: 0

Run 1: soft channel keepouts
----------------------------

The first layout took synthesis of the drain fix alone (RTL of commit f714ff2). Placement met timing at SS with
clk_core at +5.7 ps. The tree stage's legal tree ran from 299.2 to 382.9 ps at clk_core on the placement
estimates, and after routing the latest register stood at 355.8 ps at SS, against the limit of 350, with
scan_clk at 376.2 ps::

   cts: legal tree: clk_core mean 312.8 ps, from 299.2 to 382.9 ps
            355.76 network latency u_resequencer.lost_mask_held[1]$_DFFE_PP_/CLK

The late registers were ``lost_mask_held`` and ``lost_distance`` of ``u_resequencer``, which global placement
kept between y = 70 and 126 um in channel B and legalization spread from 40 to 130 um, up to 31 um from the
clock gate that drives them. The tree stage softens the channel keepouts before it legalizes, but the legalizer
still reads a soft partial keepout as one to empty. Legalization alone on the placed database kept 1,069 of
channel B's 2,383 cells in the channel with the soft keepout and 2,412 with none, and release 1.2's tree stage
had emptied its channels the same way (2,438 cells placed in channel B, 1,333 left). Revision B's tree stage
removes the keepouts (``channel_keepouts remove``).

Run 2: keepouts removed
-----------------------

The legal tree of the same placement ran from 303.8 to 339.5 ps, the latest register after routing stood at
318.1 ps at SS and scan_clk at 338.4 ps, and the flow's setup slack at SS rose from +45.9 to +85.8 ps. Global
routing ended 284 tracks over the capacity that the layer adjustments leave on 282 edges, with free tracks on
every edge (release 1.2: 182), and detailed routing ended with no violation. A whole sign-off on this layout
(``make revb-signoff``) passed 30 checks and failed ``record`` alone, for want of the level's row in
``runs/signoff.csv``, and the own checks passed::

   SIGNOFF FAIL ers_revb (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   pass  clk_core SS insertion: 318.1 ps at the latest sink (limit 350)
   pass  scan_clk SS insertion: 338.4 ps at the latest sink (limit 350)
   pass  hold buffers needed in no scene: 50 of 1745 buffers, 2.9% (at most 10%)
   own-checks: PASS

Run 3: the final RTL
--------------------

Main's RTL of commit 91e06b8 adds the drain's spare class, the release-queue room with the expiry hold and the
drop-only write of the credit engine. Synthesis gave 44,527 cells, 708 more than with the drain fix alone.
Placement missed at SS by 34.8 ps, within the 44 ps allowed before routing, on 61 endpoints, all from
``u_buffer.read_pointer`` to ``u_link.ended_count`` and ``u_link.stored_tag``, through 19 cells::

   u_buffer.read_pointer$_SDFFE_PP0P_/QN  u_link.ended_count[7]$_SDFF_PP0_/D  -34.84

The tree stage and routing repaired them, and sign-off's setup slack at SS was +29.1 ps. The LVT trees came out
about 20 ps later than in run 2, with the tree builder's clk_core latency at 328.4 to 345.2 ps against 308.3 to
326.3, and the roots of clk_cfg took nine pads to follow. In shift mode the latest register, behind a copy of
``u_cfg``'s global clock gate, stood at 359.9 ps at SS, over the limit of 350.

Run 4: SLVT clock trees
-----------------------

Revision B builds its trees from SLVT buffers (``clock_root_buffer``, ``clock_tree_buffers`` and
``scan_clock_buffer`` in ``flow/settings/revb/cts.tcl``). The tree builder's clk_core latency fell to 279.1 to
296.0 ps, the roots of clk_cfg took seven pads, and the latest register stands at 286.1 ps at SS in func mode
and 303.3 ps in shift mode. The trees hold 375 SLVT buffers, and the layout 4,560 SLVT cells in all (8.7%,
against 2,484 in run 3 and 5,196 in run 2, as setup repair took them).

Run 5: the drain's spare from the ready classes
-----------------------------------------------

Main's commit 92b3de3 changed the drain once more, so that its spare class comes from the classes that are ready
where any is. The flow ran again from synthesis on the merge d257b1f. Synthesis gave 44,420 cells, and placement
missed at SS by 16.9 ps on 9 endpoints, the worst from the resequencer's state memory to ``gap_held``. The legal
tree of clk_core ran from 257.3 to 305.5 ps. After the trim stage the flow read hold at FF 0.5 ps short of its
margin of 1 ps, and a whole sign-off failed on hold at one pass-through input, which the trim stage's last repair
on global routes had left short::

   fail hold/func/FF: -0.000405 ns (at least 0), pt_in_data[0] to u_passthrough.west_data[0]$_SDFF_PP0_/D;
        1 of 28553 endpoints miss, by 0.000405 ns in all

That run was stopped after its slack check, and its views and record were not kept.

Run 6: the ECO stage after the trim
-----------------------------------

Revision B now runs the ECO stage once more on the trimmed and extracted routes (``make revb-fix``, commit
f293baa), before the final stage. In one round it took hold at FF from +0.5 to +1.3 ps in the flow and
rerouted 3,147 nets, and sign-off then read +0.8 ps::

   eco: before, worst setup 26.1 ps, worst hold 0.5 ps
   eco: after round 1, worst setup 27.0 ps, worst hold 1.3 ps

The repair put back 854 hold buffers, which took the layout from 51,862 to 52,709 placed cells, so the trim
stage had left many paths under the ECO's margin on extracted routes, not only the one that sign-off found.
The latest register stands at 283.3 ps at SS in func mode and 300.6 ps in shift mode.

Run 7: the second ECO pass on functional misses only
----------------------------------------------------

The second ECO pass now repairs hold only on the nets into the ends that miss its margin in a functional
scene, with every other net held untouched, and with a margin of 2 ps, since sign-off read the pass-through
input 0.9 ps worse than the flow at FF (``flow/settings/revb/fix.tcl``, commit b859163). It repaired 50 nets
in the first round and 6 in the second, and the flow's worst hold over every scene rose from 0.5 to 1.9 ps::

   eco: hold repair on 50 nets into ends under 2 ps in SS TT FF
   eco: after round 1, worst setup 26.1 ps, worst hold 1.2 ps
   eco: hold repair on 6 nets into ends under 2 ps in SS TT FF
   eco: after round 2, worst setup 26.1 ps, worst hold 1.9 ps

``make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff`` on this layout (commit b859163, views from ``make
revb-update-views``) gave SIGNOFF PASS with 30 checks and rewrote the level's row of ``runs/signoff.csv``. Setup
is +25.0, +162.4 and +215.2 ps at SS, TT and FF in func mode, hold +18.4, +8.3 and +1.4 ps, and hold in shift
mode +13.4, +8.2 and +3.3 ps. The own checks passed, with 51 of the 1,540 hold buffers needed in no scene
(3.3%). The hold correlation failed at TT by 0.07 ps, which ``signoff/pending`` lists::

   pass  hold buffers needed in no scene: 51 of 1540 buffers, 3.3% (at most 10%)
   own-checks: PASS
   TT               319    0.51     1.07  u_passthrough.west_data[154]$_SDFF_PP0_/D
   hold correlation: FAIL, sign-off reads hold more than the 1 ps margin worse in TT

The placed cells by cause are 1,540 hold buffers, 516 clock tree cells, 459 port buffers, 4,825 inverters on a
scan flop's QN and 44,596 other cells, 51,936 in all, inside the corrected plan of 50,200 to 55,400 (``make
revb-placed-cells``).

Sign-off
--------

``make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff`` ran on the layout of run 6 (commit f293baa, with its
views from ``make revb-update-views``). Sign-off took 22 minutes and wrote the level's row of
``runs/signoff.csv``::

   SIGNOFF PASS ers_revb: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  goals        8 of 8 items passed       (placed_cells 52,709, at most 54,000)
   PASS  mutants      2 of 2 items passed       (26 of 30, 19 of 20 in control)

Setup is +25.9, +161.6 and +215.3 ps at SS, TT and FF in func mode, hold +18.7, +8.8 and +0.8 ps, and hold in
shift mode +18.7, +13.7 and +5.2 ps. Power on the workload at TT is 95.8 mW, 69.1 mW of it in the macros, and
the static drop 2.06%. The view check passed 84 of 84 items and the hold correlation passed, with sign-off at
most 0.95 ps worse than the flow (FF, ``u_cfg.cfg_bvalid``). The own checks failed on the share of hold buffers
that no scene needs, which ``signoff/pending`` lists::

   pass  clk_core SS insertion: 283.3 ps at the latest sink (limit 350)
   pass  scan_clk SS insertion: 300.6 ps at the latest sink (limit 350)
   pass  core-cfg SS: 42.7 ps over 12180 clk_core and clk_cfg register clock pins
   pass  hold buffer area: 156.94 um2 in 2312 buffers, 1.77% of the standard-cell area (budget 887.50 um2, 10%)
   FAIL  hold buffers needed in no scene: 670 of 2312 buffers, 29.0% (at most 10%)
   pass  SLVT share: 2822 of 52709 cells, 5.4% (limit 25%)
   pass  shift: SCAN PASS (simulator status 0), 8 or more bits compared at each scan_out
   pass  control outputs: XPROP PASS (simulator status 0)
   own-checks: FAIL (hold-buffer-report)

The hold buffers by cause in all scenes are 929 on the pass-through bus, 709 on scan paths, 507 at other ports,
132 at macro pins, 9 between core and cfg and 26 others. In any one scene at most 128 of the scan paths' buffers
are needed, so most of the buffers that no scene needs sit on scan paths. Run 4, without the ECO stage after the
trim, had 66 of 1,790 needed in no scene. The placed cells by cause are 2,312 hold buffers, 516 clock tree
cells, 460 port buffers, 4,825 inverters on a scan flop's QN and 44,596 other cells, 52,709 in all, against
revision B's target of 54,000 and release 1.2's 52,763.

The same command on run 4's layout (commit ffa8e4f) had passed sign-off with 30 checks and the own checks, and
failed the hold correlation by 0.004 ps at ``u_credit.u_credit_state.g_128x64.u_ram/wd_in[43]`` at FF, where
the flow read 14.981 ps and sign-off 13.977 ps.

Continuous integration
----------------------

CI runs revision B as a third chain beside the other two (``ci-revb`` in ``project.mk``): its function checks
with coverage and mutants, its flow through global placement with the floorplan check, the proof of its
synthesized netlist and its early check. ``.ci/run`` on a fresh clone of commit d30d763, with an empty HOME, placed
beside the locked copy, passed in 735 s (12 min 15 s), while the last six minutes of the sign-off
above still ran::

   SIGNOFF PARTIAL ers_revb (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL ers_revb (not signed off): 5 passed; not run: design, bench, coverage, mutants, ...
   ci: PASS

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
     - Run 5
     - Run 6
   * - RTL
     - drain fix
     - drain fix
     - 91e06b8
     - 91e06b8
     - 92b3de3
     - 92b3de3
   * - Placement, clk_core WNS at SS (ps)
     - +5.7
     - +5.7
     - -34.8
     - -34.8
     - -16.9
     - -16.9
   * - Legal tree, clk_core (ps, estimate)
     - 299.2 to 382.9
     - 303.8 to 339.5
     - 324.6 to 358.2
     - 274.0 to 298.9
     - 257.3 to 305.5
     - 257.3 to 305.5
   * - Global route, tracks over the adjusted capacity
     - 165
     - 284
     - 266
     - 291
     - 199
     - 199
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Latest register, func / shift at SS (ps)
     - 355.8 / 376.2
     - 318.1 / 338.4
     - 339.0 / 359.9
     - 286.1 / 303.3
     - 282.3 / 299.6
     - 283.3 / 300.6
   * - Flow setup at SS at the end (ps)
     - +45.9
     - +85.8
     - +30.4
     - +46.9
     - +26.1
     - +27.0
   * - Sign-off setup, func SS / TT / FF (ps)
     - not run
     - +86.0 / +178.0 / +222.4
     - +29.1 / +164.3 / +215.0
     - +48.6 / +172.1 / +223.3
     - not read
     - +25.9 / +161.6 / +215.3
   * - Sign-off hold, func SS / TT / FF (ps)
     - not run
     - +9.7 / +7.0 / +3.2
     - +5.4 / +7.0 / +1.0
     - +10.7 / +7.9 / +3.2
     - -0.4 at FF
     - +18.7 / +8.8 / +0.8
   * - Placed cells
     - 51,506
     - 51,416
     - 52,708
     - 52,300
     - 51,862
     - 52,709
   * - Hold buffers
     - 1,799
     - 1,745
     - 1,855
     - 1,790
     - 1,458
     - 2,312

Run 1's layout was overwritten before its placed cells were counted by cause, and no sign-off ran on it. Its
figures come from its stage reports. Release 1.2 placed 52,763 cells with 1,655 hold buffers, and its latest
registers stood at 300.8 ps (clk_core) and 324.0 ps (scan_clk) at SS.

Not run
-------

Runs 1 and 3 had no hand-off and no whole sign-off, and run 5's sign-off was stopped after its slack check. The
proof of the synthesized netlist (``make revb-equiv``) passed on the RTL of runs 1, 3 and 5, and the floorplan
check on all three placements.
