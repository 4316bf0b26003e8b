Tunja-ERS interface
===================

Tunja-ERS (level and top module ``ers``) takes reassembled packets from the fabric on the ``rx_`` port,
restores their order per source card and class, stores them in a shared 32 KB buffer and sends them to the
egress packet processor on the ``tx_`` port. Each class is shaped by a token bucket, and the classes share the
port by deficit weighted round robin. Buffer credits go back to the source cards on the ``cr_`` port in the
fabric clock domain. A 528-bit pass-through bus crosses the block from ``pt_in_data`` to ``pt_out_data``, and
an AXI4-Lite slave on ``cfg_`` holds the configuration and the counters.

This document gives what you see at the ports and registers. The timing bounds that the testbench asserts
are collected in `Timing bounds`_, and every other section refers to them by name.

Terms
-----

The following terms are used throughout:

* A *beat* is one transfer of 256 bits (32 bytes) on ``rx_`` or ``tx_``.
* A *unit* is 64 bytes, one buffer word, which holds two beats. A packet of L bytes has ceil(L/32) beats and
  ceil(L/64) units, and its last unit can hold a single beat.
* A *credit* is the right to send one unit.
* A *VC* (virtual channel) is one (source, class) pair. There are 32 sources and NUM_CLASSES classes numbered
  from 0, so 32 x NUM_CLASSES VCs. NUM_CLASSES is a design parameter of 6 to 8 and is 6 in this block (192
  VCs). Each VC has its own sequence numbers and credits.
* *Lossless* and *lossy* classes are set by CLASS_CTRL. A lossless class is never dropped at admission.
* Cycles are counted in rising edges of the clock named. *Edge 1* after a reset is the first rising edge at
  which the reset pin is high again.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - Core clock, 1.125 GHz (0.8889 ns)
   * - ``clk_cfg``
     - 1
     - in
     -
     - Configuration clock, clk_core divided by 2, rising edges aligned with clk_core
   * - ``clk_fab``
     - 1
     - in
     -
     - Fabric clock, 1.0 GHz, asynchronous to the others
   * - ``scan_clk``
     - 1
     - in
     -
     - Scan shift clock, 100 MHz, used only when ``scan_mode`` is 1
   * - ``rst_core_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - Configuration reset, active low
   * - ``rst_fab_n``
     - 1
     - in
     - async
     - Fabric reset, active low
   * - ``scan_mode``
     - 1
     - in
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - 12
     - in
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - scan_clk
     - Scan chain outputs

In functional mode ``scan_mode`` and ``scan_en`` are both 0. In shift mode both are 1, every flop is clocked
by ``scan_clk`` and the memories are held idle. Functional behaviour after shift mode is defined only after
all three resets have been asserted together.

Reassembly input
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``rx_data``
     - 256
     - in
     - clk_core
     - Beat data, packet byte 32b+i of beat b in bits [8i+7:8i]
   * - ``rx_sop``
     - 1
     - in
     - clk_core
     - First beat of a packet
   * - ``rx_eop``
     - 1
     - in
     - clk_core
     - Last beat of a packet
   * - ``rx_empty``
     - 5
     - in
     - clk_core
     - Empty bytes of the last beat, valid with ``rx_eop``
   * - ``rx_src``
     - 5
     - in
     - clk_core
     - Source card, valid with ``rx_sop``
   * - ``rx_cls``
     - 3
     - in
     - clk_core
     - Class, valid with ``rx_sop``. Classes NUM_CLASSES to 7 are discarded (see `Unused classes`_).
   * - ``rx_seq``
     - 8
     - in
     - clk_core
     - Sequence number of the packet on its VC, valid with ``rx_sop``
   * - ``rx_len``
     - 14
     - in
     - clk_core
     - Packet length in bytes, 64 to 9,216, valid with ``rx_sop``
   * - ``rx_epoch``
     - 1
     - in
     - clk_core
     - Credit epoch of the credits the packet used, valid with ``rx_sop``
   * - ``rx_valid``
     - 1
     - in
     - clk_core
     - The beat on ``rx_`` is valid
   * - ``rx_ready``
     - 1
     - out
     - clk_core
     - The block accepts the beat

Egress output
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``tx_data``
     - 256
     - out
     - clk_core
     - Beat data, same byte order as ``rx_data``
   * - ``tx_sop``
     - 1
     - out
     - clk_core
     - First beat of a packet
   * - ``tx_eop``
     - 1
     - out
     - clk_core
     - Last beat of a packet
   * - ``tx_empty``
     - 5
     - out
     - clk_core
     - Empty bytes of the last beat, valid with ``tx_eop``
   * - ``tx_src``
     - 5
     - out
     - clk_core
     - Source card, valid with ``tx_sop``
   * - ``tx_cls``
     - 3
     - out
     - clk_core
     - Class, valid with ``tx_sop``
   * - ``tx_len``
     - 14
     - out
     - clk_core
     - Packet length in bytes, valid with ``tx_sop``
   * - ``tx_valid``
     - 1
     - out
     - clk_core
     - The beat on ``tx_`` is valid
   * - ``tx_ready``
     - 1
     - in
     - clk_core
     - The egress packet processor accepts the beat

Credit output
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``cr_grant_valid``
     - 1
     - out
     - clk_fab
     - Lane 0 carries a grant
   * - ``cr_grant_src``
     - 5
     - out
     - clk_fab
     - Source of the lane 0 grant
   * - ``cr_grant_cls``
     - 3
     - out
     - clk_fab
     - Class of the lane 0 grant
   * - ``cr_grant_count``
     - 10
     - out
     - clk_fab
     - Credits granted on lane 0, 1 to 1,023
   * - ``cr_drop_valid``
     - 1
     - out
     - clk_fab
     - Lane 1 carries the return of a dropped packet
   * - ``cr_drop_src``
     - 5
     - out
     - clk_fab
     - Source of the dropped packet
   * - ``cr_drop_cls``
     - 3
     - out
     - clk_fab
     - Class of the dropped packet
   * - ``cr_drop_count``
     - 10
     - out
     - clk_fab
     - Credits returned on lane 1, the dropped packet's units
   * - ``cr_resync``
     - 1
     - out
     - clk_fab
     - Resync message, a pulse of one clk_fab cycle
   * - ``cr_epoch``
     - 1
     - out
     - clk_fab
     - The new epoch, valid with ``cr_resync``

Pass-through bus
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``pt_in_data``
     - 528
     - in
     - clk_fab
     - Bus from the ingress traffic manager, west edge
   * - ``pt_out_data``
     - 528
     - out
     - clk_fab
     - Bus to fabric transmit, east edge

AXI4-Lite configuration slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 12 54

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``cfg_awaddr``
     - 12
     - in
     - clk_cfg
     - Write address, bytes
   * - ``cfg_awvalid``
     - 1
     - in
     - clk_cfg
     - Write address valid
   * - ``cfg_awready``
     - 1
     - out
     - clk_cfg
     - Write address ready
   * - ``cfg_wdata``
     - 32
     - in
     - clk_cfg
     - Write data
   * - ``cfg_wstrb``
     - 4
     - in
     - clk_cfg
     - Byte lane strobes
   * - ``cfg_wvalid``
     - 1
     - in
     - clk_cfg
     - Write data valid
   * - ``cfg_wready``
     - 1
     - out
     - clk_cfg
     - Write data ready
   * - ``cfg_bresp``
     - 2
     - out
     - clk_cfg
     - Write response, OKAY (2'b00) or SLVERR (2'b10)
   * - ``cfg_bvalid``
     - 1
     - out
     - clk_cfg
     - Write response valid
   * - ``cfg_bready``
     - 1
     - in
     - clk_cfg
     - Write response ready
   * - ``cfg_araddr``
     - 12
     - in
     - clk_cfg
     - Read address, bytes
   * - ``cfg_arvalid``
     - 1
     - in
     - clk_cfg
     - Read address valid
   * - ``cfg_arready``
     - 1
     - out
     - clk_cfg
     - Read address ready
   * - ``cfg_rdata``
     - 32
     - out
     - clk_cfg
     - Read data
   * - ``cfg_rresp``
     - 2
     - out
     - clk_cfg
     - Read response, OKAY (2'b00) or SLVERR (2'b10)
   * - ``cfg_rvalid``
     - 1
     - out
     - clk_cfg
     - Read data valid
   * - ``cfg_rready``
     - 1
     - in
     - clk_cfg
     - Read data ready

No output depends combinationally on an input. Every output except ``scan_out`` is driven by a flop in the
clock domain of its port.

Packets on rx and tx
--------------------

Beat format
~~~~~~~~~~~

A packet of L bytes (64 to 9,216) is sent as ceil(L/32) beats. The first beat has ``sop`` set and carries the
packet's tags (source, class, sequence number, length and epoch on ``rx_``, source, class and length on
``tx_``). The last beat has ``eop`` set and ``empty`` = 32 x beats - L, so it holds 32 - empty valid bytes in
its low-numbered byte lanes. Every packet has at least two beats, so ``sop`` and ``eop`` are never set on one
beat. Tags are ignored on beats without ``sop``, and ``empty`` is ignored on beats without ``eop``.

The block sends every packet that it does not drop unchanged: ``tx_data`` of each beat equals all 256 bits of
the corresponding ``rx_data`` beat, including the bytes past the end of the packet, and ``tx_src``, ``tx_cls``,
``tx_len`` and ``tx_empty`` equal the values the packet carried on ``rx_``. The beats of one packet leave
together from SOP to EOP, and packets never interleave on ``tx_``.

A packet whose beat count, ``empty`` or length do not agree, or whose length is out of range, is not
supported. Its outcome is not specified, and the testbench does not send one. A class of NUM_CLASSES to 7 is
supported and is discarded as described in `Unused classes`_.

Valid and ready
~~~~~~~~~~~~~~~

A beat is transferred at a rising edge of clk_core at which both ``valid`` and ``ready`` are 1. On both ports
the sender must keep ``valid`` and the beat unchanged from the cycle it raises ``valid`` until the transfer,
and the receiver can change ``ready`` in any cycle, also within a packet. ``rx_valid`` may be 0 between the
beats of a packet.

``tx_valid`` never depends on ``tx_ready`` in the same cycle. While ``tx_valid`` is 0, ``tx_sop`` and
``tx_eop`` are 0 and the other ``tx_`` outputs are not specified. ``rx_ready`` is 1 whenever the block can
take a beat, and it is 0 only in these cases:

* the core is in reset or initialising its memories (see `Resets`_)
* a gap expiry is about to read the resequencer state memory (two cycles per expiry, see `Gap timeout`_)
* a lossless packet does not fit in the free units (see `Admission`_)
* a unit must wait one cycle for a write slot because one bank is full
* the next beat would start a packet and the release queue has no room for the releases that it may cause
  (see `Release queue`_)

Behind the pins is an input buffer of two beats. The block acts on a beat in the cycle after its transfer, and
when a packet's SOP has to wait, the buffer takes at most one more beat before ``rx_ready`` falls. A lossless
packet that waits for room has had its SOP taken, so the buffer takes the two beats offered after the SOP
before ``rx_ready`` falls. Behind a waiting packet of two beats these are its EOP and the SOP of the next
packet, which then waits in the buffer until the waiting packet is admitted.

Throughput
~~~~~~~~~~

The block accepts one beat and sends one beat in every clk_core cycle, for every packet length and any mix of
lengths, when ``rx_valid`` and ``tx_ready`` are held at 1, every class has a non-negative token bucket, no gap
expires, no lossless packet waits, neither bank is full and the release queue has room for the next SOP. Packets dropped at
admission are accepted at the same rate. A packet is stored before it is sent, so its first beat leaves ``tx_``
only after its EOP beat has been accepted on ``rx_``. The latency from ``rx_`` to ``tx_`` is otherwise not
specified.

Order
-----

Each VC carries sequence numbers that increase by 1 (modulo 256) from packet to packet. The resequencer keeps
one record per VC with the *expected* number E and the packets held ahead of it. A packet's SOP reads the
record and its EOP writes it, so the effect of a packet on its VC takes place at its EOP transfer. For a packet
with number s, let d = (s - E) mod 256:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - d
     - Outcome
   * - 0
     - The packet is released, then every following number that is held or marked is released or passed
       over in order, and E moves to the first number that is neither.
   * - 1 to 8
     - The packet is held. A packet whose number is already held or marked is dropped as a late duplicate
       instead.
   * - 9 to 127
     - Window overflow. E advances one number at a time until d is 8. A held number that E passes is
       released, a marked number is passed over, and any other number is declared lost and counted in
       SKIPPED. E then moves on past every held or marked number as for d = 0, and the packet is held, or
       released once E reaches it.
   * - 128 to 255
     - Late duplicate. The packet is dropped, counted in LATE, takes no buffer space and returns its credits
       on lane 1. The record does not change.

*Released* means appended to the queue of the packet's class, from which the drain sends it. A packet dropped
at admission still moves its VC's window: its number is *marked*, so it counts like a released number when E
reaches it, and if d = 0 it releases the numbers after it at its EOP transfer.

After a core reset every record is invalid. The first packet of an invalid record is taken as in order: it is
released (or dropped at admission) and E becomes s + 1. A reset of the fabric or a resync never restarts the
sequence numbers, so a source keeps numbering across them.

Gap timeout
~~~~~~~~~~~

A VC has a *pending gap* while at least one of its packets is held. Its age starts at 0 when the gap becomes
pending, and again whenever E changes while packets stay held. A tick every GAP_TIMEOUT clk_core cycles advances
the age of every pending gap, and the gap expires at its third tick, which lies between two and three periods
after its age started. At expiry every number from E up to the first held or marked number is declared lost
and counted in SKIPPED, and the packets after it are released as for d = 0. A GAP_TIMEOUT of 0 stops the ticks,
so gaps then end only by arrival or overflow. No age moves while the ticks are stopped, and the ticks start again
from the write of a value other than 0, so the gaps that became pending while GAP_TIMEOUT was 0 all fall due at
the third tick after that write.

An expiry is decided two cycles before it reads the VC's record from the resequencer state memory, and it
writes the record in the cycle after the read. ``rx_ready`` is 0 for exactly two consecutive cycles per expiry,
the cycle before the read and the read cycle. Because the block acts on a beat in the cycle after its transfer,
the beats not accepted in those two cycles are the ones that the read and write cycles would have processed.
Expiries that fall due together are carried out one after another, two cycles each, so n of them hold
``rx_ready`` at 0 for 2n consecutive cycles, unless the release queue runs short of room on the way.

An expiry can fall in the middle of a packet of another VC, whose remaining beats then wait in the input buffer
for the two cycles. It never acts on the VC of the open packet, whose SOP has been taken and whose EOP has not,
nor on the VC of an SOP that waits in the input buffer or is transferred at the pins in the cycle of the
decision. It then waits for that packet's EOP and does not happen if the EOP fills the gap. No expiry is decided
while an SOP waits in the input buffer, so at most one expiry comes between an SOP's start and its take (see
`Timing bounds`_). The one exception is an SOP behind a lossless packet that waits for room: it can wait in the
input buffer for a long time, the expiries of other VCs go on meanwhile, and the expiry of its own VC waits for
as long.

Release queue
~~~~~~~~~~~~~

Released packets wait in a release queue of 20 entries until they are appended to their class queue. The
releases of one EOP or of one expiry take one entry, however many packets they set free. An entry that frees
held packets also takes one of 8 places that keep the held packets' tail units. The room is counted at the end
of a cycle, with the entry written in that cycle and without the one read out:

* ``rx_ready`` is 1 for a beat that would start a packet (the last beat accepted ended a packet, or none has
  been accepted since the core reset) only when at most 17 entries and 5 tail places were in use in the cycle
  before, counting one entry and one tail place for every expiry decided and not yet written. The beats of an
  open packet are accepted whatever the room.
* an SOP is taken from the input buffer only when at most 18 entries and 6 tail places were in use in the cycle
  before
* an expiry is decided only when at most 16 entries and 4 tail places are in use in its own cycle, counted in
  the same way, and while a decided expiry waits for its read, an SOP needs at most 17 entries and 5 tail places
  in the cycle before

An expiry's entry is written four cycles after its decision. Counting it from the decision on, and deciding an
expiry only with one entry more to spare than an SOP needs, leaves room for every SOP that has passed the pins,
also for one transferred in the cycle of the decision, for the entry of the packet ahead of it and for a unit
that waits for a write slot. An SOP therefore never waits in the input buffer for the release queue, also
behind a lossless packet that waits for room. An expiry that finds too little room is decided later. The queue
never holds more than 20 entries. It empties at the rate of the link memory slots that ingress and the drain
leave free, so it fills only when most packets of a long stream are held and released.

Order at the tx port
~~~~~~~~~~~~~~~~~~~~

Packets of one class leave in the order in which they were released. A packet released at an EOP transfer is
queued before the packets its release sets free, and these follow in sequence order. Packets of one VC
therefore leave in sequence order, except those declared lost or dropped. The order between classes is set by
the drain (see `Drain`_).

Admission
---------

Admission decides for each packet of a class below NUM_CLASSES at its SOP, from its length and class, and counts
it in exactly one of ADMITTED, DROPPED or LATE. An admitted packet of n = ceil(L/64) units reserves all n units
at once.
The units count in the *occupancy* of the class until each is read out for ``tx_``, and *free units* is 512 less
every unit reserved and not yet read out. *Lossless units* is the sum of the occupancies of the classes whose
CLASS_CTRL lossless bit is set, and R is the RESERVE value (capped at 512). The shared free space is::

    shared_free = max(0, free_units - max(0, R - lossless_units))

A packet of a lossy class c is admitted when both of these hold, and is otherwise dropped:

* occupancy[c] x 64 < shared_free x 2^e, where e is the alpha exponent of CLASS_CTRL(c) (alpha = 2^(e-6))
* n <= shared_free

A dropped packet's beats are accepted at full rate and discarded, its number is marked in its VC's window,
and its n credits return on lane 1. A packet of a lossless class is never dropped at admission. Beyond the
`System limits`_ its n units can exceed the free units. The input buffer then takes the two beats offered after
the SOP, ``rx_ready`` stays 0 until n units are free, and no beat is lost. A late duplicate is recognised at its
SOP and takes no part in admission, so it reserves nothing and the next packet's decision does not see it.

The decision and the occupancy update are complete within the bound in `Timing bounds`_, so the next packet's
SOP sees both. A unit read out and a packet admitted in the same cycle both change the occupancy.

Unused classes
~~~~~~~~~~~~~~

The ``rx_cls`` field has three bits, and a packet of class NUM_CLASSES to 7 (6 and 7 at six classes) has no VC.
Its beats are accepted at full rate and discarded. It takes no part in admission or ordering, so it reads and
writes no resequencer record, takes no buffer unit, changes no occupancy or class queue and returns no credit on
either lane. It is counted only in RX_BEATS. Its source holds no credit for such a class, because no initial
grant is sent for one.

Drain
-----

Each class has a token bucket in bytes, which is full (CLASS_BURST bytes) after a core reset. In every clk_core
cycle the bucket gains CLASS_RATE/256 bytes, up to CLASS_BURST bytes. A class may start a packet when its bucket is
not negative and its queue holds a released packet. The packet's length is taken from the bucket two cycles after
its first unit is read out, and a packet of the class that starts in those cycles is chosen on the bucket before
that charge. The bucket can therefore go negative by the lengths of up to four packets. A CLASS_RATE of 0x2000 (32
bytes a cycle) is the line rate, and such a class is never held back by its bucket for more than one packet.

The classes that may start a packet share the port by deficit weighted round robin with the quantum of
CLASS_QUANTUM(c) bytes. Each class has a deficit in bytes, 0 after a core reset. Each packet that a class starts
takes its length from the deficit, which can therefore go negative. The class in turn keeps the turn while its
deficit is above 0 and it may start a packet. The turn then moves to the next class that may start a packet and
whose deficit plus quantum is above 0. That class gets its quantum added to a negative deficit, or in place of a
positive one, and every class passed over on the way that may start a packet gets its quantum added. Where no
class that may start a packet has a deficit plus quantum above 0, every one of them gets its quantum, and the
turn moves to the next of them all the same. Over any interval in which a set of classes always has a packet
ready and a non-negative bucket, the bytes that each sends are in proportion to its quantum, within one quantum
plus one 9,216-byte packet per class.

The drain is work-conserving. It chooses in each cycle from the classes that may start a packet in that cycle,
and the chosen class starts its packet in the next cycle. In a cycle in which the class that would start may
still start a packet but the read slot of its head's bank is taken, the choice, the turn and the class that
would start in place of the chosen one (below) are kept and no quantum is added, so it starts in the next cycle.
While four units are read out and not yet sent, they move as in any other cycle. Where the chosen class's queue has emptied by then,
because its last unit was read out in the cycle of the choice, another class that could start a packet in that
cycle starts instead: the first in turn order after the class that held the turn among those whose deficit plus
quantum is above 0, or among all of them where none is. So in every cycle in which no packet is being read out,
a packet starts if some class may start one in this cycle and the cycle before, as soon as the egress credit and the
read slot of its bank allow. A class that can start a packet only from this cycle on starts in the next. The
drain never leaves ``tx_`` idle while a class may start a packet and ``tx_ready`` is 1, except as `Throughput`_
allows.

A unit is read out before its beats reach ``tx_``, and at most four units are read out and not yet sent at
any time. Units are read out in the order in which they leave ``tx_``. The drain frees a unit two clk_core
cycles after it reads the unit out, and that free is the *dequeue* from which the credit bounds count.

Credits
-------

A source may send a packet of n units on a VC only while it holds n credits for that VC, and it spends them
when it sends. The block returns credits on two lanes of the ``cr_`` port. Lane 0 carries grants for freed
units and the initial grants, and lane 1 carries the credits of packets dropped at admission or as late
duplicates, without touching the credit memory. Only packets of the current epoch return credits (see
`Resync and epochs`_).

Credit output entries
~~~~~~~~~~~~~~~~~~~~~

The credit engine writes entries into a FIFO toward clk_fab. An entry holds a lane 0 grant, a lane 1 return,
both, or a resync message. Entries for freed units and resyncs are written at most once every two clk_core
cycles, and an entry for freed units carries the oldest waiting drop return. An initial grant is written in its
own entry, which may carry a drop return as well, in a clk_core cycle in which no other entry is written. A drop
return that finds neither is written in an entry of its own, in a clk_core cycle in which no other entry is
written and no initial grant is due, and that follows a cycle without a write. The FIFO therefore takes at most
floor(3n/4) + 1 entries in any n consecutive clk_core cycles. An entry appears at the ``cr_`` pins for exactly
one clk_fab cycle, and at most one entry appears per clk_fab cycle. A lane's ``src``, ``cls`` and ``count`` are 0
while its ``valid`` is 0, ``cr_epoch`` is 0 while ``cr_resync`` is 0 (but in a fab reset, see `Resets`_),
and a resync entry carries no grant. A count is never 0.

Lossless classes
~~~~~~~~~~~~~~~~

A lossless VC conserves its credits. Each freed unit of the current epoch returns one credit on lane 0. The
credits that a source holds, plus those in its packets in flight and in the buffer, plus the grants on their
way back, always equal the VC's initial grant less the credits of packets that the fabric lost. Those credits
do not come back until the next epoch.

The dequeue itself is not visible at the pins. The testbench takes the later of two events at the pins in its
place, and both come no later than the read-out, which precedes the dequeue:

* The transfer on ``tx_`` of the last beat of the unit four places earlier on ``tx_``. Units are read out in
  ``tx_`` order and at most four are read out and not yet sent, so when a unit is read out, the unit four places
  before it has left.
* The clk_core edge 6 cycles after the EOP transfer on ``rx_`` of the packet itself, or of the later packet
  whose arrival released it. A unit is never read out earlier, because the release and the bank write of the
  packet's last unit take the first three cycles, the append to the class queue waits for that write and takes
  the fourth, and the round robin selects the class in the fifth and reads the unit in its bank's read slot at
  the sixth edge.

The grant is taken at the clk_fab edge that drives it onto the pins, the edge before the one at which it is
sampled. The time from the event to the grant is therefore never shorter than the time from the dequeue to the
grant, and the testbench prints the longest such time of a run as ``FIGURE credit_grant_ns``, to be compared
with 8 clk_core cycles plus 6 clk_fab cycles (13.11 ns). When the read of a unit waits longer than 6 cycles
after its release, for its bank slot, a token bucket or the turn of its class, the figure exceeds the time from
the dequeue by up to that wait.

Lossy classes
~~~~~~~~~~~~~

For each lossy VC the engine keeps *outstanding*, the credits granted and not yet freed, and *owed*, the
freed units not yet granted. At the initial grant outstanding is CLASS_INIT_GRANT and owed is 0. Freed units
reach the engine per VC in batches of one or two units. A batch of k units moves k from outstanding to owed,
and the engine then grants::

    grant = (owed x F) >> 9
    if outstanding < 144:
        grant = max(grant, min(owed, 144 - outstanding))

F is the free-unit count in some cycle between the dequeue and the FIFO write. The grant moves from owed to
outstanding and is sent on lane 0 when it is not 0. A source is therefore never left for good without the 144
credits that a 9,216-byte packet needs. The testbench checks lossy grants against the bounds given by the
lowest and highest F of that interval, and checks that outstanding plus owed stays equal to the initial grant.

Drop returns
~~~~~~~~~~~~

A packet of the current epoch that is dropped at admission or as a late duplicate returns ceil(L/64) credits
on lane 1 for its VC, one entry per packet, in the order in which the packets were decided. The return does not
change outstanding or owed, and it never delays a grant or an initial grant.

Resync and epochs
~~~~~~~~~~~~~~~~~

Credits belong to an epoch, a single bit. A source tags every packet with the epoch of the credits it spent
(``rx_epoch``). When a source sees ``cr_resync``, it discards every credit it holds, takes ``cr_epoch`` as its
epoch and waits for the initial grants that follow.

After a reset of the core or of the fabric the engine opens a new epoch. Its value is the complement of the epoch
of the last resync that appeared at the ``cr_`` pins, so the epoch that the sources see never repeats: a resync
that a core or fab reset discards before it reaches the pins is not counted. When all three resets are asserted
together, the block starts over as if no resync had appeared, and the first resync after them carries epoch 0.
The engine writes the resync entry with the new epoch into the FIFO once the core is ready, the fabric is out of
reset and the buffer holds no unit of the new epoch, so that a one-bit epoch never aliases. The current epoch
(STATUS[1]) takes the new value at that write, and the *resync window* starts there. From the reset until the end
of the resync window the engine sends no grant and no drop return, and a unit freed or a packet dropped in that
time returns nothing.

The resync window ends when all of these hold:

* FLIGHT_TIME clk_core cycles (the value in effect in that cycle) have passed since the resync entry was written
* the buffer holds no lossless unit of an old epoch
* the engine has set the credit state of every VC to a fresh initial grant, which ends 126 clk_core cycles after
  the resync entry is written

Every packet accepted while the window is open is marked old, whatever its ``rx_epoch``, and carries the
complement of the current epoch in the buffer. After the window a packet is old when ``rx_epoch`` differs from
the current epoch. Old packets are admitted by the same rules (a lossless one may use the reserve), they are sent
normally, and they return no credit when freed or dropped. After the window the engine sends one initial grant of
CLASS_INIT_GRANT(c) credits to every VC of every class c below NUM_CLASSES, one VC per entry, source by source
and within a source by class. Initial grants and other lane 0 grants can interleave, and initial grants follow
each other within the bound given in `Timing bounds`_, whatever other traffic runs. A VC whose initial grant is 0
keeps its turn in that order but gets no entry at the pins. STATUS shows the current epoch, the open window and
the end of the initial grants.

FLIGHT_TIME is counted in clk_core cycles from the write of the resync entry into the credit FIFO, not from
the ``cr_resync`` pulse at the pins. You must set it strictly larger than the sum of these times:

* up to 6 clk_fab cycles from the FIFO write to the ``cr_`` pins (6.75 clk_core cycles)
* the longest time from the ``cr_resync`` pulse until every source has taken the new epoch
* the longest time from a source sending a packet to its SOP transfer on ``rx_``

A window of exactly that sum lets an old-epoch packet arrive in the cycle the window closes, and it then returns
credits in the new epoch. For example, if resync delivery and packet flight add up to 900 clk_core cycles,
FLIGHT_TIME must be at least 907.

Pass-through
------------

``pt_out_data`` shows ``pt_in_data`` exactly two clk_fab cycles later: a value sampled at the west pins at
clk_fab edge n is driven at the east pins from edge n+1 until edge n+2. There is one register at the west
pins, one at the east pins and no logic between them. The bus does not depend on the core or cfg domains.

Configuration
-------------

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one read and one write at a time, and the two channels are independent. While a channel is
idle its ready outputs are 1, so a request is accepted at the first edge at which it is valid.

* Write. ``cfg_awready`` and ``cfg_wready`` are 1 while the write channel is idle. The slave accepts AW and W
  in either order or at one edge, and holds each ready at 0 from its handshake until the B handshake. The
  write takes effect at the edge of the later of the two handshakes (the *write edge*), and ``cfg_bvalid``
  follows.
* Read. ``cfg_arready`` is 1 while the read channel is idle and 0 from the AR handshake until the R handshake.
* Responses. ``cfg_bresp`` and ``cfg_rresp`` are OKAY (2'b00) or SLVERR (2'b10), valid with their ``valid``.
  ``cfg_bvalid`` and ``cfg_rvalid`` stay 1 with their response unchanged until the handshake. The slave never
  answers EXOKAY or DECERR.
* Address. Bits [1:0] of the address are ignored, so every access goes to a whole 32-bit word.
* Byte lanes. Byte i of the register (bits [8i+7:8i]) is written only when ``cfg_wstrb[i]`` is 1. A write
  with ``cfg_wstrb`` = 0 to a writable register changes nothing and answers OKAY.
* Fields. Bits outside the fields read as 0, and writes to them are ignored.

SLVERR is answered, with no effect, in these cases:

* a write to a read-only register (ID, STATUS, the counters), whatever ``cfg_wstrb`` is
* a write to an unmapped address
* a read of an unmapped address, with ``cfg_rdata`` = 0

A read returns the value that the register holds after every write whose write edge comes before the read's
AR handshake, and no write whose write edge is at the same edge or later. A read and a write of one register
whose handshakes fall on one edge therefore return the old value. A read of STATUS or a counter returns its
value at the AR handshake edge or at the next clk_cfg edge.

The core reads the configuration registers directly. It sees the old value of a register until the clk_cfg
write edge and the new value from then on, and every byte lane written by one transfer changes at that edge.
A value that spans two registers (a rate and a burst, say) changes at two write edges. A new value acts on
decisions taken from the bound given in `Timing bounds`_, and which value a decision within that bound uses is
free.

Change the lossless bit of CLASS_CTRL, RESERVE and CLASS_INIT_GRANT only while no traffic runs on the class
concerned, and follow the change with a core or fab reset, because initial grants are taken only after a resync.
The credit state of a VC takes CLASS_INIT_GRANT during the resync window and its initial grant takes it when the
grant is written, so a change between the two leaves them apart until the reset that follows it. The other fields
can be changed at any time.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit little-endian registers. A class block at 0x100 + 0x20 x c and a
counter block at 0x200 + 0x20 x c exist for every class c below NUM_CLASSES. Every address not in the table is
unmapped, including offsets 0x14 to 0x1C of each block and the blocks of classes NUM_CLASSES to 7 (0x1C0 to
0x1FC and 0x2C0 to 0x2FC at six classes).

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x45525301
   * - 0x004
     - STATUS
     - RO
     - Core state, see the field table
   * - 0x010
     - RESERVE
     - RW
     - Lossless reserve in units
   * - 0x014
     - GAP_TIMEOUT
     - RW
     - Age tick period in clk_core cycles
   * - 0x018
     - FLIGHT_TIME
     - RW
     - Resync window length in clk_core cycles
   * - 0x100 + 0x20 x c
     - CLASS_CTRL(c)
     - RW
     - Lossless bit and alpha exponent of class c
   * - 0x104 + 0x20 x c
     - CLASS_QUANTUM(c)
     - RW
     - Round robin quantum of class c in bytes
   * - 0x108 + 0x20 x c
     - CLASS_RATE(c)
     - RW
     - Token fill of class c per clk_core cycle
   * - 0x10C + 0x20 x c
     - CLASS_BURST(c)
     - RW
     - Bucket depth of class c in bytes
   * - 0x110 + 0x20 x c
     - CLASS_INIT_GRANT(c)
     - RW
     - Initial grant of each VC of class c
   * - 0x200 + 0x20 x c
     - ADMITTED(c)
     - RO
     - Packets of class c admitted
   * - 0x204 + 0x20 x c
     - DROPPED(c)
     - RO
     - Packets of class c dropped at admission
   * - 0x208 + 0x20 x c
     - SENT(c)
     - RO
     - Packets of class c sent on ``tx_``
   * - 0x20C + 0x20 x c
     - LATE(c)
     - RO
     - Packets of class c dropped as late duplicates
   * - 0x210 + 0x20 x c
     - SKIPPED(c)
     - RO
     - Sequence numbers of class c declared lost
   * - 0x300
     - RX_BEATS
     - RO
     - Beats accepted on ``rx_``
   * - 0x304
     - TX_BEATS
     - RO
     - Beats sent on ``tx_``

Fields
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - ID
     - [31:0]
     - RO
     - 0x45525301
     - Block identifier
   * - STATUS
     - [0]
     - RO
     - 0
     - Core ready: out of reset and memory initialisation done
   * - STATUS
     - [1]
     - RO
     - 0
     - Current credit epoch
   * - STATUS
     - [2]
     - RO
     - 0
     - Resync wait: from the end of a core reset, or from a fab reset, until the resync window ends
   * - STATUS
     - [3]
     - RO
     - 0
     - Initial grants done for the current epoch
   * - RESERVE
     - [9:0]
     - RW
     - 0
     - Lossless reserve in units, 0 to 512. Larger values read back as written and act as 512.
   * - GAP_TIMEOUT
     - [15:0]
     - RW
     - 4096
     - Age tick period in clk_core cycles. A gap expires at the third tick. 0 disables expiry.
   * - FLIGHT_TIME
     - [15:0]
     - RW
     - 1024
     - Resync window length in clk_core cycles, from the resync entry's FIFO write. It must exceed the fabric
       flight time as `Resync and epochs`_ gives.
   * - CLASS_CTRL(c)
     - [0]
     - RW
     - 0
     - 1 makes class c lossless
   * - CLASS_CTRL(c)
     - [7:4]
     - RW
     - 6
     - Alpha exponent e, alpha = 2^(e-6) from 1/64 (e = 0) to 8 (e = 9). Values 10 to 15 read back as
       written and act as 9.
   * - CLASS_QUANTUM(c)
     - [15:0]
     - RW
     - 2048
     - Deficit round robin quantum in bytes
   * - CLASS_RATE(c)
     - [15:0]
     - RW
     - 0x2000
     - Bucket fill per clk_core cycle in bytes, 8.8 fixed point (0x2000 is 32 bytes, the line rate)
   * - CLASS_BURST(c)
     - [15:0]
     - RW
     - 16384
     - Bucket depth in bytes
   * - CLASS_INIT_GRANT(c)
     - [9:0]
     - RW
     - 144
     - Initial grant in credits for each VC of class c. A VC whose initial grant is 0 gets no entry at the pins.
   * - Counters
     - [31:0]
     - RO
     - 0
     - Event count, wrapping at 2^32

Counters
~~~~~~~~

Every counter is 32 bits, wraps and is cleared only by the core reset. SKIPPED adds every number that one
window overflow or one expiry declares lost in a single step, and the other counters count one event at a time:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Event
   * - ADMITTED(c)
     - A packet of class c is admitted (a waiting lossless packet counts when it fits)
   * - DROPPED(c)
     - A packet of class c is dropped at admission
   * - SENT(c)
     - The EOP beat of a packet of class c is transferred on ``tx_``
   * - LATE(c)
     - A packet of class c is dropped as a late duplicate
   * - SKIPPED(c)
     - Sequence numbers of class c are declared lost, by overflow or by expiry
   * - RX_BEATS
     - A beat is transferred on ``rx_``, including the beats of dropped packets
   * - TX_BEATS
     - A beat is transferred on ``tx_``

A counter shows its event within the bound given in `Timing bounds`_. Packets of the old epoch are counted like
any other.

Requests that meet
------------------

Wherever two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two lane 0 grants ready for one FIFO entry
     - One is written, and the other waits for the next entry. Both still meet the credit bound.
   * - A lane 0 grant and a lane 1 return for one entry
     - Both go in the entry, each in its own lane, also when they are for one VC.
   * - Two lane 1 returns ready for one entry
     - One is written, and the other waits for the next entry.
   * - Initial grants and other grants
     - They share lane 0 in any order. An initial grant never delays another grant.
   * - A release and an append of a new packet on one class queue
     - Packets enter the queue in the order of the EOP transfers that released them. The releases set free by
       one EOP follow that packet in sequence order. The order between the releases of an expiry and a release
       by an EOP within the same few cycles is free.
   * - A dequeue at the head and an append at the tail of one class queue
     - Both take effect, and the appended packet leaves after every packet already queued.
   * - A drop and a dequeue in one cycle
     - The drop changes no occupancy, the dequeue frees its unit, and their credits share one entry.
   * - An admission and a dequeue of one class in one cycle
     - Both change the occupancy and the free units.
   * - A gap expiry and a packet of the same VC in progress
     - The expiry waits for the EOP transfer and does not happen if that EOP fills the gap.
   * - A gap expiry and a packet of another VC
     - The expiry may run at any beat of the packet, also between its SOP and EOP. Its read and write never
       meet the packet's record read or write, and their order is free.
   * - An AXI write and a core read of one register
     - The core sees the old value until the write edge and the new value from then on, all written bytes at
       once.
   * - An AXI read and an AXI write of one register at one edge
     - The read returns the old value.
   * - An AXI read and an AXI write of different registers at one edge
     - Both proceed, and neither waits for the other.
   * - A second AXI request on a busy channel
     - It is not accepted until the response of the first has been taken.
   * - An AXI write during a core reset alone
     - It takes effect and is kept.
   * - A reset and a transfer
     - See `Resets`_.

Resets
------

Each clock domain has its own reset pin. A pin is asserted asynchronously and released through a reset
synchronizer, so the logic behind it leaves reset after the second rising edge of its clock with the pin
high (edge 2). A reset must stay asserted for at least eight cycles of its own clock. Resets count as asserted
together when they are all asserted over one interval of at least eight clk_cfg cycles. For shorter overlaps
it is free whether they count as together.

A port's ready or valid output goes to 0 at the first rising edge of its clock after the reset of its own
domain falls, and the ``cr_`` outputs follow a core reset within the bound in `Timing bounds`_. A
transfer at that edge is discarded with the rest of its packet, so no port accepts a transfer while the logic
behind it is in reset. The first transfer after a reset is accepted at the first edge at which the ready output
is 1 again, and the bounds on that edge are in `Timing bounds`_.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Seen at
     - Core reset alone
     - Fab reset alone
     - Cfg reset alone
   * - ``rx_``
     - ``rx_ready`` 0 until the memories are initialised. A packet cut by the reset is lost, and the next
       beat sent must be an SOP.
     - Traffic goes on.
     - Traffic goes on.
   * - ``tx_``
     - ``tx_valid`` 0. A packet cut by the reset is not completed, and the receiver must discard it.
     - Traffic goes on.
     - Traffic goes on.
   * - Buffer and records
     - Emptied. Every resequencer record is invalid.
     - Kept.
     - Kept.
   * - ``cr_``
     - All 0 until the resync. Entries in the FIFO are lost. A new epoch and resync follow.
     - All 0 until the resync. Entries in the FIFO are lost. A new epoch and resync follow.
     - Unchanged.
   * - ``pt_``
     - Unchanged.
     - ``pt_out_data`` 0 from the first edge after the pin falls. Data sampled at edge 3 appears at edge 4.
     - Unchanged.
   * - AXI4-Lite
     - Works. Counters, STATUS[0], STATUS[2] and STATUS[3] read 0 until the core leaves reset. Read STATUS[2]
       and STATUS[3] once STATUS[0] is 1.
     - Works.
     - Ready outputs and ``valid`` outputs 0. A transaction in progress is abandoned without a response, and
       the master must treat it as lost. A write whose write edge is at or before the clk_cfg edge at which
       the reset takes effect is kept, and if its write edge is that edge, its response is lost. A write with
       only one handshake complete by that edge has no effect.
   * - Configuration registers
     - Kept.
     - Kept.
     - Kept.
   * - Counters
     - Cleared.
     - Kept.
     - Kept.
   * - Epoch
     - The complement of the last epoch at the ``cr_`` pins, once the buffer holds no unit of the new epoch.
     - The complement of the last epoch at the ``cr_`` pins, with the same condition.
     - Kept.

When resets are combined, each does what the table gives. In addition, the configuration registers return to
their reset values when the core and cfg resets are asserted together, and the epoch becomes 0 when all three
are, the first resync after them carrying 0 as well. Core and fab resets that overlap open one new epoch and
send one resync. Under any order and timing of the three resets, two resyncs that follow each other at the
``cr_`` pins carry different epochs, except across the three resets together. The engine and the pins judge
whether the three resets were together each on its own, so after an overlap shorter than eight clk_cfg cycles
STATUS[1] can read 0 until a first resync that carries 1.

Inside the block each reset clears its domain from the pin at once. Registers that a reset only holds, or
clears only together with another reset, act on a copy of it retimed onto the domain's clock: the credit
FIFO's write side, the flush of its read side, the configuration registers, the epoch and the epoch of the
last resync at the pins. The copy takes
effect two or three edges after the pin falls and ends one edge after the domain leaves reset, so none of
this shows at the ports. A credit entry written in the first edges of a core or fab reset is lost with the
FIFO, and the ``cr_`` outputs are still 0 within the bound in `Timing bounds`_. The one exception is
``cr_epoch``, which is cleared from the retimed copy so that it never differs from the epoch that a resync at
the pins was written with. In the first three clk_fab edges after ``rst_fab_n`` falls it can therefore show the
epoch of a resync entry that the reset discards, while ``cr_resync`` is 0.

To configure the block before traffic, assert all three resets, release ``rst_cfg_n`` first, write the
configuration and then release ``rst_core_n`` and ``rst_fab_n``. The initial grants then use the values you
wrote.

Timing bounds
-------------

These are the numbers that the testbench and the RTL's assertions check. Each is given here only.

A packet *starts* at the clk_core edge at which its SOP is transferred. An SOP that waits in the input buffer
behind a lossless packet that waits for room (see `Valid and ready`_) starts instead at the first clk_core edge
after its transfer at which ``rx_ready`` is 1, because a two-beat input buffer cannot refuse it earlier and it
cannot be acted on before that packet is admitted. An SOP is taken from the input buffer in the cycle after its
start, or up to three cycles later. Only these can delay it, and together they delay it by three cycles at most:

* a write-slot wait of each of the last two units of the packet ahead, since the beats of that packet still in
  the input buffer are taken first
* the read and write of an expiry decided in the cycle of the SOP's transfer, or decided while a lossless packet
  ahead waits for room, two cycles in which the state memory is busy

The admission decision and the occupancy update complete in the cycle after the take, so the next SOP sees both,
and a dropped packet's credit reaches the credit FIFO within the drop-return bound below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bound
     - Value
   * - Pass-through, pin to pin
     - Exactly 2 clk_fab cycles
   * - Grant, from the dequeue of the unit to the credit FIFO
     - At most 8 clk_core cycles for every unit of the current epoch freed after the resync window, also while
       the initial grants are sent
   * - Initial grants, from the end of the resync window to the credit FIFO
     - The first within 5 clk_core cycles, and each next one 4 or 5 clk_core cycles after the one before.
       Every VC takes one of these slots, also one whose initial grant is 0, so every initial grant is in the
       FIFO within 160 x NUM_CLASSES clk_core cycles (960 at six classes)
   * - Initial grants at the pins
     - Each within 5 clk_core cycles plus 6 clk_fab cycles of the one before, plus 5 clk_core cycles for each
       VC with an initial grant of 0 between them (before the first, counted from the end of the resync
       window)
   * - Drop return, from the start of the dropped packet to the credit FIFO
     - At most 10 clk_core cycles
   * - Any entry, from the credit FIFO to the ``cr_`` pins
     - At most 6 clk_fab cycles
   * - Grant at the pins, checked from ``tx_``
     - At most 8 clk_core cycles plus 6 clk_fab cycles after the transfer of the unit's last beat on ``tx_``
   * - Admission decision and occupancy update, from the take of the SOP from the input buffer
     - Within 2 clk_core cycles
   * - Throughput
     - 1 beat in and 1 beat out per clk_core cycle (1,000 beats per 1,000 cycles each way)
   * - Core memory initialisation
     - 256 clk_core cycles after the core leaves reset
   * - First ``rx_`` transfer after a core reset
     - Never at edge 258 or earlier. A beat waiting with ``rx_valid`` is accepted at edge 266 at the latest,
       and STATUS[0] is 1 from then on.
   * - ``cr_`` outputs after ``rst_core_n`` falls
     - All 0 within 4 clk_fab cycles
   * - First AXI4-Lite handshake after a cfg reset
     - Never at edge 2 or earlier. A waiting request is accepted at edge 5 at the latest.
   * - AXI4-Lite response
     - ``cfg_bvalid`` within 4 clk_cfg cycles of the write edge, ``cfg_rvalid`` within 4 clk_cfg cycles of the
       AR handshake
   * - AXI4-Lite channel ready again
     - Within 2 clk_cfg cycles of the response handshake
   * - Resync at the pins
     - Within 64 clk_fab cycles after the core is ready, the fabric is out of reset and the buffer holds no
       unit of the new epoch, whichever comes last
   * - First grant after a resync
     - At the pins no earlier than FLIGHT_TIME clk_core cycles less 6 clk_fab cycles after ``cr_resync``
   * - Initial grants done (STATUS[3])
     - Within 160 x NUM_CLASSES + 64 clk_core cycles after the resync window ends (1,024 at six classes)
   * - Gap expiry
     - No earlier than 2 x GAP_TIMEOUT and no later than 3 x GAP_TIMEOUT + 16 clk_core cycles after the EOP
       transfer that started the age, plus the rest of a packet of that VC in progress, 2 clk_core cycles
       for each expiry ahead of it, the cycles in which the release queue has too little room and those in
       which an SOP waits in the input buffer
   * - ``rx_ready`` low for one expiry
     - Exactly 2 consecutive clk_core cycles, the cycle before the state-memory read and the read cycle
   * - Units read out and not yet sent
     - At most 4
   * - Counter update, from the event at the pins or the expiry
     - Within 8 clk_core cycles
   * - A configuration value acts on decisions
     - From 4 clk_core cycles after its write edge
   * - Reset assertion
     - At least 8 cycles of the domain's clock, and 8 clk_cfg cycles of overlap to count as together

System limits
-------------

The credit rules hold only when the configuration and the sources keep these limits:

* A lossy VC's initial grant must be at least 144 credits, so that the floor of the lossy grant can reach
  one 9,216-byte packet. The block grants what CLASS_INIT_GRANT says and does not check it.
* N lossless VCs with initial grant G need N x G <= RESERVE. A lossless source must not send a packet
  longer than its VC's initial grant (64 x G bytes). With these limits a lossless packet always fits at once
  and ``rx_ready`` never waits for one. Beyond them, a lossless packet that does not fit can stop the ``rx_``
  port until a core reset.
* With 32 sources on one lossless class and the largest reserve of 512 units, G is at most 16 units, so a
  lossless packet is at most 1,024 bytes. A 1,500-byte lossless packet from every one of 32 sources cannot
  be served. Which lossless sources and lengths to serve is a system choice and is still open.
* A packet must reach ``rx_`` before its VC's numbers have moved on by 128, or it is taken for a packet that
  far ahead.
* Keep GAP_TIMEOUT above 0 while any class is lossless. Otherwise a lost lossless packet leaves the packets
  behind it held for good, and after a reset those old lossless units keep the resync window open and stop
  every grant.
* After a core reset the first packet of each VC sets the expected number, so a packet that the fabric
  delivers before an earlier-numbered one just after the reset makes the earlier one a late duplicate.
