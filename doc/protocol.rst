Tunja-ERS protocol models
=========================

Three Murphi models check the protocol rules of Tunja-ERS before the RTL of the units that carry them. The
credit model (``protocol/credit.m``) follows the credit, drop-return and resync messages between one source
card and the block through resets of every kind. The credit engine cycle model (``protocol/credit_cycle.m``)
follows the engine's writes into the credit FIFO cycle by cycle on both clocks. The resequencer model
(``protocol/reseq.m``) follows the resequencer cycle by cycle, with its single-port state memory, the gap
expiry and the link appends of released packets. All three are small instances of the block. Rumur explores
every state of each, so a rule that holds in the model holds for every interleaving of its events, not just
for the ones that a testbench happens to drive. The rules that the models needed are listed under `Rules for
the specification`_, and the counterexamples they gave are listed as bench tests under `Bench tests`_.

Running the models
------------------

You run the models with ``make model`` or with ``protocol/run_models.sh``. The script translates each
model with Rumur, compiles the verifier with ``gcc -O2 -mcx16`` and runs it on four threads in
``build/protocol/``. It prints a progress line as the check goes on and one closing line per model:

.. code-block:: text

   PASS credit: 2083352 states, 14986876 rules fired in 96s. (97 s wall)

The script exits with 1 when a model finds an error, when a verifier runs longer than five minutes
(``MODEL_TIME_LIMIT``, in seconds), or when the log has no closing summary. A failing check prints the
violated property, and the whole counterexample trace is in ``build/protocol/NAME.log``. Rumur comes from
the Debian package ``rumur`` (``apt-get install -y rumur``). You can check a copy of a model by giving its
path, for example ``protocol/run_models.sh build/protocol/try/reseq.m``.

Credit and resync model
-----------------------

One source card holds credits for two VCs, one lossless and one lossy, and sends packets of one or two units
tagged with the epoch of its credits. The fabric carries up to three packets to the block in any order. The
block admits each packet by the rules of the interface specification (Admission), stores its units with an
epoch tag, and frees units in any order, which stands for the drain. The credit engine keeps owed and
outstanding per VC, grants freed lossless units one for one and freed lossy units by the proportional rule
with its floor, and returns the credits of dropped packets on the second lane. Its entries go through the
credit FIFO and the return path to the source in order. An entry that has left the FIFO has passed the
``cr_`` pins and always reaches the source. A core reset, a fab reset and all three resets together can
happen in any state, also several within one flight time, and a core or fab reset discards the entries
still in the FIFO.

Every resync carries the complement of the epoch of the last resync that left the FIFO, which a register
beside the pins keeps. Only the three resets together clear that register, and the first resync after them
carries epoch 0. The engine writes the resync once the buffer holds no unit of the new epoch. A core reset
empties the buffer, and after a fab reset the resync waits until such units have left.

Time advances in ticks. A packet reaches the block within two ticks of leaving the source, and an entry
reaches the source within two ticks of its FIFO write. The resync window closes five ticks after the resync
entry is written, once no old lossless unit is buffered.

.. list-table:: Size of the credit model
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Model
     - Block
   * - VCs
     - 2 (one source)
     - 256
   * - Buffer, lossless reserve
     - 5 units, 2 units
     - 512 units, RESERVE
   * - Initial grant, lossless and lossy
     - 2 and 3 credits
     - CLASS_INIT_GRANT
   * - Largest packet
     - 2 units
     - 144 units
   * - Alpha
     - 1
     - 1/64 to 8
   * - Packets in the fabric, entries on the return path
     - 3 and 3
     - set by credits, 8-entry FIFO and the fabric
   * - Packet flight, resync delivery, window
     - 2, 2 and 5 ticks
     - FLIGHT_TIME

The model asserts that no message arrives where its receiver does not expect it. Every property below is
checked in every reachable state.

.. list-table:: Properties of the credit model
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Meaning
   * - Credits conserved within an epoch
     - For each VC, the credits of the current generation at the source, in flight, in the buffer, owed,
       waiting as drop returns, on the return path and still to be granted add up to the initial grant.
   * - Old unit creates credits
     - No unit or dropped packet of an earlier generation adds to owed or to a drop return, also when its
       one-bit epoch tag equals the current epoch.
   * - Packet of a closed epoch after the window
     - Once the window has closed, every packet that arrives was sent with credits of the current epoch.
   * - Lossless packet finds no room
     - A lossless packet always fits in the free units when it arrives, so it is never dropped and never
       waits.
   * - Idle lossy VC keeps a largest packet
     - A lossy VC with nothing in flight, nothing buffered and owed above 0 holds at least the largest packet
       of credits.
   * - Grant crosses a resync, source above its initial grant
     - The source never takes a grant of one generation after the resync of another, and never holds more
       credits than its initial grant.
   * - Resync repeats the source epoch
     - Every resync that reaches the source carries the complement of the epoch that the source holds. Only
       the first resync to leave the FIFO after the three resets together may carry the same epoch.
   * - Traffic drains and every VC can send again (liveness)
     - From every state the model can reach a state where nothing is in flight or buffered, the lossless
       source holds its initial grant and the lossy source at least the largest packet.

Credit engine cycle model
-------------------------

The engine writes three kinds of entries into the credit FIFO: pipeline entries for freed units, initial
grants and, from revision B on, drop-only writes for returns that no other entry carries (*Tunja-ERS plan*,
section Credit state). The cycle model follows the engine's registers that decide these writes, from the
freed-unit queue and the drop queue through the issue pipeline (issue, capture, grant, memory write) to the
FIFO, and the FIFO itself with its two-flop synchronizers. A core edge comes every 8 ticks and a fab edge every
9, so 9 core cycles take 8 fab cycles as at 1.125 and 1.0 GHz, and the start state chooses the phase of the fab
edges within the 72-tick frame. Where both edges fall on one tick either may come first, so a synchronizer stage
takes the old or the new pointer.

In each core cycle a drop can arrive if none arrived in the cycle before, and a unit can be freed if none was
freed in the cycle before, which is the drain at full rate. A freed unit joins the tail batch when it is of the
same VC and that batch holds one unit. The model starts either in the initial grants or after them, and the
initial grants can end at any grant. A reset clears the queues, the pipeline and the FIFO, and the resync
window that follows it outlasts the FIFO, so a reset returns the model to a start state and is not a rule of
its own. The constant ``DROP_WRITE`` selects revision B's drop-only write (1) or the drop-only pipeline event of
releases 1.0 to 1.3 (0).

.. list-table:: Size of the credit engine cycle model
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Model
     - Block
   * - Drop queue, freed-unit queue
     - 4 and 4 entries
     - 4 and 4 entries
   * - Credit FIFO, almost full
     - 8 entries, above 6
     - 8 entries, above 6
   * - Clocks
     - 8 and 9 ticks, 9 phases
     - 0.8889 and 1.0 ns, any phase
   * - VCs
     - same or other VC than the tail batch
     - 256

.. list-table:: Properties of the credit engine cycle model
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Meaning
   * - Drop queue overflow, drop return waits past its write slot
     - No return is lost, and a queued return is written in its first or second cycle in the queue.
   * - Drop queue holds more than one return
     - At the end of every core cycle at most one return waits.
   * - Grant later than 8 cycles after the dequeue, freed batch waits past its issue
     - The RTL assertions of the grant bound: a batch waits at most 6 cycles and is written within 8.
   * - Initial grants too far apart, initial grant shares a cycle with the pipeline
     - Each initial grant follows the one before within 5 cycles and never meets a pipeline entry.
   * - Credit FIFO overflow, FIFO almost full
     - The core side never counts more than 6 entries, so almost full never holds up an issue or a write.
   * - Entry reaches the pins later than 6 fab cycles
     - Every entry is loaded into the ``cr_`` register within 6 clk_fab edges of its write.

Resequencer pipeline model
--------------------------

Two VCs of one class share the state memory, the age flops, one list of pending appends and one class
queue. Every beat that the rx pins accept is held in the pin register for one cycle, and the resequencer acts
on it in the cycle after its transfer. The SOP beat reads the VC's record, the read data come back in the
next cycle and are held in a register, and the EOP beat writes the new record. A packet has two beats,
because the 64-byte minimum gives every packet at least two. Longer packets are two beats with ``rx_valid``
low between them, which leaves the state memory alone in the same way as middle beats do.

The gap age of each VC is in flops and a tick can come in any cycle. An expiry runs over four cycles.

.. list-table:: Expiry decided in cycle c
   :header-rows: 1
   :widths: 12 14 40 34

   * - Cycle
     - ``rx_ready``
     - State memory
     - Pin register
   * - c
     - 1
     - Beat transferred in c - 1
     - Beat transferred in c - 1
   * - c + 1
     - 0
     - Beat transferred in c
     - Beat transferred in c
   * - c + 2
     - 0
     - Expiry read
     - Empty
   * - c + 3
     - 1
     - Expiry write
     - Empty
   * - c + 4
     - 1
     - Beat transferred in c + 3
     - Beat transferred in c + 3

A released packet joins the list of pending appends. A held packet's append reads its head entry, reads the
second entry when the head shows a second unit, and then writes the class queue's tail entry. The packet
released at its own EOP needs only the write. The link port is given to the ingress link write of a packet's
last unit and to the drain first, and the appends take the cycles left. The drain sends one queued packet in
any cycle with ``tx_ready``. Admission may drop any packet that is not late, and a core reset can come in any
state.

.. list-table:: Size of the resequencer model
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Model
     - Block
   * - Sequence numbers
     - 4 bits
     - 8 bits
   * - Held, overflow and late distances
     - 1 to 2, 3 to 7, 8 to 15
     - 1 to 8, 9 to 127, 128 to 255
   * - VCs
     - 2, one class
     - 256
   * - Packets in the buffer
     - 3
     - up to 512
   * - Distances of arriving packets
     - 0, 1, 2, 3, 7 and 15
     - any
   * - Gap expiry
     - at the first tick after the gap opens
     - at the third tick

The model keeps every sequence number relative to its VC's expected number, which the resequencer's rules
allow because they use only differences. With ticks free to come in any cycle, an expiry at the first tick
reaches the same states as one at the third.

.. list-table:: Properties of the resequencer model
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Meaning
   * - Two state-memory accesses in one cycle
     - The SOP reads, EOP writes and expiry accesses never meet in one cycle.
   * - State memory changed under an open packet or the expiry
     - The record that an EOP or an expiry writes is computed from the latest record of that VC. So the next
       SOP of a VC reads what the last EOP wrote, also back to back.
   * - Expiry acts on the open packet, expiry finds no record
     - An expiry never acts on a VC between SOP and EOP, and a decided expiry always has a VC to act on.
   * - Packet released twice, released out of sequence
     - A packet is released only from the expected position, and only once.
   * - Packet leaves out of order
     - Packets of each VC leave the class queue in the order in which they were released.
   * - Every packet in the buffer has exactly one owner
     - Each buffered packet is referred to by exactly one of the pin register, the open packet, a held
       position, the append list or the class queue.
   * - Quiet inputs drain every packet
     - From every reachable state, with no new packet, a tick every cycle, ``tx_ready`` high and the link free,
       every packet leaves within 17 cycles (16 is not enough).

Results
-------

All three models pass. The figures are from one run of ``make model`` on four threads, on the sources of
revision B with its drop-only write. The credit model is unchanged by revision B, since it already lets a drop
return take an entry of its own at any time, and it gives the states and rules of the run before.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - credit
     - 2,083,352
     - 14,986,876
     - 96 s
     - No error
   * - credit_cycle
     - 3,338,022
     - 7,337,064
     - 8 s
     - No error
   * - reseq
     - 1,205,592
     - 21,241,091
     - 102 s
     - No error

A credit model with a second lossless VC (two lossless VCs sharing a reserve of 4 in a buffer of 7) did not
finish within five minutes, with 12.8 million states explored by then, so the shared reserve is left to the
testbench.

What the models found
---------------------

The first expiry decision looked only at the VC whose packet was open in the resequencer. The model found
the packet that fills the gap with its SOP transferred at the rx pins in the cycle of the decision. That SOP
opens the record in the next cycle, so the expiry must either act on an open packet, which releases the held
packets twice when that EOP writes its stale record, or give up the two cycles of ``rx_ready`` that it has
already taken. The decision must see the SOP at the pins (rule S2).

An append that links the packet first and reads its tail afterwards keeps its list entry after the packet
has already left. The list then refers to a buffer slot that a new packet may use, and the model's owner
check fails. Reading first and writing last removes the entry when the packet is linked (rule S8).

A second packet with a number that is already held took the held position and lost the first packet's
buffer, which never left. Both must be dropped as late duplicates, as the interface specification
(Order) now says.

A resync window exactly as long as the resync delivery plus the packet flight let an old-epoch packet
arrive in the cycle the window closed, and it returned credits in the new epoch. The window must be longer
than that sum (rule C1).

The epoch rule of release 1.0 toggled the epoch at every resync that the engine wrote. The model then gave
the source two resyncs of epoch 0 in a row. After the source had taken epoch 0, a core reset wrote a resync
of epoch 1, and a second core reset discarded it in the credit FIFO and wrote epoch 0 again. The resync must
carry the complement of the last epoch that left the FIFO (rule C9). A register that follows the epoch the
source has taken instead is not enough. A core reset while a resync of epoch 1 is on the return path then
writes a second resync of epoch 1.

With the new epoch rule, the model also passes with the release 1.0 condition for the deferred epoch (no
unit of an epoch other than the current one). After a discarded resync that condition waits for units of
the epoch that the source still holds, which the new epoch does not reuse, so it only delays the resync.

The cycle model was written for revision B's drop-only write. With ``DROP_WRITE`` at 0, the rule of releases
1.0 to 1.3, it fails ``drop return waits past its write slot`` at once. With that check left out, it fails
``drop queue overflow`` after 27 core cycles, with a drop every second cycle and a freed unit every sixth.
Each freed unit takes the slot of a drop-only event issued a cycle before and costs the drops one turn. With a queue of
8 it fails the same way after 85 cycles, so no depth is enough under that rule. A drop-only write without the
condition on the cycle before fails ``FIFO almost full``, because it can alternate with pipeline entries at one
entry per core cycle. With the rule as built, the margins are wider than the properties ask. A copy that
allows 4 entries in the FIFO passes and one that allows 3 fails, a pin bound of 4 clk_fab edges passes and one
of 3 fails, and a copy that allows no waiting drop fails, so the queue does hold one return at times.

Each of the other credit rules was removed once from a copy of the model, and each removal gave a
counterexample. Without the deferred epoch, a fab reset with an old lossy unit still buffered made that unit
current again. Without marking every packet of the window old, the epoch-0 packets still in flight after all
three resets returned credits. Without waiting for old lossless units, the new initial grants and an old
lossless unit together exceeded the reserve, and a lossless packet found no room. Without the floor, a lossy
VC with a small free count was left below one largest packet. In the resequencer model, an expiry with one
cycle of ``rx_ready`` low, one-beat packets, a record write one cycle after EOP and in-order appends that
overtake waiting ones each failed a property.

Rules for the specification
---------------------------

Each rule below was needed to make a model pass. Where the interface specification already states it, its
section is named. Rules C1 and S1 differ from what it says now.

Credits and resync:

C1. The resync window closes no earlier than FLIGHT_TIME core cycles after the resync entry is written
into the credit FIFO. FLIGHT_TIME must be larger than the longest time from that write to the resync
reaching a source, plus the longest time from a source sending a packet to its SOP transfer on ``rx_``. The
interface specification (Resync and epochs) counts from the ``cr_resync`` pulse at the pins and asks for at
least that time. It must also cover the time from the FIFO write to the pins, up to 6 clk_fab cycles, and be
strictly larger.

C2. Every packet accepted from the resync write until the first initial grant is written is marked old.
The marking ends before the first initial grant is written, because a packet sent with a new grant must
count.

C3. From a reset until its resync entry is written, the engine writes nothing into the FIFO, and freed
units and dropped packets add nothing to owed or to drop returns. Owed counts and drop returns that are
waiting at the reset are discarded. Packets accepted in that time keep the tag of ``rx_epoch``, unless the
previous window is still open.

C4. With its initial grant, the engine rewrites the VC's credit record with outstanding equal to the initial
grant and owed 0. A fab reset alone does not sweep the credit memory, and the grants lost in the FIFO leave
the old records wrong.

C5. The engine writes the resync entry before any grant of its epoch, and the FIFO and the return path
keep the order of entries, because grants carry no epoch and a source discards its credits at the resync.

C6. A freed unit or a dropped packet of an old epoch returns nothing (Lossless classes, Drop returns).

C7. A new epoch opens only when no unit of that epoch is buffered (Resync and epochs). Normally this is
the epoch other than the current one. After a resync that a reset discarded before the pins, the engine
opens its current epoch again.

C8. A lossy grant is computed only when freed units arrive, so owed may stay above 0 at rest while the VC
holds at least 144 credits (Lossy classes).

C9. A resync carries the complement of the epoch of the last resync that left the credit FIFO for the
``cr_`` pins. The register that keeps this epoch is written as the resync leaves the FIFO, not when the
sources take it, and only the three resets together clear it. The first resync after them carries 0
(Resync and epochs, Resets).

C10. A drop return that no pipeline entry or initial grant carries is written in an entry of its own, in a
core cycle with no pipeline entry and no initial grant due that follows a cycle without a write. It never
enters the issue pipeline, so it neither takes a slot from a freed unit nor loses one to it.

Resequencer:

S1. ``rx_ready`` comes from a register, and the resequencer acts on a beat in the cycle after its transfer.
An expiry decided in cycle c holds ``rx_ready`` low in cycles c+1 and c+2, reads the state memory in c+2 and
writes it in c+3, and the pins may accept a beat in c+3. The pins still show two low cycles per expiry, but
the interface specification (Gap timeout) places them on the two state-memory cycles. If more register
stages separate the pins from the state memory, ``rx_ready`` must fall that many cycles before the read.

S2. The expiry decision in cycle c excludes every VC whose packet is between SOP and EOP, the VC of a SOP
in the pin register, and the VC of a SOP being transferred at the pins in cycle c. This is a timing path
from ``rx_valid``, ``rx_sop``, ``rx_src`` and ``rx_cls`` to the ``rx_ready`` register within one cycle.

S3. The expiry takes its VC in its read cycle, from the VCs whose age has run out and that are not between
SOP and EOP. By S2 there is always one, so a decided expiry never gives up its cycles. Expiries that are
due together run one after another (Gap timeout).

S4. The SOP read data are held in a register until EOP, and the record is written at the EOP cycle. When
the EOP directly follows the SOP, the read data go from the memory output to the write in that cycle. No
bypass is needed, because the next SOP reads at the earliest in the cycle after the write.

S5. A packet has at least two beats (Beat format). A one-beat packet would need its write in the cycle of
the next packet's SOP read.

S6. A late packet, and a packet whose number is already held or marked, is found from the SOP read data and
takes no buffer space (Order, Admission).

S7. A VC has a pending gap only while a packet is held. Its age restarts at 0 when the first packet is held
and when E moves while packets stay held. An EOP or expiry write of a record sets that record's age flops in
its cycle, whatever a tick in the same cycle does (Gap timeout).

S8. Released packets of a class join one list of pending appends in release order, the packet released at
its EOP first and then the held packets it frees in sequence order. A held packet's append reads its head
entry, reads the second entry only when the head shows a second unit, and then writes the tail entry. The
write comes last and removes the entry from the list. The packet released at its EOP needs only the write,
but waits behind the entries before it. The ingress link writes and the drain's link reads come first.

S9. The list needs a size. In the model it never holds more entries than packets in the buffer. In the block
that is up to 512 one-unit packets. With every 64-byte packet held and released at line rate, ingress, drain
and appends need four link accesses per packet, which is every slot of the two link memories, so the list
can grow toward that bound. Whether the list gets that size, or ``rx_ready`` falls when it is nearly full,
needs the owner's choice.

What the models leave out
-------------------------

The credit model has one source with one VC of each kind. It has no fabric loss of lossless packets, no
late duplicates and no entry that carries both lanes. It has no FIFO write rate, no timing of the initial
grants and none of the timing bounds in clk_core or clk_fab cycles, which the cycle model, the RTL assertions
and the testbench cover. It has no cfg reset, alpha is 1, and resets take no time. The
engine reads the epoch register beside the pins at once, where the block reads it through a synchronizer,
and the engine and the pins always agree on whether the three resets were together, which the interface
specification (Resets) does not promise for overlaps shorter than eight clk_cfg cycles. A reset needs one
free entry on the return path for its resync, which a real reset, longer than the return path, always
finds. Resync delivery to several sources at different times and the shared reserve of several lossless VCs
are not covered.

The cycle model has no credit counts, memory records or epochs, which the credit model covers, and no resync
entry, since the engine takes no drop and frees no unit of the current epoch from a reset to the end of the
resync window. Its clocks keep their exact ratio with a fixed phase, so a drift of one against the other within
a run is not covered, and a fab clock slower than 1.0 GHz is not. The drops and freed units arrive at most every
second cycle as the RTL gives them, and it leaves out the datapath that produces them and the drop-return
bound from the SOP, which the testbench checks.

The resequencer model has sequence numbers of 4 bits with a window of 2, two VCs of one class and three
buffered packets. It leaves out the bank slots of the buffer and the two link memories, which it replaces by
one link port, the link writes of units before the last, the drain's per-unit timing and arbitration
between classes, admission accounting and the lossless and bank stalls of ``rx_ready``. Counters are not
checked. The bound of 17 quiet cycles holds for the model only, with a tick every cycle and one packet sent
per cycle.

Bench tests
-----------

Each counterexample is a case for the top-level testbench. Cases marked as existing are already in the runs
of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 22 12 46 20

   * - Case
     - Run
     - Stimulus
     - Expected
   * - ``expiry_meets_sop``
     - ``test=reorder``
     - Hold E+1 on a VC with GAP_TIMEOUT 16. Send the SOP of E on that VC so that it is transferred in one of
       the cycles from 8 before to 8 after the third tick, one case per cycle, with a fresh gap each time.
     - E then E+1 leave once each, SKIPPED does not change, and ``rx_ready`` is low only in pairs that come
       with a SKIPPED increment.
   * - ``expiry_two_due``
     - ``test=reorder``
     - Two VCs whose gaps expire at the same tick while a 9,000-byte packet of one of them is between SOP and
       EOP.
     - The other VC's expiry runs first. The open VC's runs after its EOP, or not at all if the EOP fills the
       gap. Two low cycles per expiry.
   * - ``release_then_in_order``
     - ``test=reorder``
     - Hold E+1 and E+2 on VC A as 96-byte packets (two units), send E, then at once E+3 on A and an
       in-order stream on VC B of the same class, at full rate.
     - A leaves as E, E+1, E+2, E+3, and every B packet whose EOP came after that of E leaves after E+2.
   * - ``duplicate_of_held``
     - ``test=reorder``
     - Send E+2 twice on a VC, then E+1 and E.
     - The second E+2 counts in LATE and returns its credits on lane 1. E, E+1 and E+2 leave once, and free
       units return to 512 at rest.
   * - ``back_to_back_same_vc``
     - ``test=reorder``
     - 64-byte packets of one VC at full rate in the order E+1, E, E+3, E+2 and so on.
     - Every packet leaves in sequence order with no ``rx_ready`` low cycle.
   * - ``resync_flight_edge``
     - ``test=resets``
     - Set FLIGHT_TIME to the least value that rule C1 allows. After a core reset, send an old-epoch lossless
       packet in the cycle the source sees ``cr_resync``, with the longest fabric delay.
     - The packet is marked old and returns no credit. The VC holds exactly its initial grant at rest.
   * - ``fab_reset_old_units``
     - ``test=resets``, existing
     - After a core reset, send a lossy packet during the window with ``tx_ready`` low so that it stays
       buffered, then reset the fabric.
     - No resync until that unit leaves, and no credit for it. The epoch then toggles.
   * - ``all_resets_epoch_0``
     - ``test=resets``, existing
     - Assert all three resets while lossless packets of epoch 0 are in flight, and deliver them during the
       window.
     - They return no credit, and every VC holds exactly its initial grant at rest.
   * - ``resync_lossless_backlog``
     - ``test=resets``
     - Fill the reserve with lossless units behind ``tx_ready`` low, reset the fabric and keep ``tx_ready``
       low past FLIGHT_TIME.
     - No grant until the old lossless units leave. Then every lossless VC spends its initial grant at
       once and ``rx_ready`` never waits for room.
   * - ``resync_discarded_in_fifo``
     - ``test=resets``
     - After the sources have taken a resync, reset the core, then reset the core or the fabric again in
       each cycle from the write of the new resync into the credit FIFO to its cycle at the ``cr_`` pins,
       one case per cycle.
     - Two resyncs that follow each other at the ``cr_`` pins carry different epochs, and every VC holds
       exactly its initial grant at rest.
   * - ``fab_reset_grants_lost``
     - ``test=resets``
     - Reset the fabric while the credit FIFO holds grants of every lane.
     - After the initial grants every VC holds exactly its initial grant at rest, and lossy grants follow
       the new records.
   * - ``lossy_floor_low_free``
     - ``test=credits``, existing
     - Keep the free count low with held lossless units and drain one lossy VC's 64-byte packets.
     - At rest the lossy VC holds at least 144 credits.
   * - ``drops_under_backlog``
     - ``test=credits``, existing with seeds 96, 109, 142 and 273
     - Drop 64-byte lossy packets at line rate while a lossless backlog drains.
     - No drop queue overflow, and every lane 1 return within the drop-return bound.
