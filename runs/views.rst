View check of release 1.2
=========================

Release 1.2's view check (``make area-handoff``) fails 4 of its 84 items: the timing model reads setup more
pessimistically than the flat timing of the layout at ``cfg_arvalid`` (16.52 ps at SS, 9.49 at TT, 5.06 at FF) and
at ``rx_valid`` (9.10 ps at SS), against a tolerance of 5 ps. This record traces the cause on the layout of commit
d4162aa (DEF d36a4b53…), with the build of release 1.2 and its hand-off folder ``build/area/handoff``.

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

Not run
-------

``make handoff`` and ``make eco1-handoff`` were not run, since nothing on their path changed. No sign-off ran.