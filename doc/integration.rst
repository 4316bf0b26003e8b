Tunja-ERS integration
=====================

``ers`` is a hard block of 255.312 by 170.640 um, and the chip places four of them, one for each 200 GbE egress
port. It is routed flat on M1 to M7 and takes its supply on straps of M8 and M9. Packets enter on the north edge
and leave on the south edge, the 528-bit pass-through bus enters on the west edge and leaves at the same height
on the east edge, and the AXI4-Lite slave sits on the east edge. The three functional clocks and the scan clock
enter together near the middle of the north edge. You integrate the block from the folder that ``make handoff``
builds, which holds the layout, both netlists, the parasitics, the abstract, a timing model for each corner and
the constraints of both modes (*ers hand-off*, section Files). What the block does at its ports is specified in
*Tunja-ERS interface*, and this guide does not repeat it.

The block has seven releases, and revision B (release 2.2) is the one handed over. Each has a hand-off folder with the same files and its own abstract, timing
models and hand-off guide committed in the repository.

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 18 18

   * - Release
     - Layout
     - Hand-off folder
     - Committed views
     - Hand-off guide
   * - 1.0
     - Final stage of the flow, built by ``make handoff``
     - ``build/handoff``
     - ``views/``
     - ``views/README.rst``
   * - 1.1
     - Functional ECO on the routed database of release 1.0 (level ``ers_eco1``), built by ``make
       eco1-handoff``
     - ``build/eco1/handoff``
     - ``views/eco1/``
     - ``views/eco1/README.rst``
   * - 1.2
     - Release 1.1's function laid out anew from synthesis with fewer cells (level ``ers_area``), built by
       ``make area-handoff``
     - ``build/area/handoff``
     - ``views/area/``
     - ``views/area/README.rst``
   * - 1.3
     - Functional ECO on the routed database of release 1.2 (level ``ers_eco2``), built by ``make eco2-handoff``
     - ``build/eco2/handoff``
     - ``views/eco2/``
     - ``views/eco2/README.rst``
   * - 2.0 to 2.2
     - Revision B: release 1.3's function with its faults fixed in the RTL, laid out anew from synthesis on
       release 1.2's outline and pins (level ``ers_revb``), built by ``make revb-handoff``. Release 2.1 mends
       four more faults in the RTL and is laid out anew in the same way. Release 2.2 changes only the RTL's
       checks, which synthesis removes, so its netlist, layout and views are release 2.1's.
     - ``build/revb/handoff``
     - ``views/revb/`` (release 2.0's at its commit)
     - ``views/revb/README.rst``

The first line of each view names the generator and the layout that it was written from. Integrate the views
and constraints of the release you take from its own folder. Release 1.1 has the pins of release 1.0, and
`Release 1.1`_ gives what it changes in the timing. Release 1.2 keeps release 1.1's ports and the edge, layer
and order of every pin on a die 0.864 um narrower, and `Release 1.2`_ gives what that changes. Release 1.3 keeps
release 1.2's pins and outline, and `Release 1.3`_ gives what its ECO changes in the timing of the ``rx_`` port.
Revision B keeps them too, and `Revision B`_ gives what its new layout changes.

The figures in this guide come from the layout of commit babc331, built from a clean checkout by ``make
signoff``. They are read from its routed database and reports, its hand-off folder and its sign-off. The clock
figures come from ``make clock-report`` and ``make clock-paths`` at the same commit, with ``FINAL_DIR`` and
``CLOCK_PATHS_DB`` set to that build. `Updating the figures`_ says where each one is read. That layout is
release 1.0, and every figure outside the sections of the later releases is of release 1.0's layout.

Outline and pins
----------------

The block is a rectangle of 1.5 to 1 with its long side east to west. The core lies 2.16 um inside the die on
all four sides, and the margin between the two holds no cells.

============================ ==========================================================
Figure                       Value
============================ ==========================================================
Die                          256.176 x 170.640 um, 43,713.9 um2
Core                         251.856 x 166.320 um, lower left corner at (2.160, 2.160) um
Utilization after routing    56%, standard cells and macros
Signal pins                  1,818
Supply pins                  VDD and VSS, straps on M8 and M9 (`Power grid`_)
============================ ==========================================================

The signal pins lie on the die edge. Pins on the north and south edges are on M5 and M7, and pins on the west
and east edges on M4 and M6. Positions below are measured along the edge from the south-west corner of the die,
in x on the north and south edges and in y on the west and east edges. The DEF and the abstract of the hand-off
give the exact place of each pin.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 8 24 8 7 7 7 7 32

   * - Edge
     - Pins
     - Count
     - M4
     - M5
     - M6
     - M7
     - Position along the edge (um)
   * - North
     - ``rx_``
     - 296
     -
     - 168
     -
     - 128
     - 44.4 to 134.7, and ``rx_empty`` at 0.8 and 255.0 to 255.4
   * - North
     - ``clk_core``, ``clk_cfg``, ``clk_fab``, ``scan_clk``
     - 4
     -
     - 2
     -
     - 2
     - 137.9 to 138.1
   * - North
     - ``cr_``
     - 40
     -
     - 23
     -
     - 17
     - 148.1 to 150.3
   * - North
     - ``rst_core_n``, ``rst_cfg_n``, ``rst_fab_n``
     - 3
     -
     - 2
     -
     - 1
     - 143.8 to 145.2
   * - South
     - ``tx_``
     - 287
     -
     - 172
     -
     - 115
     - 51.0 to 100.6 and 161.1 to 197.8
   * - South
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 26
     -
     - 17
     -
     - 9
     - See `Scan`_
   * - West
     - ``pt_in_data``
     - 528
     -
     -
     - 528
     -
     - 2.3 to 168.3 (`Pass-through bus`_)
   * - East
     - ``pt_out_data``
     - 528
     -
     -
     - 528
     -
     - 2.3 to 168.3, each bit level with its input
   * - East
     - ``cfg_``
     - 106
     - 70
     -
     - 36
     -
     - 138.6 to 147.0, and 22 unread inputs at 0.8 to 0.9 and 168.2 to 169.8

Of the clock pins, ``clk_core`` and ``scan_clk`` are on M7 and ``clk_cfg`` and ``clk_fab`` on M5. Of the
resets, ``rst_cfg_n`` is on M7 and the other two on M5.

=========== ====================== ====================== =======
Layer       Width along the edge   Depth into the die     Pins
=========== ====================== ====================== =======
M4          0.024 um               0.084 um               70
M5          0.024 um               0.084 um               384
M6          0.032 um               0.069 to 0.070 um      1,092
M7          0.032 um               0.069 um               272
=========== ====================== ====================== =======

Twenty-seven inputs are connected to nothing inside the block, because it has no use for them:
``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``, ``cfg_wdata[31:16]``, ``cfg_wstrb[3:2]`` and ``rx_empty[4:0]``. The pin
placement put them near the corners of the die. Tie them off as your rules for unused inputs require.

Clocks
------

=========== ======= =========== ================================ ============= ===========================
Clock       Layer   Period      Relation                         Uncertainty,  Sinks
                                                                 setup / hold
=========== ======= =========== ================================ ============= ===========================
clk_core    M7      888.9 ps    Reference of clk_cfg             25 / 8 ps     11,667 registers, 8 macros
clk_cfg     M5      1,777.8 ps  clk_core divided by 2, rising    40 / 8 ps     496 registers
                                edges aligned at the pins
clk_fab     M5      1,000.0 ps  Asynchronous to the others       30 / 8 ps     1,114 registers
scan_clk    M7      10,000 ps   Shift mode only                  25 / 8 ps     13,277 registers, 8 macros
=========== ======= =========== ================================ ============= ===========================

Each functional clock pin drives only its clock mux (an AO22x2 cell) near the pin, and ``scan_clk`` drives one
BUFx12f buffer that feeds the three muxes. In the functional mode each mux passes the clock of its domain. In
shift mode all three pass ``scan_clk``, which then clocks all registers and macros of the block.

The constraints declare ``clk_cfg`` on a pin of its own with its rising edge at the rising edge of ``clk_core``,
and they time the paths between the two domains within one clk_core period. Inside the block the two trees are
balanced together. At SS the arrivals at all their registers spread over 60.2 ps, and the mean of clk_cfg lies
17.7 ps after the mean of clk_core. The constraints allow no skew between the two pins, so any skew that the
chip leaves there comes straight off the paths between the domains. The worst setup path of the block runs from
a clk_cfg register to a clk_core register with +43.0 ps at SS, and it fails if the ``clk_cfg`` pin lags the
``clk_core`` pin by that much. Time the skew you leave between the two pins with the netlist and the
parasitics, because the timing model has no internal paths.

``clk_fab`` needs no phase relation to the other clocks. The core and fab domains meet only in the credit FIFO
and in the reset synchronizers, which the constraints bound without clock latency.

Insertion delay
~~~~~~~~~~~~~~~

Balance each clock pin against the mean arrival at the registers of its domain, which is also the point the port
budgets count from (`Port budgets`_). The arrivals below run from the clock pin to the register and macro clock
pins, on extracted wires, as late arrivals with the 5% late derate of the block constraints. The earliest
arrival of clk_core and scan_clk is at a macro clock pin, because the macros are clocked up to 25 ps ahead of
their registers on purpose. The specification's limits are 350 ps of insertion and 80 ps of skew, where the
skew of clk_core and clk_cfg is taken over their registers together, and all trees are within both.

.. list-table:: Functional mode, arrivals in ps
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Corner
     - Clock
     - Earliest
     - Mean
     - Latest
     - Skew
   * - SS
     - clk_core
     - 244.8
     - 274.8
     - 308.8
     - 63.9
   * - SS
     - clk_cfg
     - 278.9
     - 292.5
     - 300.8
     - 21.9
   * - SS
     - clk_fab
     - 249.6
     - 263.9
     - 272.5
     - 22.9
   * - TT
     - clk_core
     - 178.8
     - 205.4
     - 236.9
     - 58.1
   * - TT
     - clk_cfg
     - 202.3
     - 213.5
     - 219.7
     - 17.3
   * - TT
     - clk_fab
     - 185.4
     - 197.2
     - 205.2
     - 19.8
   * - FF
     - clk_core
     - 140.7
     - 167.2
     - 197.2
     - 56.5
   * - FF
     - clk_cfg
     - 158.6
     - 168.0
     - 173.0
     - 14.4
   * - FF
     - clk_fab
     - 149.7
     - 160.2
     - 168.2
     - 18.5

.. list-table:: Shift mode, arrivals in ps
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Corner
     - Clock
     - Earliest
     - Mean
     - Latest
     - Skew
   * - SS
     - scan_clk
     - 265.7
     - 295.5
     - 329.6
     - 63.9
   * - TT
     - scan_clk
     - 194.0
     - 220.3
     - 252.1
     - 58.1
   * - FF
     - scan_clk
     - 152.1
     - 178.0
     - 208.5
     - 56.5

In shift mode the clock passes the ``scan_clk`` buffer before the muxes, which adds about 20 ps at SS to the
arrivals of the functional trees.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer on the clock of
its domain. You can therefore drive the pins from the reset controller of the chip without timing them to a
clock, but the clock must run while a reset is released, because the release takes two of its edges. The
constraints bound the wire from each pin to its synchronizer without clock latency and check no hold on it.

=============== =========== ===================== ======================= ===========================
Pin             Clock       Synchronizer          Bound, pin to both      Worst slack at SS
                                                  stages
=============== =========== ===================== ======================= ===========================
``rst_core_n``  clk_core    ``u_core_reset_sync`` 888.9 ps                +738.9 ps
``rst_cfg_n``   clk_cfg     ``u_cfg_reset_sync``  1,777.8 ps              +1,545.4 ps
``rst_fab_n``   clk_fab     ``u_fab_reset_sync``  1,000.0 ps              +863.6 ps
=============== =========== ===================== ======================= ===========================

The worst path of ``rst_cfg_n`` ends at the scan bypass gate of its synchronizer, which the same bound covers.

Assert all three resets together at power-up and after every use of shift mode. To configure the block before
traffic, release ``rst_cfg_n`` first, write the configuration over AXI4-Lite, and then release ``rst_core_n``
and ``rst_fab_n``. The minimum assertion time, the overlap that counts as together and what each reset does alone
are specified in *Tunja-ERS interface*, sections Resets and Timing bounds.

With ``scan_mode`` at 1 each synchronizer passes its pin straight to its domain, and the tester drives the resets
as inputs timed against ``scan_clk`` (`Scan`_).

Port budgets
------------

Each external delay counts from the mean arrival of the port clock at the registers of its domain, not from
the clock pin. The constraints take the register at that mean as the reference, and the time left inside
the block is the period less the external delay and the setup uncertainty. All minimum delays are 0. Each input
is driven by a BUFx4_ASAP7_75t_R cell, and each output drives 10 fF.

.. list-table:: Functional mode, times in ps
   :header-rows: 1
   :widths: 18 8 22 10 14 14 14

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside
   * - Reassembly input
     - North
     - ``rx_``, with ``rx_ready`` out
     - clk_core
     - 355
     - 355
     - 508.9
   * - Egress output
     - South
     - ``tx_``, with ``tx_ready`` in
     - clk_core
     - 445
     - 445
     - 418.9
   * - Credit output
     - North
     - ``cr_``
     - clk_fab
     -
     - 450
     - 520.0
   * - Pass-through input
     - West
     - ``pt_in_data``
     - clk_fab
     - 500
     -
     - 470.0
   * - Pass-through output
     - East
     - ``pt_out_data``
     - clk_fab
     -
     - 550
     - 420.0
   * - AXI4-Lite
     - East
     - ``cfg_``
     - clk_cfg
     - 710
     - 710
     - 1,027.8
   * - Scan outputs
     - South
     - ``scan_out``
     - None
     -
     -
     - 888.9 to the pin, without clock latency and with no hold check
   * - Resets
     - North
     - ``rst_``
     - None
     -
     -
     - See `Resets`_

At a clock pin a budget becomes the external delay plus the arrival of the clock at the reference register,
which lies close to the mean in the tables of `Insertion delay`_. The integration constraints that ``make
handoff`` writes for each mode and corner (``ers_func_SS.sdc`` and so on) hold these sums as plain numbers, and
the table below gives their maximum delays. *ers hand-off*, section Integration constraints, tells how they are
formed, gives the arrivals that the minimum delays take, and says how much stricter they are on the outputs.

.. list-table:: Maximum delays at the clock pins, in ps
   :header-rows: 1
   :widths: 22 26 10 14 14 14

   * - Interface
     - Ports
     - Clock
     - SS
     - TT
     - FF
   * - Reassembly input
     - ``rx_`` inputs
     - clk_core
     - 630.56
     - 560.40
     - 522.45
   * - Reassembly input
     - ``rx_ready``
     - clk_core
     - 123.30
     - 180.04
     - 211.79
   * - Egress output
     - ``tx_`` outputs
     - clk_core
     - 213.30
     - 270.04
     - 301.79
   * - Egress output
     - ``tx_ready``
     - clk_core
     - 720.56
     - 650.40
     - 612.45
   * - Credit output
     - ``cr_``
     - clk_fab
     - 222.25
     - 279.29
     - 310.93
   * - Pass-through input
     - ``pt_in_data``
     - clk_fab
     - 763.19
     - 696.61
     - 659.99
   * - Pass-through output
     - ``pt_out_data``
     - clk_fab
     - 322.25
     - 379.29
     - 410.93
   * - AXI4-Lite
     - ``cfg_`` inputs
     - clk_cfg
     - 1,002.61
     - 924.00
     - 877.86
   * - AXI4-Lite
     - ``cfg_`` outputs
     - clk_cfg
     - 458.53
     - 526.12
     - 564.00
   * - Shift mode
     - All inputs but the clocks
     - scan_clk
     - 4,296.19
     - 4,220.62
     - 4,178.56
   * - Shift mode
     - All outputs
     - scan_clk
     - 3,751.91
     - 3,813.55
     - 3,847.94

Pass-through bus
----------------

The bus crosses the block in exactly two clk_fab cycles pin to pin, through one register in a column at the west
edge and one in a column at the east edge, with no logic between them (*Tunja-ERS interface*, section
Pass-through). The wire between the two registers runs the whole width of the block on M6, over the macro row
too, and has one clk_fab period.

======================================= ====================================== =====================
Stage                                   clk_fab edge                           Time inside
======================================= ====================================== =====================
West pin to west register               n, which samples the pin               470 ps
West register to east register          n + 1                                  970 ps
East register to east pin               Driven from n + 1 until n + 2          420 ps
======================================= ====================================== =====================

The external budgets are 500 ps at the west pins and 550 ps at the east pins. In this layout the worst setup slack
at SS is +215.3 ps into the west register and +110.1 ps out of the east register.

Bit i of ``pt_in_data`` and bit i of ``pt_out_data`` lie at the same height on M6, so the chip can run the bus
straight through the row of blocks.

================= ==================================================================
Figure            Value
================= ==================================================================
Layer             M6, on both edges
Bit 0             y = 2.320 um, at the south end
Bit 527           y = 168.336 um
Spacing           0.320 um (five M6 tracks) or 0.256 um (four), 0.315 um on average
================= ==================================================================

Scan
----

The block has twelve scan chains of SDFH scan flops, stitched by location after placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. A chain that inverts shows the complement of the shifted bits at its output.
The six reset-synchronizer flops have an asynchronous reset and are on no chain. A full load takes 1,106
``scan_clk`` cycles, 11.06 us at 100 MHz.

=================== ============ ================ ======================================== ========
Chains              Flops        Lockup latches   Domains                                  Inverts
=================== ============ ================ ======================================== ========
0, 4 and 8          1,105 each   None             clk_core                                 Yes
1 to 3, 5 to 7, 9   1,106 each   None             clk_core                                 No
10                  1,106        2                clk_core (607), clk_cfg (493),           No
                                                  clk_fab (6)
11                  1,106        None             clk_fab                                  No
All                 13,269       2
=================== ============ ================ ======================================== ========

================== ======= ===================================================== ==================
Port               Layer   Position on the south edge (um)                       In shift mode
================== ======= ===================================================== ==================
``scan_mode``      M5      141.7                                                 1
``scan_en``        M5      123.7                                                 1 to shift
``scan_in[0]``     M5      0.8                                                   Chain input
``scan_in[11:1]``  M5, M7  254.6 to 255.4                                        Chain inputs
``scan_out``       M5, M7  154.7 to 158.4                                        Chain outputs
================== ======= ===================================================== ==================

``scan_clk`` enters on the north edge with the functional clocks. In the functional mode you must hold
``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` at 0, which the functional constraints assume.

.. list-table:: Shift-mode constraints
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - ``scan_clk``
     - 10,000 ps, uncertainty 25 ps for setup and 8 ps for hold
   * - ``scan_mode``
     - Held at 1
   * - ``scan_en``
     - Free, so shift, capture under ``scan_clk`` and the ``scan_en`` tree are all timed
   * - All other inputs, resets and ``scan_in`` included
     - 4,000 ps maximum and 0 minimum, from the mean ``scan_clk`` arrival
   * - All outputs
     - 4,000 ps maximum and 0 minimum, from the mean ``scan_clk`` arrival
   * - Derates
     - 5% on cells and wires, 10% on the macro cells
   * - Time left inside
     - 5,975 ps

Power grid
----------

Rails on M1 and M2 follow the rows, and straps on M5 to M9 cover the core and the macros. The M8 and M9 straps are
the VDD and VSS pins of the block, where your grid lands. The macros take their supply on M4 under the M5 straps.

======= ================ ========== ========== ========= =============== ==============================
Layer   Direction        Width      Spacing    Pitch     Straps per net  Use
======= ================ ========== ========== ========= =============== ==============================
M1      East to west     0.018 um                                        Rails on the row edges
M2      East to west     0.018 um                                        Rails on the row edges
M5      North to south   0.120 um   0.072 um   5.4 um    47              Core and macros
M6      East to west     0.288 um   0.096 um   5.4 um    31              Core and macros
M7      North to south   0.544 um   0.544 um   21.6 um   12              Joins M6 to M8
M8      East to west     1.600 um   1.600 um   21.6 um   8               Supply pins
M9      North to south   1.600 um   1.600 um   21.6 um   12              Supply pins
======= ================ ========== ========== ========= =============== ==============================

======= ======= ========================================= ===========================
Net     Layer   Strap centres (um)                        Extent (um)
======= ======= ========================================= ===========================
VDD     M9      x = 7.56 + 21.6 k, k = 0 to 11             y = 2.151 to 168.489
VSS     M9      x = 10.76 + 21.6 k, k = 0 to 11            y = 2.151 to 168.489
VDD     M8      y = 7.56 + 21.6 k, k = 0 to 7              x = 2.160 to 254.016
VSS     M8      y = 10.76 + 21.6 k, k = 0 to 7             x = 2.160 to 254.016
======= ======= ========================================= ===========================

The static drop budget is the specification's 3% per rail at the typical corner. Sign-off feeds each rail at the
M9 straps of the block, so the 3% covers the drop inside the block alone, and the drop of your grid down to the
straps is outside it. In this layout the worst drop is 2.10%, on VSS, and VDD drops 2.04%.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Value
     - Source
   * - Limit
     - 3% per rail at TT, 21 mV of 0.7 V
     - The specification
   * - Macro power taken
     - 8 mW for each fakeram7_256x256, 4 mW for the fakeram_256x128, 2 mW for each other macro, 42 mW in all
     - The specification
   * - Measured drop
     - 2.10%, 14.7 mV
     - Sign-off's ``ir`` check of this layout
   * - Block power, sustained workload at TT
     - 100.4 mW
     - Sign-off's ``power`` check of this layout

Keep-outs and routing blockages
-------------------------------

The abstract blocks all metal layers from M1 to M9, and the threshold-voltage implant layers, over the whole die.
No wire of the chip can cross the block and no cell can be placed over it. Inside the block, signals are routed
on M1 to M7, and M8 and M9 carry only the grid. You reach each signal pin from outside the die on the layer of the
pin, and your grid lands on the M8 and M9 straps, which the abstract gives as pin shapes inside the blocked area.
The block asks for no halo, and the 2.16 um margin between its die and its core holds no cells.

Timing model
------------

The hand-off has a timing model of the functional mode for each corner (``ers_SS.lib``, ``ers_TT.lib`` and
``ers_FF.lib``), each written in a session that loaded that corner alone. *ers hand-off*, sections Timing model,
View check and Limits, gives the detail and the results of its check against flat timing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - The model covers
     - The model leaves out
   * - Setup and hold at every input and clock to output at every output, in the functional mode with the scan
       inputs at 0
     - Shift mode. Time scan with ``ers.v``, the SPEF and ``ers_shift_*.sdc``.
   * - Minimum and maximum clock tree paths, minimum pulse width and minimum period on ``clk_core``,
       ``clk_cfg`` and ``clk_fab``
     - Paths inside the block, among them those between clk_core and clk_cfg, which depend on the skew between
       the two pins
   * - The 5% derates of the block in its setup and hold arcs
     - Derates on the clock-to-output arcs. You apply them at the top with ``set_timing_derate -cell_delay``,
       as the integration constraints do.
   * - Timing within 5 ps of flat timing at each port but the resets and ``scan_out``, which the view check
       of ``make handoff`` tests
     - The bound on the reset pins. The model has only a recovery arc from the clock pin, which is looser, so
       time the resets with the netlist.
   * -
     - The functional bound on ``scan_out``, which the model counts with clock latency and so times more
       strictly
   * -
     - A driver at the clock pins

The abstract and the three models committed in ``views/`` are those of this layout. They match the files that
``make handoff`` built in its run byte for byte, and sign-off compares them with each new build.

Release 1.1
-----------

Release 1.1 changes the credit engine, and *Tunja-ERS design review* lists rows F10 and F12 as fixed in it. The
ECO adds 1,065 cells and removes 976 on the routed database of release 1.0. It resizes and moves no cell, and it
reroutes 3,058 nets.

Pins and constraints
~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes nothing at the pins. The ports, pins, pin order and outline are those of release 1.0, and so
are the placement and the clock tree apart from the ECO's own cells. Sign-off's frozen check of ``ers_eco1``
holds this, and it passed 7 of 7 items (``signoff run signoff/ers_eco1.toml --only frozen``). The abstract
``views/eco1/ers.lef`` equals ``views/ers.lef`` apart from its first line, so the pin tables of `Outline and
pins`_, `Pass-through bus`_ and `Scan`_ and the supply pins hold for release 1.1 as they stand.

The functional constraints of release 1.1 are those of release 1.0 with ``constraints/ers_eco1_func.sdc`` read
after them. That file bounds two crossings inside the block:

* the cfg reset into its synchronizer on clk_fab
* the epoch of the last resync that reached ``cr_`` into its synchronizer on clk_core

No port budget changes. The integration constraints of release 1.1 hold the same commands as those of release
1.0, and only the clock arrivals that they add to the budgets move. The maximum and minimum delays at the clock
pins therefore differ from those of release 1.0, whose maximum delays `Port budgets`_ lists, by at most 1.02 ps
in the functional mode and 1.75 ps in shift mode.

Timing models
~~~~~~~~~~~~~

``make compare-models`` compares the timing models of the two releases at each corner, ``views/ers_SS.lib``
against ``views/eco1/ers_SS.lib`` and so on. Both models have the same 1,818 ports and the same 10,739 tables.
The table gives the largest increase and the largest decrease, release 1.1 less release 1.0, over every point
of every table of that kind at the ports of the interface. A cell holds one figure where the values only rose
or only fell. Where the two tables have other indices (7,153 of the 10,739, mostly at the last slew index), the
table of release 1.1 is interpolated at the indices of release 1.0. A positive setup or hold change asks more
of your paths at the input, and a positive clock-to-output change is a later output. The clock-to-output rows
take the rise and fall tables, early and late, together.

.. list-table:: Largest increase and decrease from release 1.0 to release 1.1, in ps
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Interface
     - Value
     - SS
     - TT
     - FF
   * - Reassembly input
     - Setup
     - +8.28, -2.82
     - +5.23, -1.72
     - +2.98, -1.21
   * - Reassembly input
     - Hold
     - +2.63, -7.10
     - +1.82, -4.41
     - +1.47, -2.66
   * - Reassembly input
     - Clock to output (``rx_ready``)
     - +0.78
     - +0.52
     - +0.36
   * - Egress output
     - Clock to output
     - +0.42
     - +0.36
     - +0.30, -0.03
   * - Egress output
     - Setup (``tx_ready``)
     - -0.40
     - -0.28
     - -0.20
   * - Egress output
     - Hold (``tx_ready``)
     - +0.40
     - +0.27
     - +0.22
   * - Credit output
     - Clock to output
     - +8.71, -0.73
     - +5.93, -0.20
     - +4.13
   * - Pass-through input
     - Setup
     - -0.65
     - -0.50
     - -0.42
   * - Pass-through input
     - Hold
     - +0.73
     - +0.58
     - +0.49
   * - Pass-through output
     - Clock to output
     - +0.92
     - +0.62
     - +0.64
   * - AXI4-Lite
     - Setup
     - +2.72, -5.73
     - +1.65, -3.37
     - +1.13, -2.22
   * - AXI4-Lite
     - Hold
     - +2.00
     - +1.39
     - +1.43
   * - AXI4-Lite
     - Clock to output
     - +0.53
     - +0.34
     - +0.37
   * - Scan outputs
     - Clock to output
     - +0.70
     - +0.55
     - +0.46, -0.10
   * - Resets
     - Recovery arc
     - -1.00
     - -0.67
     - -0.43
   * - Clocks
     - Clock tree path
     - +1.57
     - +1.11
     - +0.84
   * - Clocks
     - Minimum pulse width
     - +0.19, -0.05
     - +0.09, -0.04
     - +0.09
   * - Clocks
     - Minimum period
     - +48.88, -1.14
     - +8.01, -0.52
     - +5.43, -0.34

The reassembly inputs and the credit outputs change most. At SS ``rx_seq[1]`` needs 8.28 ps more setup, and
``cr_drop_src[3]`` switches 8.71 ps later. The setup of the AXI4-Lite inputs changes by -5.73 to +2.72 ps and
their hold by up to +2.00 ps. At the other data ports the arcs move by less than 1 ps. The output transitions
change by 0.11 ps or less. Pin capacitance changes by 0.101 fF at ``rst_fab_n``, 0.094 fF at ``rst_core_n``,
0.051 fF or less at the clock pins and 0.012 fF or less at every other pin, the same at all three corners.

The minimum period of clk_core at SS rises from 826.12 to 875.00 ps, which is 13.9 ps under its period of
888.9 ps. At TT and FF it does not change. The minimum period of clk_fab rises by 12.03, 8.01 and 5.43 ps at
SS, TT and FF, to 720.91 ps at SS against its period of 1,000 ps.

The view check of release 1.1 passed 84 of 84 items (``build/eco1/handoff/check.txt``). The table gives its
largest difference at each interface, model less flat timing, over its arcs and the three corners. The
tolerance is 5 ps, and the resets are reported but not judged, as in release 1.0.

======================= ============= ========================================
Interface               Largest (ps)  Where
======================= ============= ========================================
Reassembly input        -0.23         ``rx_ready``, clock to output, SS
Egress output           +0.57         ``tx_data[94]``, clock to output, SS
Credit output           +0.44         ``cr_grant_count[5]``, clock to output, SS
Pass-through input      +2.35         ``pt_in_data[269]``, setup, SS
Pass-through output     +0.49         ``pt_out_data[395]``, clock to output, SS
AXI4-Lite               +1.13         ``cfg_araddr[2]``, setup, SS
Scan outputs            -3.83         ``scan_out[6]``, clock to output, SS
======================= ============= ========================================

Release 1.2
-----------

Release 1.2 is release 1.1's function, RTL and constraints, laid out anew from synthesis as the level
``ers_area`` with 52,763 placed cells where release 1.1 has 60,688 (*Tunja-ERS plan*, section Area-recovered
implementation). Its figures come from its own layout, built and signed off by the release run of commit
4b9f9c8 (``runs/area.rst``).

Pins and constraints
~~~~~~~~~~~~~~~~~~~~

The die is 255.312 by 170.640 um, 0.864 um narrower than release 1.1's, and the core 250.992 by 166.320 um. The
ports are release 1.1's, and every pin keeps its edge, its layer and its place in the order along its edge.
Sign-off's frozen check of ``ers_area`` against release 1.1's final layout holds the ports and the pin order,
and it passed 2 of 2 items. The west and east edges keep their length, so every pin there keeps its height:
the pass-through inputs stand where they stood, and the east edge with the pass-through outputs and the
AXI4-Lite slave lies 0.864 um further west. On the north and south edges each pin stands at the same share of
the edge's length, up to 0.864 um further west: the clock pins by 0.48 um, the ``cr_`` pins by up to 0.53 um
and the ``rx_`` pins by up to 0.45 um. The macro row keeps its places from the west edge, and the M8 and M9
supply straps keep their pitch and their offsets from the core's origin.

The functional constraints are release 1.1's, ``constraints/ers_func.sdc`` with ``constraints/ers_eco1_func.sdc``
after it, and the port budgets are unchanged.

Outputs
~~~~~~~

Every output that switches has a buffer or an inverter of its own, as in release 1.1. Release 1.2 drives an
output with the inverter behind its register's QN where that inverter drives nothing else, and release 1.1 put
a buffer after that inverter. The limits of load in the timing models differ accordingly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Largest load in the model (SS)
     - Outputs of release 1.2
     - Outputs of release 1.1
   * - 23.04 fF
     - 3
     - 74
   * - 46.08 fF
     - 533
     - 0
   * - 92.16 fF
     - 369
     - 832
   * - 184.32 fF
     - 3
     - 2

The constraints load every output with 10 fF, within every limit of both releases.

Timing models
~~~~~~~~~~~~~

``make compare-models MODELS_OLD=views/eco1 MODELS_NEW=views/area`` compares the models of releases 1.1 and 1.2.
Both have the same 1,818 ports and 10,739 tables, and nearly every table has new indices, since the layout is
new. The largest changes lie at the tables' outer indices. At SS the setup and hold constraints of the inputs
move by up to +142 and -163 ps over their tables, and the clock-to-output of the outputs by up to +586 ps at
the largest load and slew of ``pt_out_data[272]``. Time the block from the models of the release that you
integrate rather than from these differences.

The block reads 287 of its outputs back from the port's net, behind the output buffer, among them ``cfg_arready``
in the gate after ``cfg_arvalid`` and ``rx_ready`` in the gate after ``rx_valid``, so the setup of those inputs
grows with the load that the chip puts on those outputs. An input arc of a Liberty model cannot follow the load of
another pin, and the model states these arcs with every output at the largest load of its tables, 92.16 fF on the
net of a ready output, which is the limit of its ``BUFx2`` driver. The table gives the setup slack at these inputs
with the ready outputs at the constraints' 10 fF and at 92.16 fF on their nets, from the view check of
``make THREADS=4 area-handoff`` on commit f9239ed (``runs/views.rst``):

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - Input
     - Corner
     - Flat, 10 fF (ps)
     - Flat, 92.16 fF (ps)
     - Model (ps)
     - Model stricter at 10 fF (ps)
   * - ``cfg_arvalid``
     - SS
     - 548.11
     - 531.92
     - 531.59
     - 16.52
   * - ``cfg_arvalid``
     - TT
     - 710.52
     - 701.35
     - 701.04
     - 9.49
   * - ``cfg_arvalid``
     - FF
     - 797.55
     - 792.78
     - 792.50
     - 5.06
   * - ``rx_valid``
     - SS
     - 167.24
     - 158.08
     - 158.13
     - 9.10

The model is therefore right for the largest load on the ready outputs and safe for any smaller one. Where you
load them with less, the block has up to 16.52 ps more setup slack at ``cfg_arvalid`` than the model gives. Both
ports keep over 100 ps of setup slack. Releases 1.0 and 1.1 read no output back from its port.

The view check of release 1.2 (``build/area/handoff/check.txt``) passes 84 of 84 items. It compares an input
whose worst path reads an output back with the flat timing at the model's load of that output, and the report
gives both flat figures for each such input. At the model's load every one of them lies within 0.53 ps of the
model. Every other arc of every interface lies within the tolerance of 5 ps at the constraints' load.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with a functional ECO, as the level ``ers_eco2``. ``rx_ready`` now falls
before a beat that would start a packet while the release queue lacks room for its SOP, so that an SOP at the
pins is taken in the next cycle and its admission and drop-return bounds count from its transfer (*Tunja-ERS
interface*, sections Release queue and Timing bounds). The ECO adds 55 cells and removes 39, moves and resizes
none, and reroutes 135 nets (``runs/eco2.rst``). The figures of this section come from the layout of ``make
THREADS=8 eco2-final`` and the view check of ``make THREADS=4 eco2-handoff`` on the working tree of commit 05c7801.

Pins and constraints
~~~~~~~~~~~~~~~~~~~~

The ports, pins, pin order, outline, placement and clock tree are release 1.2's apart from the ECO's own cells,
and sign-off's frozen check against release 1.2's final layout passed 7 of 7 items. The functional constraints and
port budgets are release 1.2's. The three registers that the ECO adds join the scan chains, which now hold 1,105
to 1,107 flops, so scan patterns must be generated again for this release.

Timing of the ``rx_`` port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rx_ready`` register now also reads ``rx_eop``, through the hold buffer on that input and four new gates, to
know whether the next beat starts a packet. The setup slack of the ``rx_`` inputs at the constraints' 10 fF falls
accordingly, and the 355 ps input budget is still met at every corner:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Input, setup slack (ps)
     - 1.2, SS
     - 1.3, SS
     - 1.2, TT
     - 1.3, TT
     - 1.2, FF
     - 1.3, FF
   * - ``rx_eop``
     - 308.1
     - 11.8
     - 372.7
     - 179.1
     - 408.7
     - 269.4
   * - ``rx_valid``
     - 167.2
     - 34.3
     - 270.2
     - 186.5
     - 325.7
     - 271.5
   * - ``rx_sop``
     - 120.9
     - 67.3
     - 243.1
     - 205.4
     - 309.2
     - 280.3

``make compare-models MODELS_OLD=views/area MODELS_NEW=views/eco2`` gives the same change in the models: the setup
of ``rx_eop`` rises by up to 295.9 ps at SS, 195.6 at TT and 140.0 at FF, and every other interface moves by less
than 0.3 ps. Time the ``rx_`` port of release 1.3 from its own models. ``rx_valid`` still reads ``rx_ready`` back
behind its output buffer, and the view check compares it at the model's load as for release 1.2, where it passes
84 of 84 items with ``rx_valid`` at 24.99 ps in the model against 25.01 ps flat at SS.

Revision B
----------

Revision B is release 1.3's function with its faults fixed in the RTL, laid out anew from synthesis on release
1.2's outline and pins as the level ``ers_revb``. The drain starts a packet in every cycle in which a class may
start one, an SOP that has passed the pins never waits in the input buffer for room in the release queue, the
credit engine writes a drop return within two cycles in every state, a gap ages at every tick, and the epoch of
the next resync follows the ``cr_`` pins (*Tunja-ERS interface*, sections Drain, Release queue, Drop returns,
Gap timeout and Resets). The figures of this section come from release 2.1, whose layout release 2.2 keeps:
the layout of ``make THREADS=8 revb-final`` on commit dc64fc7, its view check (``make revb-handoff``) and
``make compare-models MODELS_OLD=views/area MODELS_NEW=views/revb``.

Pins and constraints
~~~~~~~~~~~~~~~~~~~~

The ports, the pin shapes and layers, the order of the pins along each edge, the die and the core are release
1.2's, and sign-off's frozen check of ``ers_revb`` holds them against release 1.2's final layout. The macro row
and the power grid are release 1.2's too. The functional constraints and the port budgets are unchanged, so
the block drops into release 1.2's place in the floorplan of the chip.

The cells, the wires and the clock trees are new. The scan chains hold 1,107 or 1,108 flops each and are
stitched anew, so scan patterns must be generated again for each release of this revision.

Outputs
~~~~~~~

Each output that has a buffer now drives its pin from that buffer alone, and the cells that read the output
inside the block sit ahead of the buffer. No output is read back from its port net, where release 1.2 read 287,
among them ``cfg_arready`` and ``rx_ready``. The setup of ``cfg_arvalid``, ``rx_valid`` and every other input
therefore no longer depends on the load that the chip puts on an output, and the timing models state it for any
load within their tables. The view check of revision B finds no read-back output in any corner and passes 84 of
84 items, every arc that it judges within 4.4 ps of the flat timing.

The largest load in the model is 46.08 fF on 532 outputs, 92.16 fF on 374 and 184.32 fF on 2 (release 1.2: 3
outputs at 23.04 fF, 533 at 46.08 fF, 369 at 92.16 fF and 3 at 184.32 fF). The constraints load every output
with 10 fF, within every limit.

``cr_epoch`` is cleared from the retimed fab reset, so in the first three clk_fab edges of a fab reset it can
show the epoch of a resync entry that the reset discards while ``cr_resync`` is 0. Read it only with
``cr_resync``.

Timing of the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_ready`` no longer reads ``rx_sop`` and ``rx_eop``, which release 1.3 added to its path, since the block now
counts the beats of the packet at the pins. The setup slack at the constraints' load, flat at each corner:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Input, setup slack (ps)
     - 1.3, SS
     - B, SS
     - 1.3, TT
     - B, TT
     - 1.3, FF
     - B, FF
   * - ``rx_eop``
     - 11.8
     - 280.3
     - 179.1
     - 362.2
     - 269.4
     - 401.6
   * - ``rx_valid``
     - 34.3
     - 62.3
     - 186.5
     - 210.8
     - 271.5
     - 288.3
   * - ``rx_sop``
     - 67.3
     - 278.0
     - 205.4
     - 360.4
     - 280.3
     - 400.0

``cfg_arvalid`` has 624.6 ps at SS, where release 1.2 had 548.1 ps with ``cfg_arready`` at 10 fF and 531.9 ps at
92.16 fF.

Timing models
~~~~~~~~~~~~~

Both models have the same 1,818 ports and 10,739 tables, and 10,733 tables have new indices, since the layout is
new. The table gives the largest increase and decrease, revision B less release 1.2, over every point of every
table of that kind, as in the section Release 1.1. The largest changes lie at the outer indices of the tables.

.. list-table:: Largest increase and decrease from release 1.2 to revision B, in ps
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Interface
     - Value
     - SS
     - TT
     - FF
   * - Reassembly input
     - Setup
     - +203.81, -186.87
     - +135.00, -152.38
     - +89.24, -126.10
   * - Reassembly input
     - Hold
     - +59.59, -97.97
     - +54.87, -65.55
     - +48.94, -41.43
   * - Egress output
     - Clock-to-output
     - +56.18, -135.67
     - +38.38, -75.81
     - +30.30, -42.88
   * - Credit output
     - Clock-to-output
     - +92.33, -151.14
     - +65.83, -85.65
     - +52.44, -49.48
   * - Pass-through input
     - Setup
     - +76.81, -100.27
     - +53.31, -67.76
     - +40.50, -50.93
   * - Pass-through input
     - Hold
     - +85.85, -66.97
     - +57.97, -46.79
     - +42.30, -33.42
   * - Pass-through output
     - Clock-to-output
     - +289.12, -154.52
     - +180.06, -89.99
     - +123.06, -54.35
   * - AXI4-Lite slave
     - Setup
     - +124.73, -107.07
     - +73.31, -74.51
     - +50.74, -60.11
   * - AXI4-Lite slave
     - Hold
     - +44.67, -65.17
     - +32.35, -42.63
     - +28.16, -25.41
   * - AXI4-Lite slave
     - Clock-to-output
     - +96.61, -145.75
     - +61.05, -88.22
     - +43.04, -56.44

Time the block from revision B's own models in ``views/revb/`` rather than from these differences.

Clock trees
~~~~~~~~~~~

The trees are built from SLVT buffers, and the latest register stands at 289.9 ps at SS in functional mode and
at 307.6 ps in shift mode (``make revb-own-checks``), against release 1.2's 300.8 and 324.0 ps. Balance each clock pin against the mean
arrivals of the hand-off constraints of this revision (``build/revb/handoff/ers_func_SS.sdc`` and the five
others), not against release 1.2's.

Open items
----------

``signoff/pending`` lists what sign-off and the project's own checks have not yet passed. None of its rows for
revision B changes what you integrate:

* ``test=workload +seed=31`` fails its throughput check on every release, because its traffic leaves every class
  queue empty for 115 cycles behind a 9,216-byte packet, which the interface allows.
* CI's early checks of releases 1.1 and 1.3 find no path for the scan-out bound on their synthesized netlists,
  where the chains are not yet stitched. The whole sign-off on each layout matches it.

Release 1.3 is not signed off. It keeps three faults that revision B fixes, each listed in ``signoff/pending``
(*Tunja-ERS design review*, rows D2, D4, D10 and D13):

* When no class that may start a packet has a deficit plus quantum above 0, the drain's round robin can leave
  ``tx_`` idle while a class may start a packet. Releases 1.0 to 1.3 and release 2.0 behave this way, release
  2.0 only where the choice moves in step with the bank being written.
* With 17 release queue entries in use, an expiry and a write-slot wait of the packet ahead can leave an SOP that
  has passed the pins waiting for room, and its drop credit can then come later than 10 clk_core cycles after its
  transfer.
* Under a stream of 64-byte drops one every two cycles while a lossless backlog drains, the credit engine's drop
  queue can overflow and lose a drop return (4 of 300 seeds of ``test=credits``).

Releases 1.0 to 2.0 can also lose a gap timeout tick where a packet's record write meets it, delaying that
expiry by one GAP_TIMEOUT, and a fab reset at the edge at which a resync reaches the pins can make the next resync
repeat the epoch that the sources last saw. Release 2.1 fixes both.

Updating the figures
--------------------

When the layout is rebuilt, read the figures again from the files of the new build. The DEF of this layout has no
SCANCHAINS section, so the chains were traced through the netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tables
     - Where the figures are read
   * - Outline, pins by edge, pin shapes, pass-through positions, supply straps
     - ``build/final/ers.def``, sections DIEAREA, PINS and SPECIALNETS, and the utilization from
       ``build/final/report.txt``
   * - Clock sinks, insertion delay, skew and means of clk_core and clk_cfg
     - ``build/checks/clock_report.txt`` (``make clock-report``), and ``build/clock_paths/`` (``make
       clock-paths``) for the buffers at each clock pin
   * - Worst slacks of the reset pins, the pass-through and the clk_cfg to clk_core paths
     - ``build/final/paths.txt``. It lists the three worst endpoints of each path group, so the west registers
       and ``rst_cfg_n`` were read with ``report_checks -from`` on ``build/final/ers.odb`` with the SS parasitics
       and ``constraints/ers_func.sdc`` in the layout tool.
   * - Scan chains
     - ``make scan-shift-sim``, which traces each chain of ``build/final/ers.v`` from ``scan_in[i]`` through
       buffers, inverters and lockup latches to ``scan_out[i]``, counting each inverter and each QN output as
       an inversion, and shifts a pattern through it. The domains were counted from the clock mux above each
       flop's clock pin.
   * - Port budgets, shift-mode constraints, reset bounds
     - ``constraints/ers_func.sdc``, ``constraints/ers_shift.sdc`` and ``signoff/ers.limits.toml``
   * - Maximum delays at the clock pins
     - ``build/handoff/ers_func_SS.sdc`` and the five other integration constraints
   * - Grid widths, spacings and pitches
     - ``flow/pdn.tcl``
   * - Static drop and block power
     - ``build/signoff_full/report.json`` of the whole sign-off, and ``ir/VDD.log`` and ``ir/VSS.log`` in the
       same folder for each rail
   * - Placed cells
     - ``build/signoff_full/report.json``, or ``make placed-cells``, which reads ``build/final/ers.def``
   * - Release 1.1, changes in the timing models
     - ``make compare-models``, which reads ``views/`` and ``views/eco1/``
   * - Release 1.1, view check and integration constraints
     - ``build/eco1/handoff/check.txt``, and ``build/eco1/handoff/ers_func_SS.sdc`` and the five others against
       those of ``build/handoff``
