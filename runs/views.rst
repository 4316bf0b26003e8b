View check of release 1.2
=========================

Release 1.2's view check (``make area-handoff``) failed 4 of its 84 items: the timing model read setup more
pessimistically than the flat timing of the layout at ``cfg_arvalid`` (16.52 ps at SS, 9.49 at TT, 5.06 at FF) and
at ``rx_valid`` (9.10 ps at SS), against a tolerance of 5 ps. This record traces the cause on the layout of commit
d4162aa (DEF d36a4b53…), with the build of release 1.2 and its hand-off folder ``build/area/handoff``, and gives
the change to the check that followed (`Check at the model's load`_), after which all three releases pass 84 of 84.

Reproduced
----------

``make THREADS=4 area-handoff`` on commit 97e2692 rebuilt no layout stage (every stage's inputs matched their
stamps) and gave the same 4 failures, 80 of 84 items passing. Its timing tables at SS, in
``build/area/views/check``, worst setup slack from each port:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Port
     - Flat, latency counted (ps)
     - Model (ps)
     - Model less flat (ps)
   * - ``cfg_arvalid``
     - 548.11
     - 531.59
     - +16.52
   * - ``rx_valid``
     - 167.24
     - 158.13
     - +9.10

Side by side
------------

The flat path of ``cfg_arvalid`` at SS, timed in the layout tool on the hand-off database with the SS SPEF and the
view check's constraints (``ers_func_SS_latency.sdc``), ends at ``u_cfg.cfg_rdata[26]``: 392.78 ps of data from the
port, a capture clock of 248.53 ps from ``clk_cfg``, and a setup time of 38.19 ps, so setup counted from the ports
is 182.44 ps. The model's ``setup_rising`` table of ``cfg_arvalid`` reads 198.89 ps at the same slews (19.14 ps on
the data pin, 16.17 ps on the clock pin). ``rx_valid`` ends at ``u_ingress.count_rx_beat``: 280.62 ps of data,
227.44 ps of clock, 16.83 ps of setup, 70.01 ps from the ports against the model's 79.13.

The sessions below are the layout tool's, each reading what ``flow/views.tcl`` reads, in its order, with one change
at a time and a report of the ports' paths before the model is written; their scripts and outputs stay in
``build/area/debug`` and are not part of the repository. In such a session the model written there disagrees with
the paths of that same session. At zero slews the model's table reads 195.41 ps (falling data) and 182.56 ps
(rising) at ``cfg_arvalid``, where the worst paths from the port give 179.22 and 160.51, and 77.35 and 74.05 ps at
``rx_valid`` against 68.20 and 63.94. The views' inputs do not move the model's tables at these ports by more than
0.01 ps when changed one at a time:

* the constraints read before the parasitics instead of after;
* ``set_driving_cell`` kept in the constraints (the guide's first note; ``flow/views.tcl`` drops it);
* the integration constraints, with the budgets as numbers, in place of the reference-pin budgets;
* ``set_load``, ``set_max_capacitance`` on the outputs or on their drivers' pins, a wire load on the outputs;
* coupling capacitances of the SPEF put to ground, the case analysis of ``scan_mode`` moved or removed.

The layout read from its DEF gives the same model as from its database. Each session loads one corner, as the
guide's second note asks, and its SPEF and database are byte for byte those of the check.

Cause
-----

The offset belongs to the port and not to its path: from ``cfg_arvalid`` it is 14.7 to 20.0 ps at each of five of
its endpoints timed alone, and it moves by at most 0.5 ps with the input buffer or the first NAND of the path
swapped for another cell or the parasitics of their nets dropped, while ``cfg_araddr[5]`` into the same register
``u_cfg.cfg_rdata[26]`` lies at most 0.67 ps from its model. The first gate behind ``cfg_arvalid`` is a NAND whose
other input is the net of the output port ``cfg_arready``, behind that output's buffer; the AND behind ``rx_valid``
reads ``rx_ready`` the same way.

In release 1.2 the clock tree stage buffers an output with ``insert_buffer`` on the port's net, which leaves the
logic that reads the output back on the port's side of the buffer: 287 outputs of release 1.2 have their port net
loaded by cells inside the block, ``cfg_arready``, ``cfg_awready``, ``cfg_wready`` and ``rx_ready`` among them,
against none in releases 1.0 and 1.1, where ``buffer_ports -outputs`` keeps those loads ahead of the buffer. The
edge of such a net, and through it the slew of the gate that reads it, follows the load that the chip puts on the
output. A Liberty arc of an input cannot depend on the load of another pin, and the writer times every input arc
with each output at the largest load of its tables: 92.16 fF in all for an output behind a ``BUFx2``, the buffer's
library limit. The flat timing loads every output with the constraints' 10 fF.

With ``cfg_arready`` and ``rx_ready`` loaded by 88.79 and 90.63 fF outside the block (92.16 fF with their pins'
3.37 and 1.53 fF), the flat paths of that session read 195.407 and 182.560 ps at ``cfg_arvalid`` and 77.352 and
74.047 ps at ``rx_valid``, the model's figures to within 0.01 ps. With the view check's own constraints they move
from 184.17 to 200.36 ps (``cfg_arvalid``, falling data), 16.19 ps, the difference that the check reads at SS with
the port slews of its model session. ``cfg_awvalid`` (+4.07 ps) and ``cfg_wvalid`` (+2.93 ps) are the next ports of
the check's list at SS for the same reason, within the tolerance.

The model is therefore right for the largest load that it allows on those outputs and stricter than the block at
the constraints' load, which is why it reads more pessimistic; the two guide notes are already followed by
``flow/views.tcl`` in all three releases and play no part. Releases 1.0 and 1.1 are not affected, having no output
port net that the block reads. The layouts stay as released: reading the outputs back ahead of their buffers would
change release 1.2's layout.

Check at the model's load
-------------------------

An arc of an input in the model has no load of an output among its indices, so where the input's path runs
through a cell that reads an output back, the model states the arc at the largest load that its tables allow on
that output. The view check now judges such an input against the flat block at that same load
(``scripts/check_views.py`` and ``scripts/check_views.tcl``, commit f9239ed).

The flat session with clock latency counted (``flat_func_latency_<corner>``) writes its port table as before and
then a read-back section. It lists the outputs whose port net drives cells inside the block and times every input
twice, at the constraints' load and with the net of each listed output brought to the model's largest load for
that output. That load is the largest ``total_output_net_capacitance`` index of the output's tables in the
model, and for every output of the three releases it equals the pin's ``max_capacitance``, which is the library
limit of its driver (92.16 fF for the ``BUFx2`` behind the ready outputs). The port is loaded with that figure
less the net's own capacitance, 88.79 fF on ``cfg_arready`` and 90.63 fF on ``rx_ready`` at SS, and the
constraints' loads are set again before the session's own end checks run.

An input whose worst path at either load crosses a cell with an input on such a net is compared with the model at
the model's load. Every other item is compared as before, the tolerance stays 5 ps and there are still 84 items.
For each read-back input the report (``check.txt``) gives both flat figures, the model's and the one compared. The
check cannot run, and so fails, where the flat table has no read-back section, lacks an input in it, lists fewer
outputs than it counts, or gives an output's net another load than the model's largest. ``tests/test_checks.py``
holds a bad case whose model is 10.5 ps looser than the flat block at ``rx_valid`` at the model's load and 1.5 ps
at the constraints' load, which fails ``SS reassembly input setup``. The same case with the model matching at the
model's load passes that item, and five edits of the read-back section each stop the check.
``make THREADS=4 test-checks`` passed 57 of 57.

Results
-------

The three hand-offs were checked with ``make THREADS=4 handoff``, ``make THREADS=4 eco1-handoff`` and ``make
THREADS=4 area-handoff`` on commit f9239ed, in the build of the three releases from the flow library
(``runs/flow_library.rst``). Before each run, every stamp command of ``make -n`` for that target was run into a
scratch file and matched its stamp in the build (10, 27 and 21 stamps), so no layout stage was due. The logs show
that only the integration constraints (byte for byte as before), the README copy, the check and the checksums
ran. The DEFs stay fc81c551…, 29be4764… and d36a4b53…, and every abstract and model in the hand-off folders
equals the committed one in ``views/``, ``views/eco1/`` and ``views/area/``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 18 16

   * - Release
     - Make target
     - Before
     - After
     - Read-back outputs
   * - 1.0
     - ``make THREADS=4 handoff``
     - 84 of 84
     - 84 of 84
     - 0
   * - 1.1
     - ``make THREADS=4 eco1-handoff``
     - 84 of 84
     - 84 of 84
     - 0
   * - 1.2
     - ``make THREADS=4 area-handoff``
     - 80 of 84
     - 84 of 84
     - 287

Before is the previous check. For releases 1.0 and 1.1 it is the hand-off of the flow library's rebuild
(``runs/flow_library.rst``, ``make THREADS=8 handoff`` and ``eco1-handoff``), whose reports equal the new ones
but for a note per corner that no output is read back. For release 1.2 it is the previous
``check_views.py`` read from this run's tables with the read-back section taken out (``--tables``), which gives
the four failures above to the hundredth. The four items, in ps of setup slack:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - Item and port
     - Flat, 10 fF
     - Flat, model's load
     - Model
     - Worst of item after
     - Apart at 10 fF
     - Apart at model's load
   * - SS AXI4-Lite slave setup, ``cfg_arvalid``
     - 548.11
     - 531.92
     - 531.59
     - +1.32 (``cfg_awaddr[10]``)
     - +16.52
     - +0.33
   * - TT AXI4-Lite slave setup, ``cfg_arvalid``
     - 710.52
     - 701.35
     - 701.04
     - +1.10 (``cfg_awaddr[10]``)
     - +9.49
     - +0.31
   * - FF AXI4-Lite slave setup, ``cfg_arvalid``
     - 797.55
     - 792.78
     - 792.50
     - +0.84 (``cfg_awaddr[10]``)
     - +5.06
     - +0.28
   * - SS reassembly input setup, ``rx_valid``
     - 167.24
     - 158.08
     - 158.13
     - +0.22 (``rx_sop``)
     - +9.10
     - -0.05

Apart is the flat slack less the model's, positive where the model is stricter. The read-back inputs of release
1.2 are ``cfg_arvalid``, ``cfg_awvalid``, ``cfg_wvalid`` and ``rx_valid`` at each corner, behind ``cfg_arready``,
``cfg_awready``, ``cfg_wready`` and ``rx_ready``, and at SS and TT the setup of ``cfg_araddr[10]`` and
``cfg_araddr[11]``, which read ``cfg_rdata[3]`` back. At the model's load every one of them lies within 0.53 ps
of the model (``cfg_awvalid`` at SS, +4.07 ps at 10 fF). Their hold reads the same at both loads to 0.03 ps. From
``build/area/handoff/check.txt``::

  note  SS cfg_arready (driven by BUFx2_ASAP7_75t_R): 10 fF on the port in the constraints, 13.37 fF on its net;
        the model's load 92.16 fF on its net (the largest load of its tables, equal to its max_capacitance),
        88.79 fF on the port
  note  SS AXI4-Lite slave setup at cfg_arvalid, reading cfg_arready back: flat 548.11 ps at the constraints'
        load, 531.92 ps at the model's load (compared), model 531.59 ps; model less flat +16.52 and +0.33 ps
  pass  SS AXI4-Lite slave setup: 43 ports, worst +1.32 ps at cfg_awaddr[10] (tolerance 5), 5 compared at the
        model's load of the outputs that they read back

Up to 10 other input arcs a corner move by at most 0.25 ps at the model's load (``rx_sop`` setup at SS) without a
read-back net on their worst path, through slews further along it. They are compared at the constraints' load, and
the report counts them in a note.

Not run
-------

No layout stage and no sign-off ran. The checks took 63.0, 64.5 and 56.6 s.
