First floorplan and global placement
====================================

The netlist of the first full synthesis (commit 5e6973c) went through
``make place``: floorplan, scan swap, taps, pins, power grid, timing-driven
global placement, twelve scan chains stitched by location, and a second,
incremental placement. Timing is at SS with ideal clocks, wires estimated from
the placement, 5% derates (10% on the macros), the setup uncertainties and the
scan flops and clock gates in place.

Floorplan
---------

================================= ===================================
Figure                            Value
================================= ===================================
core                              252.288 x 166.320 um
die                               256.608 x 170.640 um
cells after the scan swap         8,460.7 um2, 12,962 scan flops
macros                            13,639.9 um2
utilization                       52.7%
west and east columns             16.2 um and 18.1 um
macro row                         43.2 to 127.2 um, 84 um tall
================================= ===================================

Every macro was found by master and instance name and placed as planned. The
west and east columns leave rows of 14.2 um and 16.1 um beside the macros, so
every row there gets taps.

Placement
---------

========= ========== ============== ========
Clock     WNS (ps)   TNS (ps)       Failing
========= ========== ============== ========
clk_core  -156.8     -122,858.1     1,861
clk_cfg   +194.8     0              0
clk_fab   +183.0     0              0
========= ========== ============== ========

The cells take 8,597.4 um2 after placement (the timing-driven placement added
6%), 54% of the core with the macros. The chains hold 1,080 or 1,081 flops
each (11,231 on clk_core, 617 on clk_cfg, 1,114 on clk_fab) with two lockup
latches, and the final overflow was 0.095.

The failing clk_core endpoints by unit, with the worst path of each:

============== ======= ========= ============================================================
Unit           Failing WNS (ps)  Worst path
============== ======= ========= ============================================================
u_resequencer  977     -156.8    ``u_reseq_state`` read data to ``gap_age[56][0]``
u_link         50      -118.5    ``u_link1`` read data to ``queue_active[0]``
u_admission    109     -112.7    ``u_reseq_state`` read data to ``occupancy[3][8]``
u_drain        150     -80.3     ``tokens[1][25]`` to ``deficit[7][17]``
u_free_list    520     -71.7     ``u_reseq_state`` read data to ``free_map[0][168]``
u_ingress      18      -51.5     ``u_reseq_state`` read data to ``beat_count[1]``
u_buffer       11      -15.7     ``u_link1`` read data to the ``ce_in`` of ``u_bank1_hi``
u_cfg          11      -14.1     ``sent[2]`` to ``sent[31]`` of counter 3
u_credit_fifo  15      -12.3     ``u_credit.grant_owed[4]`` to ``storage[4][22]``
============== ======= ========= ============================================================

Diagnosis
---------

Most misses start at a macro's read data. The fakeram clock-to-output is 240 ps
at SS with the 10% derate of a typical-only view, and the resequencer's state
record then feeds the gap ages, the admission occupancy, the free map and the
ingress counters in the same cycle. The link memory's next-unit field feeds the
queue state and the next bank enable in the same way. These paths need a
register behind the read data, or less logic in that cycle, before timing
repair can close them. The drain's token and deficit update is 80 ps short on
its own. Clock tree, hold and repair were not run.

``signoff run signoff/ers.toml --early build/place/ers.def`` passed lock,
placement (taps), sdc, constrained and exceptions in both modes.

Later RTL
---------

A clean clone at commit c97de4d (RTL of 5990521) ran ``make place`` in one
minute: 49,458 cells, 12,996 scan flops, a core of 251.856 x 166.320 um, and
clk_core at -200.1 ps WNS and -148.7 ns TNS over 1,744 endpoints. The other two
clocks met.
