Tunja-ERS plan
==============

Tunja-ERS is the egress shaper-resequencer of the line-card fabric interface chip, which carries four of them,
one per 200 GbE egress port. It takes reassembled packets from the fabric, restores their order per source card
and class, keeps them in one shared 32 KB buffer and drains them to the egress packet processor through a token
bucket per class and a deficit weighted round robin arbiter. A credit engine returns buffer credits to the
source cards on the fabric clock. A 528-bit pass-through bus from the ingress traffic manager to fabric transmit
crosses the block on the same clock. The block is built in ASAP7 at 1.125 GHz with about 61,000 placed cells and
eight SRAM macros, and it is hardened flat as one level, ``ers``.

This plan is the specification of the design, its floorplan and its clocking. What you see at the ports and
registers, with every protocol rule and timing bound, is specified in ``interface.rst``. The model check of the
credit protocol and of the resequencer pipeline is described in ``protocol.rst``.

Sources of the architecture
---------------------------

Three choices rest on the reference documents:

* The fabric uses virtual-channel flow control, with a credit per buffer slot of each channel, and the block is
  its receiving end. The router pipeline with virtual-channel allocation is described in N. Enright Jerger,
  *Chip Multiprocessor Coherence and Interconnect System Design*, PhD defense, slide 21 (Packet-Switched
  Router).
* Order is kept by giving each class one virtual channel per source, because a message that stays on one
  channel is not reordered by channel allocation. See the same document, slide 47 (Preserving Network Order).
  Packets of one VC can still arrive out of order over the fabric's parallel paths, and restoring order at the
  network interface is the approach of A. S. Vaidya, A. Sivasubramaniam and C. R. Das, *Performance Benefits
  of Virtual Channels and Adaptive Routing: An Application-Driven Study*, ICS 1997, Section 2 (Performance
  Evaluation Approach).
* One deep shared buffer is preferred to many shallow ones, because for a fixed amount of buffer space fewer
  and deeper buffers gave the lower latency. See Vaidya, Sivasubramaniam and Das, Section 4.2 (Impact of
  Varying Flit-Buffer Size).

Data flow
---------

Packets move from north to south, and the pass-through moves from west to east.

#. Ingress registers ``rx_`` at the north pins into an input buffer of two beats and packs two beats into one
   64-byte unit. The packet length comes with SOP, so admission decides before the first unit is written.
#. Admission compares the class occupancy with its dynamic threshold and keeps the lossless reserve. The free
   list picks a bank and a free unit for each unit of an admitted packet.
#. The buffer writes the unit into its bank, and the link manager writes the unit's link entry.
#. The resequencer reads the VC's record at SOP and writes it at EOP. It releases a packet in order, or holds
   it until the gap before it is filled or declared lost. A released packet is appended to its class queue.
#. The drain scheduler chooses a class by token bucket and deficit weighted round robin, walks the packet's
   units one per cycle and reads them out of the buffer. Each unit read out is freed.
#. Egress unpacks each unit into beats and drives ``tx_`` from a skid register at the south pins.
#. The credit engine counts the freed units per VC, computes grants, and writes them with the returns of
   dropped packets into the credit FIFO, whose output register drives ``cr_`` at the north pins.

Units and pipeline
------------------

Each unit is one module in ``rtl/``, named ``ers_<unit>.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress
     - ``ers_ingress``
     - core
     - Registers ``rx_`` at the pins, packs two beats into a unit, holds the SOP tags
   * - Admission
     - ``ers_admission``
     - core
     - Decision per packet at SOP, occupancy per class, free count, lossless reserve
   * - Free list
     - ``ers_free_list``
     - core
     - A 256-bit free map per bank, next free index one cycle ahead, bank choice per unit
   * - Resequencer
     - ``ers_resequencer``
     - core
     - Window per VC in the state memory, hold and release, gap age in flops
   * - Buffer
     - ``ers_buffer``
     - core
     - Two banks, write and read slots, the 1,024-bit read register beside the macros
   * - Link manager
     - ``ers_link``
     - core
     - Link memories, class queues, append on release, next-unit fetch for the drain
   * - Drain scheduler
     - ``ers_drain``
     - core
     - Token bucket per class, deficit weighted round robin, unit reader
   * - Egress
     - ``ers_egress``
     - core
     - Unit to beat unpacking, ``tx_`` skid register at the pins
   * - Credit engine
     - ``ers_credit``
     - core
     - Credit memory read-modify-write, grants, resync and epochs
   * - Credit FIFO
     - ``ers_credit_fifo``
     - core to fab
     - Asynchronous FIFO of 8 entries with Gray pointers, ``cr_`` register at the pins
   * - Pass-through
     - ``ers_passthrough``
     - fab
     - One register at the west pins and one at the east pins
   * - Configuration
     - ``ers_cfg``
     - cfg
     - AXI4-Lite slave, configuration registers, counters (core domain) and their read-out
   * - Wrappers
     - ``ers_sram``, ``ers_clock_gate``, ``ers_clock_mux``, ``ers_sync``, ``ers_reset_sync``
     - any
     - SRAM, clock gate, scan clock mux, two-flop synchronizer, reset synchronizer

The shared sizes and the register map constants are in ``rtl/ers_pkg.sv``. Units exchange configuration as flat
vectors, with the field of class c at bits [c x W +: W].

The drain keeps a signed token count per class, 26 bits in units of 1/256 byte, and a signed deficit per class,
18 bits in bytes. A core reset fills every bucket to CLASS_BURST and clears every deficit. Both are charged with
a packet's length once its head entry has been read, so both can go negative. An egress credit of four units
bounds the units read out and not yet sent on ``tx_``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Instance
     - Macro
     - Words x bits
     - Content
   * - ``u_bank0_lo``, ``u_bank0_hi``
     - fakeram7_256x256
     - 256 x 256 each
     - Bank 0, one 512-bit unit per address
   * - ``u_bank1_lo``, ``u_bank1_hi``
     - fakeram7_256x256
     - 256 x 256 each
     - Bank 1
   * - ``u_link0``, ``u_link1``
     - fakeram7_256x32
     - 256 x 32
     - Link entry of each unit of bank 0 and of bank 1
   * - ``u_reseq_state``
     - fakeram_256x128
     - 256 x 128
     - One record per VC
   * - ``u_credit_state``
     - fakeram7_128x64
     - 128 x 64
     - Two 32-bit credit records per word, word = {source, class[2:1]}

Every macro is single-port, has no write mask and shows its read data in the cycle after the access, so every
access is scheduled. The budgets below hold at one beat in and one beat out every cycle for every packet
length. The macro timing figures used in this plan (218 ps clock to output, 50 ps setup and 50 ps hold) come
from the abstract fakeram models, so every margin derived from them is an estimate.

Banks
~~~~~

A unit index is {bank, address}, nine bits. In each cycle one bank is the write bank and the other the read
bank, and they alternate, so each bank offers one write slot and one read slot every two cycles. Ingress
needs one unit write every two cycles on average and at most two units in three cycles (a three-beat packet),
and the drain needs the same for reads. A packet's units alternate between the banks, continuing the
alternation of the previous unit of its class. When the chosen bank has no free unit the unit goes to the other
bank and waits for its slot, and ingress may then stall for a cycle. A two-unit write buffer lets a unit wait
one cycle for its slot. The drain reads a unit only in its bank's read slot, and because the units of a class
alternate, its reads alternate too.

Links
~~~~~

Each unit has a 32-bit link entry at its address in the link memory of its bank, written in full with the unit.
Its content depends on the unit's place in the packet:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Entry
   * - Head
     - Next unit [8:0], length in bytes [22:9], source [27:23], credit epoch [28], lossless [29], more than one
       unit [30]
   * - Middle
     - Next unit [8:0]
   * - Last of a multi-unit packet
     - Head unit [17:9] and the back-pointer flag [31], with an empty next

A single-unit packet has only its head entry, with an empty next. Every unit but the last is full, so the byte
count of each unit follows from the length.

The class queues are lists of packets linked through these entries. Each class keeps its head unit, its tail
unit and, when the tail packet has one unit, that unit's head fields in registers. Appending a packet rewrites
the old tail entry with the new head as its next, from those registers, so an in-order packet costs one write
and no read. The resequencer keeps the tail unit of every held packet in its record. When a held packet is
released, the link manager reads its tail entry, whose back-pointer gives the head, and then rewrites the old
tail entry of the class. A held release therefore costs one read and one write, in slots that ingress and drain
leave free, and later appends of the class wait behind it. The drain forms the next-unit address from the link
memory output in the same cycle.

Releases wait for their link slots in a release queue of 20 entries, one entry for the releases of each EOP or
expiry, with 8 places for the tail units of the held packets that an entry sets free. A held release reads first
and writes last, so it leaves the queue only when its packet is linked. The queue needs a bound,
because with every 64-byte packet held and released, ingress, drain and appends take every slot of the two link
memories and an unbounded list could grow toward 512 packets. It is therefore bounded, and ``rx_ready`` is held
low while it is short of room, so it never holds more than 20 entries. The rule and its thresholds are in
``interface.rst`` (Release queue).

The link slot budget is tightest for packets of two units and three beats. An in-order packet then uses five of
the six link slots of its three cycles (two entry writes, two drain reads and one tail rewrite). A held packet
uses four with its own units and two at its release, so a stream in which every packet is held fills every
slot. Any other length leaves slots to spare.

Resequencer state
~~~~~~~~~~~~~~~~~

A record uses 97 of the 128 bits. The held and skip maps and the tail units are kept in slots indexed by the
sequence number modulo 8:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - Valid, cleared by the reset sweep
   * - [8:1]
     - Expected number E
   * - [16:9]
     - Held map, a packet held in the slot
   * - [24:17]
     - Skip map, the number marked by an admission drop
   * - [96:25]
     - Tail unit of the held packet of each slot, 9 bits a slot from slot 0 up

A packet reads its record at SOP and writes it at EOP, so 64-byte packets at line rate use every cycle of the
memory. A record written in one cycle can be read in the next, so the update closes from the memory output to its
input in one cycle. An arrival's update reads the window from the slot of its own number, which a register holds,
and takes every new expected number from that number plus a constant, so the expected number from the memory only
meets compares. The reset sweep clears all 256 records in 256 cycles.

The gap age lives in flops, a pending bit and a two-bit age per record in use. An expiry is decided two cycles
ahead of its read and writes in the cycle after the read. Because ``rx_ready`` is a register and the resequencer
acts on a beat a cycle after its transfer, ``rx_ready`` is low in the two cycles after the decision, and the beats
it keeps out are those that the read and write cycles would have taken. If more register stages are put between the
pins and the state memory, ``rx_ready`` must fall that many cycles earlier. The decision leaves out the VC of the
open packet and of an SOP in the input buffer or at the pins, which is a path from ``rx_valid``, ``rx_src`` and
``rx_cls`` to the ``rx_ready`` register within one cycle (``rx_sop`` too before revision B, see `Room in revision
B`_). An expiry can run in the middle of another
VC's packet, whose beats then wait in the input buffer, so a long packet does not delay the expiries of other VCs.

A record is addressed by {source, class}, so the 256 records serve 32 sources and up to eight classes, and the
resequencer bounds the class count at 8. With six classes the 64 records of classes 6 and 7 are never read or
written and have no gap age.

Credit state
~~~~~~~~~~~~

A record holds the credits owed in bits [9:0] and the credits outstanding at the source in bits [20:10]. The
record of the even class of a word is in bits [20:0] and that of the odd class in bits [52:32]. Freed units are
counted per VC and handed to the engine at each change of VC and at least every two cycles, so the engine does
at most one read-modify-write every two cycles, with forwarding between back-to-back events on one word. A
drain at full rate frees a unit every second cycle, so these events can take every memory cycle and every
second core cycle. They write the credit FIFO at most once every two core cycles, with both lanes in one entry.

The initial grants therefore touch neither the memory nor those slots. In the resync window, while no grant is
sent, a second sweep writes every word with the records of a fresh grant (CLASS_INIT_GRANT outstanding, none
owed), one word per cycle, and the window stays open until it has finished. After the window each initial grant
is its own FIFO entry, written in a core cycle in which the pipeline writes nothing, four or five cycles after
the previous one. The reset sweep after a core reset writes all 128 words with zeros, and with six classes the
32 words of classes 6 and 7 stay unused.

Drop returns
^^^^^^^^^^^^

Drop returns do not touch the memory either. The engine keeps them in a drop queue in arrival order, and the
return at its head rides on lane 1 of whatever entry the engine writes: a pipeline entry, an initial grant, or
an entry of its own. In revision B that own entry, the *drop-only write*, is taken in a core cycle that meets
all of these:

* the pipeline writes no entry (``grant_valid`` is 0)
* no initial grant is due
* the engine wrote no entry in the cycle before (``fifo_written``)
* the FIFO is not almost full

Up to release 1.3 a return without a pipeline entry to ride on was issued into the pipeline as a drop-only
event, and a freed unit could take that event's slot a cycle later. With drops at line rate there is no slot to
spare, so every freed unit that took a slot cost the drops one turn. While the lossless backlog drained, the
queue of four filled and a lane 1 return was lost (``test=credits +seed=96``; *Tunja-ERS design review*, row
D13). Revision B issues no drop into the pipeline, so the freed units have every slot and the drops no longer
compete for them.

The queue is sized from the rates of arrival and service. Admission decides at most one packet every two core
cycles, because every packet has at least two beats and its EOP beat takes a cycle of its own. So at most one
return arrives every second cycle, which 64-byte packets at line rate that are all dropped reach. Late duplicates
are decided at admission too, and a gap expiry takes no decision and only holds ``rx_ready`` low, so neither
adds to that rate. A return reported by admission in cycle a is in the queue from cycle a + 1 on. While the FIFO
is not almost full, a cycle c that leaves the return waiting follows a write in c - 1. Cycle c + 1 then has a
pipeline entry or an initial grant, which takes the return, or it follows a cycle without a write and takes the
drop-only write. Every return is therefore written in cycle a + 1 or a + 2, the next return arrives in
a + 2 at the earliest, and the queue never holds more than one return. This holds in every state:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - State
     - Service of the queue
   * - Lossless backlog
     - The pipeline writes at most every second cycle, each of its entries carries the waiting return, and the
       drop-only write takes a free cycle between them
   * - Initial grants
     - Each initial grant carries the waiting return. The drop-only write yields to a due grant, so the grants
       keep their spacing of four or five cycles
   * - FIFO almost full
     - Never reached while the engine takes drops (below), so neither the drop-only write nor an issue waits
   * - Fab or core reset
     - The queue is cleared with the FIFO, and a drop of the resync window returns nothing

Because a drop-only write follows a cycle without a write, over any n consecutive core cycles the engine
writes at most floor(3n/4) + 1 entries during the initial grants and floor(2n/3) + 1 after them. In the long
run that is three entries in four core cycles, 0.84 G entries/s, against a read rate of one entry per clk_fab
cycle, 1.0 G/s, or eight entries in nine core cycles. Without the cycle before, drop-only writes and pipeline
entries could alternate at one entry per core cycle and fill the FIFO. The cycle model of *Tunja-ERS protocol
models* (Credit engine cycle model) explores every pattern of drops, freed units and initial grants at both
clocks: the core side counts at most four entries in the FIFO, so almost full (seven) is never reached, every
entry is at the pins within four clk_fab cycles of its write, and the queue holds at most one return.

One entry of the drop queue would therefore do. It keeps the four entries of the freed-unit queue
(``QUEUE_DEPTH``), whose three spare entries would cover six cycles of almost full, which the specified clocks
never cause. The RTL assertion ``drop queue overflow`` stays, and a second one, ``drop return waits past its
write slot``, fires if a return waits two cycles. The decision adds one flop (``fifo_written``), and its
inputs are flops and the FIFO's almost-full flag, as for the initial grant's write.

A dropped SOP taken in cycle t is decided in t + 1 and reported in t + 2, so its return is written into the
FIFO in cycle t + 3 or t + 4. An SOP is taken at most three cycles after its start (*Tunja-ERS interface*,
section Timing bounds, and *Tunja-ERS design review*, row D5), so the return is in the FIFO at most eight
cycles after the start, within the drop-return bound of 10.

Protocol
--------

The rules of order, gap timeout, admission, credits, resync and epochs are specified in ``interface.rst``,
together with the bounds that the testbench asserts. In short:

* Order is restored per VC over a window of eight packets. A lost packet is skipped on overflow or when its gap
  expires, and a late duplicate is dropped with its credits returned.
* A lossy packet is admitted against a dynamic threshold, a power-of-two fraction of the shared free space,
  and never takes room that the lossless reserve promises. A lossless packet is never dropped at admission.
* Lossless VCs conserve credits. Lossy VCs are granted in proportion to the free space, with a floor that
  always lets a source send a 9,216-byte packet.
* After a core or fab reset the engine opens a new one-bit epoch, sends a resync, waits FLIGHT_TIME core cycles
  from the resync's write into the credit FIFO, for old lossless units to leave and for the record sweep, and
  then sends the initial grants. FLIGHT_TIME must be strictly larger than the whole flight from that write to
  the pins, to the sources and back to ``rx_``.
* The epoch of a resync is the complement of the epoch of the last resync that reached the ``cr_`` pins. A
  clk_fab register beside the pins keeps that epoch, and only the three resets together clear it, so a resync
  that a reset discards on its way to the pins never makes the next one repeat the epoch that the sources
  hold.

The credit loop sized the buffer. A credit reaches the credit FIFO within 8 core cycles of the dequeue that
frees it, in every state, and the pins within 6 clk_fab cycles after that, 13.1 ns in all.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 18 28

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Sinks
   * - clk_core
     - Chip PLL, port ``clk_core``
     - 0.8889 ns
     - 25 / 8 ps
     - About 11,700 flops and all eight macros
   * - clk_cfg
     - clk_core / 2 from the clock controller, port ``clk_cfg``, edge-aligned
     - 1.7778 ns
     - 40 / 8 ps
     - About 500 flops
   * - clk_fab
     - Fabric SerDes PLL, port ``clk_fab``, asynchronous
     - 1.0 ns
     - 30 / 8 ps
     - About 1,100 flops
   * - scan_clk
     - Port ``scan_clk``, shift mode only
     - 10 ns
     - 25 / 8 ps
     - Every flop

clk_cfg is a generated clock, clk_core divided by 2, on its own port, so paths between core and cfg are timed
in one clk_core cycle and need no synchronizer. The core and fab domains meet only in the credit FIFO, in the
epoch of the last resync at the pins, which the engine reads through a synchronizer, and in the reset
synchronizers. The cfg reset reaches clk_fab through its own synchronizer, so that the fab side can tell when
all three resets are asserted together.

Each domain has its own active-low reset, asserted asynchronously and released through ``ers_reset_sync`` two
edges later. Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
While a domain is in reset or its memories are being initialised, no port behind it accepts a transfer. The
credit FIFO is reset when either side is. A reset of one domain alone does the following (``interface.rst``
gives every port's behaviour and timing):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What it resets
     - What goes on
   * - Core
     - Buffer, class queues, resequencer records, credit memory, counters, credit FIFO. Opens a new epoch.
     - Configuration registers, AXI4-Lite slave, pass-through
   * - Fab
     - Credit FIFO, ``cr_`` pins, pass-through registers. Opens a new epoch.
     - Packet traffic on ``rx_`` and ``tx_``, buffer contents, configuration
   * - Cfg
     - AXI4-Lite slave only
     - All traffic and the configuration registers

The configuration registers reset only when the core and cfg resets are asserted together, and the two epoch
registers, the engine's and the one beside the pins, only when all three are.

Two modes are signed off. ``func`` has ``scan_mode`` and ``scan_en`` at 0. ``shift`` has both at 1, the clock
mux at each domain root (``ers_clock_mux``) then selects scan_clk, and the SRAM enables are held off.

Ports and budgets
-----------------

The external delays are given against the mean clock arrival at the port registers, so the time left inside
the block is the period less the external delay and the setup uncertainty. Every input is driven by
BUFx4_ASAP7_75t_R, every output drives 10 fF, and input minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 24 10 12

   * - Edge
     - Interface
     - Prefix
     - Clock
     - External delay
     - Pins
     - Inside
   * - North
     - Reassembly input
     - ``rx_``
     - clk_core
     - 355 ps in and out
     - 296
     - 509 ps
   * - North
     - Credit output
     - ``cr_``
     - clk_fab
     - 450 ps
     - 40
     - 520 ps
   * - North
     - Clocks, resets
     - ``clk_``, ``rst_``
     -
     -
     - 7
     -
   * - South
     - Egress output
     - ``tx_``
     - clk_core
     - 445 ps out and in
     - 287
     - 419 ps
   * - South
     - Scan
     - ``scan_``
     - scan_clk
     - 40% of the period
     - 26
     - About 6 ns
   * - West
     - Pass-through input
     - ``pt_in_``
     - clk_fab
     - 500 ps
     - 528
     - 470 ps
   * - East
     - Pass-through output
     - ``pt_out_``
     - clk_fab
     - 550 ps
     - 528
     - 420 ps
   * - East
     - AXI4-Lite
     - ``cfg_``
     - clk_cfg
     - 710 ps each way
     - 106
     - 1,028 ps

Every output is driven from a flop at its pin, and every input goes to a flop at its pin, so no path runs from
pin to pin.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5 to 1, long side east to west, sized for 52% utilisation of the standard
cells and macros at the floorplan with the flops already swapped to scan flops. The macros take 13,639.9 um2:

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 20

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_256x256
     - 4
     - 33.25 x 84
     - 11,172.0
   * - fakeram_256x128
     - 1
     - 16.72 x 84
     - 1,404.5
   * - fakeram7_256x32
     - 2
     - 8.36 x 42
     - 702.2
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361.2
   * - Total
     - 8
     -
     - 13,639.9

The first estimate of about 7,800 um2 of cells after the scan swap gave a core of (7,800 + 13,639.9) / 0.52 =
41,231 um2, about 249 by 166 um at 1.5 to 1. The swap from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2) adds
0.0729 um2 a flop, which is why the outline is sized after it. The 52% outline of the synthesized RTL, on whole
rows and sites, is the one used for the first whole sign-off (``runs/signoff_first.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Area
     - Width x height (um)
     - Area (um2)
   * - Core
     - 251.856 x 166.320
     - 41,888.7
   * - Die
     - 256.176 x 170.640
     - 43,713.9

This is the outline that joins the specification's limits at RTL freeze.

Macro row
~~~~~~~~~

The macros form one row across the middle of the core, 84 um tall, with their pins facing into channels. A
column that follows another abuts it back to back, so their obstructions leave no gap narrower than the
spacing rule. The two link memories stack with a 1.2 um gap, the upper one on the next eight-row step, where
rows and M4 tracks line up, so their column is 85.2 um tall. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - Place
     - Orientation
     - Width (um)
     - Content
   * - ``u_bank0_lo``
     - MY
     - 33.25
     - Bank 0, low half
   * - Channel A
     -
     - 20
     - Bank 0 read register, macro-pin hold buffers, clock gates
   * - ``u_bank0_hi``
     - R0
     - 33.25
     - Bank 0, high half
   * - ``u_link0`` over ``u_link1``
     - MY
     - 8.36
     - Link memories, stacked
   * - Channel B
     -
     - 20
     - Link and resequencer read registers
   * - ``u_reseq_state``
     - R0
     - 16.72
     - Resequencer state
   * - ``u_bank1_lo``
     - MY
     - 33.25
     - Bank 1, low half
   * - Channel C
     -
     - 20
     - Bank 1 read register, macro-pin hold buffers, clock gates
   * - ``u_bank1_hi``
     - R0
     - 33.25
     - Bank 1, high half

The row is 4 x 33.25 + 8.36 + 16.72 + 3 x 20 = 218.1 um wide, which leaves 33.8 um of the 251.856 um core width for
the two edge columns and the macro halos. The channels hold only the read registers, their hold buffers and clock
gates. A bank's 512 read flops take 187 um2 of SDFHx1, 11% of a 20 by 84 um channel. The write registers sit at the
channels' north ends or in the north band, where the longer wires also help hold. Tap cells must reach every
channel row.

``u_credit_state`` sits in the north band near the ``cr_`` pins. The north band, about 41 um tall, holds
ingress, admission, the free lists, the resequencer control and the credit engine. The south band holds the
drain scheduler and egress. A column at the west edge holds the pass-through input register, and a column at
the east edge holds its output register, with the configuration block beside it reaching into both bands.

Pins and routing
~~~~~~~~~~~~~~~~

Pins on the north and south edges are on M5 and M7, and pins on the west and east edges on M4 and M6. Signals
route on M1 to M7. The pass-through crosses the macro row on M6 with no repeater over the macros, and its 528
wires take 33.8 um of M6 tracks (at the 0.064 um pitch) of the row's 84 um. North-south buses cross the row
on M5 and M7. The east edge is the most crowded. Its 634 pins are the 528 pass-through outputs on M6, level
with their inputs, and the 106 ``cfg_`` pins, 67 on M4 and 39 on M6.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 straps cover the core and the macros, whose supply pins are on M4.
M8 and M9 straps are the block's supply pins, where the chip grid lands. The static drop limit is the
specification's 3% per rail at the typical corner, 21 mV of the 0.7 V supply, taking 8 mW for each 256x256,
4 mW for the 256x128 and 2 mW for each other macro, 42 mW of macros in all. The standard-cell power comes from
the sustained workload's activity and will be recorded with the first analysis. The block is hardened flat, so
the whole 3% applies to its one level.

Clock trees and hold
--------------------

The four clock ports are on the north edge. Each functional tree starts at its clock mux near its pin, and
one 12-drive buffer under the scan_clk pin reaches the three muxes over taps of equal length. The muxes and
the clock gates are LVT, like the tree. A clock gate whose registers spread over more than 60 um gets a copy
for each 40 um tile that holds 24 of them or more, so no gated subtree reaches across the macro row. The roots
of clk_cfg and clk_fab are padded only as far as their registers come to lie among those of clk_core, which
keeps core and cfg sinks together and scan_clk, which drives every flop in shift mode, within the skew limit.
Clock trunks use M5 and M6 with double width and spacing. ``runs/clock_trees.rst`` traces the latest and
earliest register of each clock stage by stage.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Limit
   * - Insertion delay, every domain and scan_clk
     - 280 ps
     - 350 ps
   * - Register skew per domain, macro clock pins included
     - 50 ps
     - 80 ps
   * - Spread of the clk_core and clk_cfg register sinks together
     - 60 ps
     - 80 ps
   * - Macro clock pins ahead of the registers that drive them
     - Up to 25 ps
     -

The first whole sign-off (``runs/signoff_first.rst``) measured clk_core at 46.1 ps of skew and 337.5 ps of
insertion at SS, with the means of the clk_core and clk_cfg sinks 8.5 ps apart, and every domain passed skew
and insertion at every corner.

The macros hang on the clk_core register tree up to 25 ps early. Every fakeram input needs 50 ps of hold, and
with the 8 ps hold uncertainty 58 ps must be covered. The early clock covers 25 ps, and about one hold buffer a
macro input (an HB cell, which the platform's default dont-use list bars and the flow frees) covers the rest.
There are 1,359 macro inputs.

Hold buffers may take 10% of the standard-cell area, about 780 um2. They are reported per mode and corner under
four causes by ``scripts/hold_buffer_report.py``, and the first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Cause
     - Estimate (um2)
     - Plan
   * - Macro pins
     - 140
     - Early macro clock, one buffer a macro input
   * - Pass-through and other ports
     - 50 to 90
     - Pass-through registers at the pins
   * - Core to cfg
     - 150
     - Balanced trees of one insertion target
   * - Scan
     - 180 to 310
     - Chains ordered by location within one domain, lockup latches
   * - Total
     - 520 to 690
     - Against 780, so the budget is tight

These figures were estimates. The report on the routed design of the first whole sign-off gives 4,814 hold
buffers of 314.7 um2, 3.3% of the 9,419.7 um2 of standard cells (``runs/signoff_first.rst``).

Scan and clock gating
---------------------

Flops are swapped to SDFHx1 after the floorplan and stitched by location after global placement into twelve
chains whose lengths differ by at most 10%. With 13,261 flops a chain holds 1,105 or 1,106. Chains stay within
one clock domain where they can, and a lockup latch (DLLx1) is placed wherever a chain changes domain. No chain
ends on a synchronizer's first stage. The six reset-synchronizer flops, two a domain, have an asynchronous reset
and stay outside the chains. ``scan_en`` gets its own buffer tree.

``ers_clock_gate`` wraps ICGx1_ASAP7_75t_R with its test enable on ``scan_en``. It gates the read and write
registers of each bank, the configuration registers and the counters.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Block
     - Flops
     - Cells
   * - Pass-through
     - 1,056
     - 2,500
   * - Ingress and admission, free lists
     - 2,300
     - 7,000
   * - Resequencer, gap ages
     - 1,400
     - 5,000
   * - Buffer datapath
     - 2,100
     - 5,000
   * - Link manager
     - 400
     - 2,500
   * - Drain and egress
     - 2,300
     - 9,000
   * - Credit engine and FIFO
     - 300
     - 1,500
   * - Configuration and counters
     - 2,000
     - 8,000
   * - Clock tree, scan and repair
     -
     - 6,000
   * - Total
     - About 11,800
     - About 47,000 to 52,000

Synthesis maps to RVT and LVT cells, with RVT for flops and clock buffers. SLVT comes only from timing repair
and stays under 25% of the cells.

The table above is the estimate that the plan started from, about 50,000 placed cells. The routed design is
larger: the RTL of commit ff6de5e gave 48,886 cells after synthesis and 61,116 placed cells after routing
(``runs/signoff_first.rst``), of which 9,920 were single inverters (INVx1), most of them beside flops whose scan
cell has only an inverted output, and 4,814 were hold buffers.

The class count stands at its least, so the planned size is corrected to what the area-recovered netlist of
release 1.2 gives on its layout, by cause (``make area-placed-cells`` on the layout of d4162aa):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cause
     - Placed cells
   * - Logic, flops, latches and clock gates
     - 45,264
   * - Single inverters on a scan flop's QN, since no ASAP7 scan flop has a true output
     - 4,908
   * - Port buffers
     - 596
   * - Clock tree buffers and inverters
     - 340
   * - Hold buffers
     - 1,655
   * - Planned size
     - About 52,800

No logic is added to reach this figure and none is cut to meet it. A layout is held to it within 5% (50,200 to
55,400 placed cells, ``make placed-cells``), because the hold and port buffers and the setup repair of one
netlist move the count by that much from one layout to the next. Releases 1.0 and 1.1 (60,599 and 60,688 placed
cells) lie above the corrected size. The ``cells`` setting of the limits, 100,000, is a ceiling well above it,
because synthesis settings alone move the count by half.

Class count
~~~~~~~~~~~

The class count is NUM_CLASSES = 6 in ``rtl/ers_pkg.sv``. It was set from the first synthesis (the RTL of
commit 5e6973c) within 6 to 8, the range this architecture supports inside the accepted 6 to 12, as the count
that came nearest the 50,000 placed cells first planned. Six is also the least count the specification accepts,
so the class count cannot bring the block lower.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Classes
     - Cells after synthesis
     - Placed cells
   * - First synthesis
     - 8
     - 50,898
     - 56,348
   * - First synthesis
     - 7
     - 47,955
     -
   * - First synthesis
     - 6
     - 45,732
     -
   * - Class count change
     - 6
     - 47,417
     - 52,544
   * - First whole sign-off (ff6de5e)
     - 6
     - 48,886
     - 61,116

Placed cells are the standard cells without taps, at global placement in the first rows and after routing in
the last. The RTL grew between the first synthesis and the first whole sign-off, so the rows at six classes
differ.

The rx_cls field keeps three bits, and a packet of class 6 or 7 is discarded at ingress (``interface.rst``).
The memories keep their full size: the resequencer state still holds 256 records addressed by {source, class}
and the credit state 128 words.

The RTL is frozen at commit 29e0193. From then on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The whole sign-off at that RTL (``runs/signoff_final.rst``) gave
the same outline, 251.856 x 166.320 um of core in a die of 256.176 x 170.640 um (43,713.9 um2), and 61,616
placed cells.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Margin
     - Derivation
   * - Memory output to memory input, 596 ps
     - 889 ps less 218 ps clock to output, 50 ps setup and 25 ps uncertainty. It carries the resequencer
       record update and the drain's next-unit address. The early macro clock moves both ends alike. The
       timing runs derate the typical-only macro view by 10%, which puts the output at 240 ps and leaves 574 ps.
   * - Macro input hold, 33 ps to buffer
     - 50 ps hold and 8 ps uncertainty less the 25 ps early macro clock
   * - Core to cfg paths, 889 ps
     - One clk_core cycle, because clk_cfg is edge-aligned with clk_core
   * - Credit loop, 13.1 ns
     - 8 core cycles (7.1 ns) to the FIFO and 6 clk_fab cycles (6.0 ns) to the pins
   * - Credit FIFO, 16% read margin
     - 0.84 G entries/s written at most (three entries in four core cycles while the initial grants are sent,
       0.5625 G/s otherwise) against 1.0 G/s read
   * - Macro row, 33.8 um spare
     - 251.856 um core width less the 218.1 um row
   * - Hold buffers, 627 um2
     - 10% of the routed 9,419.7 um2 of cells (942 um2) less the 314.7 um2 measured
   * - Register skew, 33.9 ps
     - 80 ps limit less the 46.1 ps of clk_core at SS
   * - Clock insertion, 12.5 ps
     - 350 ps limit less the 337.5 ps of clk_core at SS
   * - Static drop, 21 mV
     - 3% of 0.7 V per rail

Figures from synthesis, placement and sign-off are recorded in ``runs/`` as the runs produce them.

Area-recovered implementation
-----------------------------

Release 1.2 is the level ``ers_area``: release 1.1's function, its patched RTL and its testbench, laid out
anew from synthesis with fewer cells. Its limits are the released block's but for the outline band, which a
smaller netlist may shrink to 42,000 um2. The pins keep the edge, the layer and the order along the edge of
release 1.1, so chip integration sees the same block on a smaller outline. Releases 1.0 and 1.1 run the same
stage scripts on their own settings and rebuild unchanged (Flow scripts and levels). The level's target is at most 54,000 placed cells, aiming at the specification's
50,000, with at most a tenth of its hold buffers needed in no scene.

Release 1.1 placed 60,688 cells. Most of the difference from 50,000 lies in cells that other choices of
synthesis and hold repair need not add:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cause
     - Release 1.1
     - Recovery
   * - Single inverters on a scan flop's QN
     - 6,679
     - Clock gates take the multiplexers that read a register back through its inverter
   * - Hold buffers
     - 4,180
     - 2,410 were needed in no scene: repair on sign-off's extraction, then a trim stage
   * - Port buffers
     - 1,560
     - An output that an inverter drives alone needs no buffer besides it
   * - Clock tree buffers and inverters
     - 340
     - None
   * - Remaining logic, with 13,638 flops, latches and clock gates
     - 47,929
     - Clock gates for shared enables, and synthesis at high effort

Synthesis
~~~~~~~~~

Synthesis runs at high effort, which took 834 cells (1.7%) off release 1.1's synthesized netlist. Register
enables that 8 bits or more share become clock gates (ICGx1_ASAP7_75t_R) in place of a multiplexer on each
bit, which holds the register through its own output. On release 1.1's RTL synthesis added 356 gates on 2,646
bits by its own count, and the netlist went from 48,125 to 45,114 cells. An enable that is late or not timed
keeps its multiplexer. The RTL's own gates of ``ers_clock_gate`` stay as they are, and no added gate stands
behind one of them: the registers of the RTL's gates (2,132 in ``u_buffer``, 1,626 in ``u_egress``, 1,444 in
``u_cfg`` and 1,090 in ``u_ingress``) have no enable left. Synthesis ties the test enable of the gates that it
adds low, and the floorplan ties it to ``scan_en``, as the wrapper does for the RTL's gates, so that every
register shifts in scan mode.

The flow copies a gate whose registers spread over more than 60 um for each 40 um tile that holds 4 of them,
where release 1.1 asked for 24. The gates that synthesis adds mostly drive 8 to 23 registers, and with 24 one
of them kept a single branch across the die: after legalization its latest register stood 380 ps into the
clk_core tree against 318 ps with 4. The added gates still make the clk_core tree deeper, and the roots of
clk_cfg and clk_fab are padded to follow it. The clock report of the project's own checks and sign-off's clock
checks judge insertion, skew and the core and cfg sinks at every corner.

Flop polarity
~~~~~~~~~~~~~

Every scan flop of the kit has a QN output only. A flop stores its register's value, so synthesis puts an
inverter behind QN wherever a load needs the true value. The level's synthesized netlist holds 13,271 plain
flops, by what the inverters behind their QN drive:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - QN drives
     - Flops
   * - No inverter
     - 8,519
   * - Inverters, and loads of its own (both polarities)
     - 2,421
   * - Inverters only, which drive logic
     - 785
   * - Inverters only, which drive data pins of flops (and some logic)
     - 656
   * - Inverters only, which drive output ports (and some logic)
     - 889
   * - Inverters only, which drive a clock-gate enable and logic
     - 1

Where every load behind the QN of a flop reads the true value, the flop could store the complement: its QN
would give the true value and the inverters would go, with the inversion moved before its data pin, where it
cancels against an inverter or turns the driving gate into its inverting twin. A step that did this on the
synthesized netlist saved 1,891 cells on release 1.1's netlist, and 783 once the clock gates had taken the
multiplexers and the inverters that drive output ports stayed as port cells. Sign-off's RTL check pairs each
register of the final netlist with the RTL's by name, and reads a flop that stores the complement as a
difference: on the layout of commit ddcd784 it found the next states of 5,217 of 13,203 registers and one
output apart from the RTL, although its gate-level simulation of the testbench passed on both netlists. The
equivalence checker proves such a flop only where every clock comes through buffers and gates, which the clock
muxes rule out. The step is therefore not part of the flow, and every flop stores its register's value.

Ports
~~~~~

Sign-off wants a buffer or an inverter at every port that switches. Every input that switches gets a buffer,
as in release 1.1, which hold repair may make a delay cell. An output that an inverter or a buffer drives
alone has its port cell already, and gets no other: in release 1.1 an output register drove its pin through
the inverter behind QN and then a buffer. ``scan_in`` keeps its delay cell and ``scan_en`` its tree.
``scan_mode``, held in both modes, reaches the clock muxes and the reset synchronizers across the die, and a
buffer placed among its loads drives it, because repair leaves a net under case analysis alone.

Hold repair
~~~~~~~~~~~

Release 1.1 padded every hold path by 8 ps after the clock tree, on estimated wires, and again on the extracted
routes. The layout tool's own extraction gave more capacitance and less resistance than sign-off's, and on
the first layout of this level sign-off read hold up to 10.4 ps worse at FF than the flow did, most at macro
data pins and long leaf nets of the clock tree. The flow now extracts the routed layout as sign-off does, in
OpenROAD from the DEF with the platform's rules and each cut layer at the platform's resistance
(``flow/extract.tcl``), and then reads its constraints again, so that the port budgets take their
reference registers on the extracted tree, as sign-off's do. Hold is then repaired where the parasitics are
sign-off's:

* No repair after the clock tree.
* On the global routes, only the ends that miss hold, so that detailed routing starts near closure.
* On the extracted routes, a margin of 1 ps.
* The trim stage (``flow/trim.tcl``) takes out, a round at a time, every hold buffer whose paths would
  keep their scene's margin of 1 ps and a guard of 1 ps without it, never two on one path in a round. It
  reroutes the touched nets, extracts again and times every scene after each round, and at the end repairs
  any scene that then misses its margin. Cells on a port net, the delay cells of the scan inputs and the
  input buffers that hold repair made delay cells among them, are the ports' own cells and stay.

``make area-hold-correlation`` compares the flow's hold slack with sign-off's at every endpoint under 20 ps in
every scene, and fails where sign-off reads it more than the margin worse. On release 1.2's layout sign-off
read no endpoint more than 0.97 ps worse. The specification's 8 ps hold uncertainty stays in the constraints.
The hold buffer report counts a buffer as needed in a scene when its path, without the hold buffers on it,
would come within that scene's margin of a miss. Release 1.2's layout holds 1,655 hold buffers, 85 of them
needed in no scene.

Outline
~~~~~~~

The outline is sized as before, for 52% of the standard cells after the scan swap and the macros, on whole
steps of eight rows and eight sites, and so follows the netlist. The level's synthesized netlist holds 8,095.6
um2 of cells after the swap (release 1.1: 8,393.8 um2), which with the 13,639.9 um2 of macros asks for 41,799
um2 of core, 250.128 um wide at 1.5 to 1. That is too narrow for the macro row and its two edge columns. The row
runs 218.578 um from the west column's 15.984 um, and the east column needs a tap row of 14 um beside the 2 um
halo, so the core needs 250.562 um, which is 250.992 um on the column step. The core is the larger of the two:
250.992 x 166.320 um, at 52.1% utilization, in a die of 255.312 x 170.640 um (43,566.4 um2). That is 0.864 um
narrower than release 1.1's at the same height, and inside the band of 42,000 to 44,380 um2 of the limits.

The macro row keeps its order, orientations and places from the west edge, from 18.144 to 236.722 um, the
three channels keep their 20 um with their read registers, clock gates and hold buffers, and the west column
its width. The east column takes what the core loses, 16.430 um against 17.294 um, and still holds the 528
pass-through output registers.

The pins keep their edges and layers, and their order along each edge is release 1.1's.
``flow/settings/area/pins.tcl`` is written from release 1.1's final DEF by ``scripts/pin_order.py``. The
floorplan places each pin at its share of the edge's length on the nearest track of its layer past the pin
before it, and stops if any edge comes out of order. The west and east edges keep their length, so their 528
and 634 pins keep their heights, on an east edge 0.864 um further west. The north and south edges hold 343 and
313 pins against about 5,300 M5 tracks and 4,000 M7 tracks each. The power grid keeps its strap pitch and offsets from the core's origin, so
the straps over the macros stand where they stood, and sign-off checks the static IR drop on the smaller die.

Room for an SOP at the pins
---------------------------

Release 1.3 is the level ``ers_eco2``: release 1.2's layout with one functional change, made as an ECO on
release 1.2's routed database. In releases 1.0 to 1.2 an SOP could pass the pins and then wait in the input
buffer until the release queue had room for the releases that its EOP may cause. Its admission decision and, for
a dropped packet, the return of its credit then came later than the bounds of *Tunja-ERS interface*, section
Timing bounds, which count from the transfer (``test=credits +seed=18`` returned a drop's credit after 17.6 ns
against 15.9 ns). The input buffer cannot avoid that wait once the SOP is in it, so ``rx_ready`` now judges the
room a cycle earlier and refuses a beat that would start a packet while the release queue lacks room for it.

Ingress keeps a register ``expect_sop`` that is 1 when the next beat at the pins starts a packet, that is, when
the last accepted beat was an EOP, and after the core reset. ``rx_ready`` is then registered with one more term,
the room for an SOP (``sop_space``), which the link computes from the queue counts of the current cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Batch written in this cycle
     - Entries in use (of 20)
     - Tail places in use (of 8)
   * - None
     - At most 17
     - At most 5
   * - Without tails
     - At most 16 before the write
     - At most 5
   * - With tails
     - At most 16 before the write
     - At most 4 before the write

An SOP that passes the pins with this room reaches the head of the input buffer in the next cycle, and at most
one entry is written meanwhile, so it finds the 18 entries and 6 tail places that taking it needs. The gap
timeout's decision uses the same room, so an SOP in the cycle after an expiry is decided finds room as well.
The write of a batch (``batch_valid``) enables every entry of the queue and arrives late in the cycle, so it
only selects between two compares. The resequencer keeps its own copies of the batch flags for that
(``batch_entry`` and ``batch_entry_tails``), registered from the memory write that makes the batch. An RTL
assertion holds the copies equal to the flags, another holds that an SOP at the head of the input buffer never
waits for the release queue, and a third holds the two-cycle admission loop of a lossy packet in every run.

The rule leaves one case open in release 1.3. An expiry decided in the cycle in which an SOP is accepted writes
its entry four cycles later, and where the packet ahead then waits a cycle for its bank write slot, both batches
can reach the queue before the next SOP is taken. That SOP then waits for room, the assertion fires, and with the
release engine held by link traffic its drop return can exceed 10 cycles. The ECO that counted the expiries in
flight missed setup by 405 ps (*Tunja-ERS design review*, row D2, and ``runs/eco2.rst``), so revision B makes
the fix in the RTL (`Room in revision B`_).

The rule costs no throughput while the queue has room, and the specification's throughput holds only then. A
lossless packet that waits for buffer room still holds an SOP in the input buffer behind it, since its EOP and
the next SOP pass the pins before ``rx_ready`` falls. No design with a two-beat input buffer avoids that wait,
so the bounds of such an SOP count from the first clk_core edge after its transfer at which ``rx_ready`` is 1
(*Tunja-ERS interface*, section Timing bounds). The choice between the two routes is in *Tunja-ERS design
review*, section Review of the release 1.3 change.

The change adds three registers and about 50 gates. ``eco/rtl2.patch`` applies it after the locked patches, and
``flow/eco1.tcl`` places it on release 1.2's final database with ``ECO_SETTINGS=eco2`` and release 1.2's settings
(``flow/settings/area/eco2.tcl``). Two other forms were tried first (``runs/eco2.rst``). Registering both margins
a cycle ahead cost a cycle of throughput in step 12 of the reorder program, and judging the room from
``batch_valid`` itself missed setup at ``rx_ready`` by 352 ps.

Room in revision B
~~~~~~~~~~~~~~~~~~

Revision B (level ``ers_revb``) is synthesized and laid out anew, so its fix of the room is made in the RTL
(``eco/rtl3.patch``). It counts the expiries in flight, holds the expiries back while an SOP waits in the input
buffer, and takes the pins off the cones of the rule.

An expiry's entry is written four cycles after its decision, in the cycle after its write to the state memory.
From the decision to that write, the resequencer's registers ``expiry_wait``, ``expiry_start`` and
``expiry_write`` each stand for one expiry in flight, and at most two of them are 1 at once. The link adds their
count (``expiry_pending``) to the batch of the cycle and compares the queue counts with constants, one compare for
each number still to come:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Room
     - Entries in use (of 20)
     - Tail places in use (of 8)
   * - ``sop_space``, for ``rx_ready`` to a beat that starts a packet
     - At most 17, with this cycle's batch and the expiries in flight
     - At most 5, counted the same way
   * - ``expiry_space``, for an expiry decision
     - At most 16, counted the same way
     - At most 4, counted the same way
   * - ``batch_space``, for an SOP at the head of the input buffer (``batch_space_two`` while an expiry waits for
       its read)
     - At most 18 (17) in the cycle before
     - At most 6 (5) in the cycle before

The room for an expiry is one entry and one tail place below that for an SOP, because an SOP transferred in the
cycle of the decision was let through on a ``sop_space`` that did not count that expiry. No expiry is decided
while an SOP waits in the input buffer (``sop_buffered``), except behind a lossless packet that waits for room.
Without that hold, expiries decided one after another keep an SOP that waits behind a beat of the packet ahead
in the buffer for two cycles each, which no bound can state. The exception is needed because a lossless packet may
wait for room that only an expiry can make, with the filler of a gap waiting behind it (``test=reorder``,
program ``waiting``). An SOP is therefore taken at most three cycles after the cycle that follows its start:
two write-slot waits of the packet ahead, or one of them and an expiry's read and write, or an expiry that runs
while a lossless packet ahead waits and then one more decided in the cycle of the transfer (*Tunja-ERS interface*,
section Timing bounds).

The pins enter ``rx_ready`` only at a final 2:1 select. Ingress forms the register's next value twice, for a beat
accepted in the cycle and for none, from registers and from the resequencer's decision before the pins
(``expiry_ready``). ``rx_fire`` (``rx_valid`` and the ``rx_ready`` register) selects between them, and the
compare of ``rx_src`` and ``rx_cls`` with the expiry candidate selects between the two forms for an accepted
beat. ``rx_sop`` and ``rx_eop`` no longer reach the register: ingress knows that the offered beat is an SOP when
the last beat accepted ended a packet (``expect_sop``), and that it is an EOP from a count of the packet's beats
(``beats_to_come``), which the SOP loads from the beat field of ``rx_len`` unchanged and which is compared with 1
or 2. An RTL assertion holds the two flags at the pins to the count in every run. The three outcomes are kept as
nets, since synthesis otherwise merges ``rx_valid`` back into the count of the input buffer. In release 1.3
``rx_eop`` passed through four gates to the register and had 11.8 ps of setup slack at SS after routing
(*Tunja-ERS design review*, row D9). In synthesis of commit 123475c with the area level's settings, at SS with
ideal clocks and wires by fan-out, ``rx_valid`` reaches the register through four cells with 297.4 ps of slack,
``rx_src`` and ``rx_cls`` through the candidate's compare with 243.7 and 262.6 ps, and ``rx_sop`` and ``rx_eop``
reach only the input buffer. Release 1.3's RTL synthesized the same way gives 119.8, 128.3 and 128.0 ps, and
168.5 and 317.8 ps at ``rx_sop`` and ``rx_eop`` (``runs/revb_rtl.rst``).

The rule was derived on a cycle model of the room, ``model/room_cycles.py`` (``make room-model``, also run by
``make model``). It holds the registers of ingress's input buffer and unit register, ``rx_ready``,
``expect_sop``, the expiry pipeline, the admission's wait of a lossless packet and the queue count, and searches
every state reachable from the core reset over every input of each cycle: ``rx_valid``, packets of 2 and 3 beats
(4 in one run), lossless or lossy, an expiry candidate, a write-slot wait of each completed unit, a batch or none
at each EOP and expiry write, a pop of the queue, and room or none for a waiting lossless packet. It fails on an
SOP at the head of the input buffer that the room keeps from being taken (the condition of the RTL assertion) or
on more than 20 entries in use, and prints the inputs that lead there. The tail places are covered by the same
search with 8 places, in which any batch may take a place or none, because their rule has the same form. It
leaves out the data path, the release engine's order of work, which appears only as pops at any time, the lengths
above 4 beats, every cause of a candidate's suppression (each only removes decisions) and the contents of the
queue.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Configuration (``make room-model`` on commit e5829c5)
     - SOP waiting for room
     - Longest wait from the cycle after the start to the take
   * - Revision B, 20 entries, one write-slot wait a unit, expiries, lossless waits
     - None (10,273 states)
     - 3 cycles
   * - The same with 8 places, or packets of up to 4 beats
     - None
     - 3 cycles
   * - The same with two write-slot waits a unit
     - None
     - 6 cycles
   * - Revision B without write-slot waits, expiries and lossless waits
     - None
     - 0 cycles
   * - Revision B's room alone, without the hold of the expiries
     - None
     - 9 or more (the model's cap): expiries one after another
   * - Release 1.3's rule, one write-slot wait a unit, expiries
     - Found after 42 cycles (rows D2 and D5)
     - 9 or more
   * - Release 1.3's rule, lossless waits and expiries without write-slot waits
     - Found (row D4)
     - 9 or more

The RTL carries the rule in the form that the model checks, and ``test=reorder`` step 15 fills the queue, but no
sign-off run meets an expiry, a write-slot wait and a full queue together (*Tunja-ERS design review*, row D2),
so the assertion ``SOP waits for release queue room`` holds in the twelve runs without being put to that case.

Work-conserving drain
---------------------

Releases 1.0 to 1.3 leave ``tx_`` idle while a class may start a packet in two cases, and revision B's drain
closes both (*Tunja-ERS interface*, section Drain). The choice of the round robin is registered
(``select_valid`` and ``select_class``) from the classes that may start a packet in the cycle before, and the
class selected starts its packet when no packet is being read out.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Case
     - Releases 1.0 to 1.3
     - Revision B
   * - No class that may start a packet has a deficit plus quantum above 0
     - No class is selected. Every one of them gets its quantum, one cycle after another, until one is above 0
       (``test=workload`` of the release 1.3 testbench, core cycles 2837 and 2838)
     - Every one of them still gets its quantum, and the first of them in turn order after the class in turn is
       selected in the same cycle
   * - The selected class's last unit is read out in the cycle of the choice
     - The class is selected with an empty queue, and no packet starts in the next cycle
     - The spare class starts instead, the first other class that may start a packet in turn order after the
       class in turn (or the second, where the first is the one selected), taken from the classes whose
       deficit plus quantum is above 0 where there are any

The first case selects between the round robin's pick and a pick from the eligible set alone, by the test that
no class is ready. The second keeps the spare in registers of its own (``spare_valid`` and ``spare_class``),
picked beside the round robin from the eligible set and the turn, and chosen only by the registered test that
the selected class's queue is empty. The spare is taken from the ready classes where any is ready, because a
class deep in deficit that started each time the selected queue emptied would take far more than its share: with
quanta of 256 and 1,536 bytes, such a class sent 0.331 of the other's bytes instead of 0.167 in a drain-only
simulation (design review, Review of revision B). The drain looks up the heads of both classes, and the link claims the read
slot for either of them, side by side. A packet that starts through either case takes its length from its
class's deficit as any other does, so the shares keep to the quanta. RTL assertions hold that a selected class
whose queue holds a packet is the one that starts, and that the spare is never the selected class. The drain
still starts a class that may start a packet only from the cycle after it could, and it waits for the egress
credit and for the read slot of the bank that holds the unit. In a cycle in which the class that would start
waits only for that read slot and may still start a packet, the choice, the turn and the spare are held and no
quantum is added (``hold`` in ``ers_drain.sv``). The banks take turns every cycle, so a choice that moved in such
a cycle could meet the bank being written in every cycle, and with quanta of 0 no packet would ever start
(design review row R8). Both waits are within the read-ahead of up to four
units that the egress credit allows, and ``test=workload`` reads 1,000 beats out per 1,000 cycles with them.

Flow scripts and levels
-----------------------

Every level runs the same stage scripts in ``flow/``, one file for each stage, and differs from the others only
in its settings. The ers level's settings are in ``flow/settings/``, one file for each stage. Another level names
folders of its own in ``SETTINGS_DIR``, each holding only the values that differ from the folder before it. A
stage reads the ers level's file of each name and then each listed folder's file of the same name, in order
(``flow/level.tcl``), so the last value read stands. Revision B lists release 1.2's folder and then its own. A fix to a stage script or to an ers setting therefore reaches every level, and the files
of a level's folder are the complete list of where it departs from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Make include
     - Settings
     - Stages of its own
   * - ``ers`` (1.0)
     - ``flow/flow.mk``, ``flow/backend.mk``
     - ``flow/settings/``
     - None
   * - ``ers_eco1`` (1.1)
     - ``flow/eco1.mk``
     - ``flow/settings/``, with ``eco1.tcl``
     - ``flow/eco1.tcl``, on release 1.0's final database
   * - ``ers_area`` (1.2)
     - ``flow/area.mk``
     - ``flow/settings/area/``
     - ``flow/trim.tcl``, after the ECO stage
   * - ``ers_eco2`` (1.3)
     - ``flow/eco2.mk``
     - ``flow/settings/area/``, with ``eco2.tcl``
     - ``flow/eco1.tcl``, on release 1.2's final database
   * - ``ers_revb`` (2.0)
     - ``flow/revb.mk``
     - ``flow/settings/area/``, then ``flow/settings/revb/``
     - ``flow/trim.tcl``, then ``flow/eco.tcl`` once more with ``fix.tcl``, repairing hold only where a
       functional scene misses its margin

The area-recovered level sets these values in ``flow/settings/area/``. A switch whose ers value is 0, none or
empty leaves release 1.0's commands as they were, so the ers level runs exactly the commands that it ran before
the levels shared their scripts.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 20 24

   * - File
     - Setting
     - ``ers``
     - ``ers_area``
     - Read by
   * - ``synth.tcl``
     - ``synth_effort``, ``synth_clock_gate``
     - medium, none
     - high, ICGx1_ASAP7_75t_R for 8 bits
     - synthesis
   * - ``floorplan.tcl``
     - ``core_width_min``
     - 0
     - 250.992 um
     - ``flow/floorplan.tcl``
   * - ``floorplan.tcl``
     - ``keep_pin_order``
     - 0 (pins by edge)
     - 1 (``pins.tcl``)
     - ``flow/floorplan.tcl``
   * - ``cts.tcl``
     - ``gate_tile_min``
     - 24
     - 4
     - ``flow/cts.tcl``
   * - ``cts.tcl``
     - ``keep_port_drivers``, ``scan_mode_buffer``
     - 0, none
     - 1, BUFx4f_ASAP7_75t_R
     - ``flow/cts.tcl``
   * - ``cts.tcl``
     - ``hold_margin``
     - 8 ps
     - none
     - ``flow/cts.tcl``
   * - ``route.tcl``
     - ``hold_margin``
     - 3 ps
     - 0 ps
     - ``flow/route.tcl``
   * - ``eco.tcl``
     - ``hold_margin``
     - 8 ps
     - 1 ps
     - ``flow/eco.tcl``
   * - ``extraction.tcl``
     - ``route_extraction``, ``reread_constraints``
     - layout, 0
     - signoff, 1
     - ``flow/backend.tcl``, which runs ``flow/extract.tcl`` for sign-off's extraction
   * - ``trim.tcl``
     - ``trim_margins``, ``trim_guard``, ``trim_rounds``
     - not set
     - 1 ps in every scene, 1.0 ps, 3
     - ``flow/trim.tcl``

The floorplan ties the test enable of every clock gate that synthesis added to ``scan_en`` at every level. At
the ers level synthesis adds none, and the step reports 0 gates.

The functional ECO stage ``flow/eco1.tcl`` reads the level's settings from ``SETTINGS_DIR`` and its own from
the file that ``ECO_SETTINGS`` names (``eco1`` unless it is set). Release 1.3 runs the same stage on release
1.2's final database with ``SETTINGS_DIR=flow/settings/area`` and ``ECO_SETTINGS=eco2``, whose file sets its cell
prefix and margins (10 ps of setup, 1 ps of hold).

Each stage's stamp lists every settings file that the stage reads, the ers level's and the level's own, so a
changed setting reruns only the stages that read it. To add a setting, you give it its ers value in
``flow/settings/`` and must leave release 1.0's commands as they are with that value. A level that needs
another value sets it in its own folder. The change to this layout rebuilt the DEFs of all three releases
byte for byte (``runs/flow_library.rst``).
