Flow library
============

Before commit 877836d the area-recovered level ran from ``flow/area/``, which linked fourteen of the ers
level's scripts and two of its settings files and held full copies of ``cts.tcl``, ``floorplan.tcl`` and
``backend.tcl`` with a few blocks changed. A fix to one of those stages reached one level only. Commits 877836d
and 82c455b give every stage one script in ``flow/``. The changed blocks became switches that the scripts read
from the settings, and the area-recovered level's folder ``flow/settings/area/`` now holds only the values that
differ from ``flow/settings/`` (``doc/plan.rst``, Flow scripts and levels). The ers values of the new switches
keep release 1.0's commands, so the three releases must rebuild byte for byte.

Rebuild
-------

The build folder held the three released builds. Every stage of every level reran, because each one reads
``flow/setup.tcl`` or the synthesis script, and both changed. The ECO patch of release 1.1 did not rerun,
because its inputs, the three synthesized netlists, came out byte for byte as before. The commands ran one after
the other on the build inputs of commit 82c455b:

.. code-block:: text

   make THREADS=8 final         297 s
   make THREADS=8 eco1-final    105 s
   make THREADS=8 area-final    756 s

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Release
     - DEF
     - sha256 before and after
   * - 1.0
     - ``build/final/ers.def``
     - fc81c551de31469204b93cd897aa94a236eda11a7e3a3f77120117b067103763
   * - 1.1
     - ``build/eco1/final/ers.def``
     - 29be47645d4515f3a1e79d0dad79b231779ba97cb5fa8dda0ab33c1852f07afc
   * - 1.2
     - ``build/area/final/ers.def``
     - d36a4b5319cd2e5e644bcdac37c0df9ffaac69fffdb8d050b18e3788b18d6621

The synthesized netlists of the three levels and the floorplan DEFs of ``ers`` and ``ers_area`` were also
compared with copies taken before the rebuild, and each was the same. The logs show the switches at work:

.. code-block:: text

   floorplan: 0 clock gates of synthesis take scan_en on their test enable                    (ers)
   floorplan: 356 clock gates of synthesis take scan_en on their test enable                  (ers_area)
   floorplan: 1818 ports, signal pins in release 1.1's order on every edge                    (ers_area)
   cts: 287 outputs got a buffer                                                              (ers_area)
   cts: hold is left to the later stages                                                      (ers_area)

Checks after the rebuild
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make THREADS=8 handoff``
     - ``check-views: PASS (84 checks)``, 131 s
   * - ``make THREADS=8 eco1-handoff``
     - ``check-views: PASS (84 checks)``, 99 s
   * - ``make THREADS=8 area-handoff``
     - ``check-views: FAIL (4 of 84 checks)``, at ``cfg_arvalid`` (+16.52 ps at SS) and ``rx_valid`` (+9.10 ps),
       as listed in ``signoff/pending``
   * - ``make THREADS=8 area-hold-correlation``
     - PASS, sign-off reads hold at most 0.97 ps worse than the flow (shift_SS)
   * - ``make check-floorplan``, ``make area-check-floorplan``
     - PASS (34 checks) each
   * - ``make -n ci``
     - resolves, exit status 0

The settings lookup stops on a settings file that neither folder holds. With ``SETTINGS_DIR=flow/settings/area``
it read the ECO stage's settings (``place``, ``cts``, ``route`` and ``eco1``) with the area-recovered level's
values, and refused a name that does not exist:

.. code-block:: text

   eco1 settings on the area level: hold_margin 8, gate_tile_min 4, eco_prefix eco1_, keep_port_drivers 1
   refused: settings: no eco2.tcl in flow/settings or flow/settings/area

Not run
-------

No whole sign-off run, ``make own-checks`` or ``make ci`` ran on these builds. The equivalence jobs and the
layout pictures did not run either, and of ``tests/test_checks.py`` only its three floorplan tests ran.
The ECO stage was not run on the area-recovered level's settings, since no ECO of release 1.2 exists yet. Only
its settings lookup was checked, as shown above.
