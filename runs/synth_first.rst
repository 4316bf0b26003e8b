First full synthesis
====================

The first synthesis of the integrated RTL (commit 5e6973c) ran with the
functional constraints at the slow corner, RVT and LVT cells, flops from RVT
alone, registers kept with their names and polarity, and every instantiated
clock gate kept.

============================== ==============
Figure                         Value
============================== ==============
cells                          50,898
registers                      12,968
clock gates                    29
area, cells and macros         20,931.4 um2
area, macros                   13,639.9 um2
area, cells                    7,291.5 um2
worst slack, wires by fan-out  -221.4 ps
============================== ==============

The cell count lies at the planned 50,000, so the class count stays at 8. With
the flops swapped to SDFHx1 the cells take 8,460.7 um2, 8% above the plan's
7,800 um2, and the outline that follows at 52% utilization is 252.3 x 166.3 um,
against the planned 249 x 166 um.

The estimate of the layout missed clk_core by 45 ps, on the path from the
egress tags to ``tx_eop``. The timing of the placed design below shows that the
misses that matter lie elsewhere, on the macro read paths. Equivalence of this
netlist with the RTL was not run.
