Routing after the link column fix
=================================

``runs/route_first.rst`` traced the router's markers to the floorplan: the link column stood 14 nm east of
``u_bank0_hi``, where the obstructions of the two macros break the M1 to M4 spacing rule along their whole
height, and ``u_link1`` sat on ``u_link0`` with no gap, hemming in the lower memory's top pins. Commit
82fe013 abuts every macro column that follows another, ends each channel on a column step so the next macro
starts on the grid, and lifts the upper memory of a stacked column to the next eight-row step above the lower
one's top (a 1.2 um gap, where the row and M4 track grids meet). The floorplan check takes the taller link
column and checks the gap::

  pass  macro row: bottoms at [41.04] um, tops at [125.04, 126.24] um, 85.20 um tall (target 84.0 to 86.16)
  pass  stacked column: u_link0/u_link1 share one column, gaps 1.200 um (target 0.27 to 2.16)

The layout of 739dac5 (``make final``) routed with no marker, and so did that of 3662014::

  [INFO DRT-0199]   Number of violations = 0.

A sign-off run of the checks that the layout touches (``signoff run signoff/ers.toml --only
equiv,rtl,structure,crossings,routing,clocks,slack,electrical``, on the layout of 739dac5) passed equiv, rtl
(353 of 42,065 compare points on random cycles), structure, crossings, electrical, slack (setup +16.8 ps,
hold +8.0 ps) and clocks. Routing failed only because nothing failed under the pending row of the old marker,
which was then removed.

=================================== ================ ================
Figure                              b9fdf41          739dac5
=================================== ================ ================
router markers, detailed routing    9                0
markers in sign-off's routing check 1                0
setup WNS at SS (sign-off)          +27.2 ps         +16.8 ps
worst hold (sign-off)               +9.2 ps          +8.0 ps
hold buffers                        5,681            4,432
=================================== ================ ================

The ICG copies of the new tree stage (``runs/clock_trees.rst``) passed the equivalence and RTL checks
unchanged.
