Hold buffers by cause on the closing layout
===========================================

``make hold-buffer-report`` (``scripts/hold_buffer_report.py``) ran as part of ``make signoff`` on a clean
checkout of commit babc331, whose layout a clean checkout of 63db886 rebuilds unchanged. It times both modes at
SS, TT and FF on the extracted wires and books each hold buffer by the worst hold path through it.

A buffer is needed in a scene (a mode at a corner) when its worst hold path there, less the delay of every
hold buffer on that path, has negative slack. It is counted in the column of every scene that needs it, and
once in the last column, under the cause of the scene where that slack is smallest, whether a scene needs it
or not. The causes are tried in this order: macro pins (the path ends at a macro input), scan (it ends at a
scan input, a scan enable, a lockup latch or scan_out, or starts at scan_in or scan_en), the pass-through bus,
core to cfg, the other ports (``rx_``, ``tx_``, ``cr_`` and ``cfg_``) and other paths.

.. code-block:: text

                          func SS        func TT        func FF       shift SS       shift TT       shift FF     all scenes
                    count     um2  count     um2  count     um2  count     um2  count     um2  count     um2  count     um2
  macro pins            0     0.0      0     0.0     50     3.7      0     0.0      0     0.0     50     3.7    213    13.2
  pass-through bus    435    28.9    610    43.1    750    53.3    431    28.6    525    36.7    614    43.3    807    56.6
  core-to-cfg           0     0.0      0     0.0      0     0.0      0     0.0      0     0.0      0     0.0     13     0.8
  scan                 15     1.0    163    11.8    376    24.6     27     1.9    174    12.5    387    25.3   2198   131.2
  other ports         325    25.1    311    24.0    326    25.1    353    27.0    328    25.2    311    24.0    408    30.7
  other                 0     0.0     82     5.6    220    14.4      6     0.4     88     6.0    226    14.8    541    33.3
  needed              775    55.0   1166    84.4   1722   120.9    817    57.9   1115    80.4   1588   111.1   1770   124.4
  needed below 8 ps  1015    73.8   1643   116.3   2519   168.4   1049    76.1   1661   117.6   2539   169.8   2541   169.9
  needed in no scene                                                                                             2410   141.3
  total                                                                                                          4180   265.7

  pass  hold buffers classified: 4180 of 4180 buffers
  pass  hold buffer area: 265.67 um2 in 4180 buffers, 2.81% of the standard-cell area (budget 946.84 um2, 10%)

The 4,180 hold buffers take 265.7 um2, 2.81% of the 9,468.4 um2 of standard cells (taps, fill and decap left
out), against the specification's 10%. Scan takes half of them, and most of the scan buffers pad paths that
pass at 0 ps but fall inside the repair's 8 ps margin at FF. The pass-through bus needs the most in every scene,
because its 528 input and output registers sit at the pins. No buffer serves core-to-cfg paths in any scene:
the clk_cfg registers lie within the clk_core spread (``runs/clock_trees.rst``).

The rule is an estimate in two ways. Taking the buffers out would also change wire and load delays, and every
buffer of a chain on a needed path is counted as needed.
