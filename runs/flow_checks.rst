Flow checks on bad inputs
=========================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro placement and an unconnected
supply. Each case was run once on a damaged copy of one input, on a test top in
the build folder that had the real ports, the control units and the eight
macros. Every run stopped with an error and left no database behind.

================================== ================= =========================================
Damage                             Stopped at        Report
================================== ================= =========================================
output delay of ``tx_*`` removed   ``check_setup``   286 unconstrained endpoints
synchronizer renamed in the SDC    ``read_sdc``      ``u_credit_fifo.u_write_sync`` not found
channel width set to -20 um        macro placement   ``u_bank0_hi`` overlaps ``u_bank0_lo``
channel width set to 40 um         macro placement   ``u_bank1_hi`` outside the core
VSS connection of gates removed    power grid        VSS pins of 583 AND2x2 not connected
================================== ================= =========================================

All five stopped ``make floorplan``. The layout tool's own lines are kept in
``tools/logs/flow_checks.txt``.

The layout tool caught the macro and supply faults before the flow's own checks
were reached, so those checks were also run on the good floorplan database
with one macro moved and one supply pin cut by hand:

::

    check_macros failed as it should: illegal macro placement:
      u_datapath.u_bank1_lo.g_256x256.u_ram overlaps u_credit.u_credit_state.g_128x64.u_ram
    check_supplies failed as it should: unconnected supply pins (1): _068207_/VSS

With the inputs restored, ``make place`` passed, and a second ``make place``
rebuilt nothing. Touching ``flow/place.tcl`` without changing it rebuilt nothing
either, since each stage goes by the content of its inputs.
