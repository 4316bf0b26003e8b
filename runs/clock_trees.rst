Clock trees redesigned for margin
=================================

The last routed layout of the old tree stage (run 5 of ``runs/signoff_layout.rst``) failed the project's
clock report: clk_core reached 377.1 ps at SS with 77 ps between its earliest and latest register, and
scan_clk 397.5 ps in shift mode. ``make clock-paths`` (``scripts/clock_paths.tcl``) prints the stage-by-stage
path of the latest and the earliest register of each clock at SS. On that layout, with extracted wires, the
latest clk_core register was behind a buffer-entry clock gate::

  master               instance                                   x_um   y_um fanout  in_ps  out_ps
  AO22x2_ASAP7_75t_R   u_core_clock_mux.u_mux                     136.3  164.3    1      3.1   43.2
  BUFx12f_ASAP7_75t_L  clkbuf_0__014250_                          136.6  164.6    1     43.4   66.3
  BUFx12f_ASAP7_75t_L  clkbuf_2_0__f__014250_                     131.0  129.7    2     70.9   95.0
  BUFx12f_ASAP7_75t_L  clkbuf_leaf_0__014250_                     134.5   39.3    6    109.6  144.6
  BUFx6f_ASAP7_75t_L   clkbuf_leaf_3__014250_                     112.6   37.4    1    152.6  178.2
  ICGx3_ASAP7_75t_R    u_egress.g_entry[1].u_entry_gate.u_icg     111.7   37.1    1    178.4  207.1
  BUFx12f_ASAP7_75t_L  clkbuf_0__014252_                          113.6   36.6    5    207.5  239.6
  BUFx12f_ASAP7_75t_L  clkbuf_2_2__f__014252_                     123.3   70.1    4    251.6  288.0
  BUFx12f_ASAP7_75t_L  clkbuf_leaf_10__014252_                     61.6   99.2   35    319.8  366.7

Three causes show in these paths. The RVT clock mux takes 40 ps before the tree starts. Each clock gate
drives one subtree for all its registers, and 6,900 of the 11,659 clk_core registers sit behind 25 gates
whose registers spread across the macro row: a buffer entry's gate drove 554 registers over 85 x 120 um
around bank 0, an egress entry's 542 over 183 um along the south edge. The builder's branch points for
these subtrees fall on the macros and are moved to the nearest legal rows, so the paths run south of the
row and back (135 um from ``clkbuf_0`` to ``clkbuf_2_3`` in one case), and after legalization the
gated branches come out 50 to 70 ps late while the balancer pads every ungated branch towards them. The
clk_cfg and clk_fab roots got three and two pads (20 ps each) to bring their means to clk_core's.

Trials at the tree stage
------------------------

Each trial ran the tree stage with repair on the placed design of 82fe013, judged on placement estimates at
SS with the late derate. "Legal" is func mode after legalization, "repaired" the latest of both modes after
setup and hold repair, which includes the scan_clk buffer in shift mode.

=========================================================== ================ ================
Tree stage                                                  clk_core legal   clk_core repaired
=========================================================== ================ ================
old stage at the new floorplan                              311 to 399 ps    331 to 420 ps
builder's gate copies                                       280 to 341 ps    303 to 360 ps
LVT mux and gates                                           302 to 392 ps    323 to 414 ps
builder's copies, LVT, 50 ps leaf slew                      277 to 347 ps    298 to 368 ps
the same, 80 um between tree buffers                        300 to 354 ps    320 to 375 ps
builder's copies and LVT, libraries' leaf slew              294 to 360 ps    315 to 381 ps
builder's copies, LVT, 50 ps, tree evened after legalizing  277 to 347 ps    307 to 361 ps
own copies of wide gates, builder's copies, LVT, evened     269 to 318 ps    300 to 339 ps
own copies alone, 40 um tiles                               298 to 362 ps    318 to 382 ps
own copies alone, 30 um tiles                               290 to 357 ps    312 to 378 ps
own copies and builder's copies, LVT, 50 ps                 269 to 318 ps    289 to 339 ps
the same with a 12-drive scan_clk buffer (kept)             266 to 318 ps    286 to 338 ps
=========================================================== ================ ================

The builder copies small gates but left the four buffer gates, three counter gates and the global
configuration gate whole, and those held the latest registers. The stage now copies every gate whose
registers spread over 60 um itself, one copy per 40 um tile of 24 registers or more, before the builder runs
with its own copying. Evening the tree after legalization cut clk_core's spread but moved clk_fab 30 ps later,
so it was left out. The clock muxes and gates are LVT, and the roots of clk_cfg and clk_fab are padded only
while a pad narrows their joint spread with clk_core (``flow/cts.tcl``).

Result
------

The first routed layout of the new stage (commit 739dac5, ``make final clock-report clock-paths``) passes all
29 checks of the clock report. Figures are at SS on extracted wires.

=================================== ================ ================
Figure                              run 5            739dac5
=================================== ================ ================
clk_core latest register            377.1 ps         301.4 ps
clk_core skew                       77.0 ps          58.6 ps (50.2 with cfg)
clk_cfg latest register             348.0 ps         281.3 ps
clk_fab latest register             331.9 ps         278.5 ps
core and cfg registers together     not measured     50.2 ps
scan_clk latest register            397.5 ps         322.1 ps
scan_clk spread                     77.0 ps          58.6 ps
=================================== ================ ================

The latest clk_core and scan_clk registers are still behind a buffer-entry gate, now a copy of it 3 um from
its 11 registers::

  BUFx12f_ASAP7_75t_L  clkbuf_leaf_13__014549_                     122.2   76.3    5    226.5  267.7
  ICGx4DC_ASAP7_75t_R  u_buffer.g_entry[1].u_entry_gate.u_icg_copy2  122.0   79.5   11    270.7  318.9

Hold repair resized some gate copies back to RVT, since the LVT gates are barred after the tree stage.
The layout of 3662014, with the credit FIFO's retimed resets, gave clk_core 321.1 ps with 44.7 ps of skew
and scan_clk 341.9 ps with a 72.2 ps spread (``make final clock-report``): every limit holds, but the
scan_clk figures miss the 330 ps and 60 ps aims, because clk_fab's root was padded at the tree stage and
came out 45 ps ahead of clk_core's latest registers after repair.
