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
Sign-off's worst hold slack on this layout was +0.6 ps (``hold_slack_ns``), at a pass-through input in shift
mode at FF.

The hand-off's view check failed 4 of its 84 items: the timing model read setup up to 18.85 ps worse than the
flat timing at ``cfg_arvalid`` at SS (9.89 at TT, 5.50 at FF) and 6.34 ps worse at ``rx_valid`` at SS, against
a tolerance of 5 ps. Both ports have over 100 ps of setup slack, and the model is the more pessimistic side.
The cause was not traced further.
