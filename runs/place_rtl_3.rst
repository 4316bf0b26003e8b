Placement round 3 of the clk_core RTL fixes
===========================================

Round 2 left tx_ready in the link engine's pop and the count adders behind the late select. This round was
placed like round 1.

Fix
---

* The drain claims its read slot with a credit that counts a unit whose last beat waits on tx, so tx_ready
  only enters the read itself.
* Both outcomes of every admission count are sums marked for synthesis to keep, and so are the kept and
  new-turn deficits and the two bucket values, so the late flag and the round robin only select.
* The expiry search finds the first due record of each group of sixteen in one cycle and the group in the
  next. An expiry clears its record's age as it starts, and a candidate written in any of the last three
  cycles waits.

Result
------

============ ========== =========== ======== =============
Run          WNS (ps)   TNS (ns)    Failing  Cells (synth)
============ ========== =========== ======== =============
Round 2      -105.4     -15.3       358      47,150
Round 3      -138.1     -15.8       328      47,663
============ ========== =========== ======== =============

Admission, the expiry search and the drain no longer fail. The batch registers of round 2 are now the worst,
from ``u_drain.select_valid``, whose flop (267 ps) and first gate (171 ps) drive the long way to the link
manager::

    -138.1     10 u_link.first_items[]                           from u_drain.select_valid
    -71.5      14 u_reseq_state write data                       from the state read data
    -62.6       6 u_link1 address                                from u_drain.select_valid

The write data path now runs through the rotation by E, the run search and a chain of four complex gates that
selects E + k. The testbench at eight classes passes eight of nine runs as before, and the class harness
passes.
