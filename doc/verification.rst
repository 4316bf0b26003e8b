Tunja-ERS verification
======================

The top-level testbench ``ers_tb`` (``tb/ers_tb.sv`` with the package ``tb/ers_tb_pkg.sv``) drives every port
of ``ers`` as the fabric, the egress packet processor, the ingress traffic manager and the configuration master
would, and checks every output against the interface specification in each cycle in which the specification
defines it. It was written from ``interface.rst`` and not from the RTL. A packet-level reference model in
Python (``model/ers_model.py``) writes the directed programs in ``tests/cases/`` together with the outcome it
expects, and the testbench compares the block with them. Random traffic is checked by a scoreboard inside the
testbench, so that no run needs DPI or writes a file.

Release 1.1 changes the testbench only through ``eco/tb.patch``, as it changes the RTL only through
``eco/rtl.patch``. ``make eco1-sources`` applies both to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``,
and the sign-off of the level ``ers_eco1`` (``signoff/ers_eco1.toml`` with ``eco/design.json``) runs that copy.
``tb/`` keeps the testbench of release 1.0. This plan describes the patched testbench, and states briefly where
the release 1.0 testbench differs. Release 1.2 (level ``ers_area``) has release 1.1's RTL and testbench, so its
sign-off runs the same copy on its own netlists, and the figures of coverage, mutants and the bench are release
1.1's.

Release 1.3 (level ``ers_eco2``, ``signoff/ers_eco2.toml`` with ``eco/design2.json``) adds ``eco/rtl2.patch`` and
``eco/tb2.patch``. ``make eco2-sources`` applies the four patches in order to a copy in ``build/eco2/src``, and a
hunk that needs fuzz fails. The RTL patch makes ``rx_ready`` refuse a beat that would start a packet while the
release queue lacks room for its SOP. The testbench patch removes the races between the processes of the
testbench (`Event order`_), adds the transfer log, counts the drop-return bound of an SOP behind a waiting lossless
packet from the rise of ``rx_ready`` and lets one run hold several tests. Revision B adds ``eco/tb3.patch`` with
two new cases and a seed for each test of a run, and ``eco/tb4.patch`` with three more (`Revision B`_).

Revision B (level ``ers_revb``, ``signoff/ers_revb.toml`` with ``eco/design3.json``) adds ``eco/rtl3.patch`` and
``eco/rtl4.patch`` after the four patches of release 1.3, and ``eco/tb3.patch`` and ``eco/tb4.patch`` to the
testbench (``make revb-sources``, in ``build/revb/src``). Its twelve sign-off runs are release 1.3's, five of
them extended by a test of the patches (section Revision B below), and all twelve pass on revision B's RTL,
``test=workload`` with 1,000 beats in and 1,000 out per 1,000 cycles. A sweep outside sign-off (``make
revb-sweep``) on the RTL and testbench of 8f99630 passed all 300 seeds of ``test=credits`` and 99 of 100 of
``test=workload``. ``test=workload +seed=31`` fails on its own traffic, which leaves every class queue empty for
115 cycles while a 9,216-byte packet arrives, so the throughput check counts cycles in which the block has
nothing to send. On release 2.1's closing run the bench check passes 18 of 18 items
(``runs/revb_release21.rst``).

Running the testbench
---------------------

Each run is selected by a plusarg and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Every failing check
prints ``BENCH FAIL`` with the clk_core cycle and stops the run. Both simulators run it from the repository root,
the simulator with the file list ``tb/ers_tb.f`` and Verilator with ``--binary --timing``. For releases 1.1 and
1.3 you take ``rtl/`` and ``tb/`` from the patched copy. The two simulators do not order the events of one time
step alike. With the release 1.3 testbench no two of its processes act in one time step, so a run takes the same
path in both. Sign-off runs Verilator, and ``make eco2-transfers`` runs every run of release 1.3 in both and
compares their transfer logs (`Transfer logs`_).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Selects the run (see the table below). With release 1.3, ``+test=A,B`` runs the tests in turn, and each
       test after the first starts from all three resets with the configuration of the start.
   * - ``+period_ns=P``
     - clk_core period in ns, 0.8889 by default. clk_cfg is generated at twice the period with aligned rising
       edges, clk_fab at 1.0 ns from an odd phase, and scan_clk at 10 ns.
   * - ``+seed=N``
     - Seed of the testbench's own random generator, 1 by default. Both simulators draw the same stimulus.
   * - ``+max_errors=N``
     - Number of failing checks before the run stops, 1 by default
   * - ``+watchdog=N``
     - clk_core cycles after which a hung run fails, 100,000 by default
   * - ``+window=N``
     - Measuring window of ``test=workload`` in clk_core cycles, 6,000 by default
   * - ``+transfer_log``
     - Release 1.3. Prints every handshake on ``rx_``, ``tx_`` and the AXI4-Lite channels and every valid
       ``cr_`` entry as a line that begins with ``TRANSFER``, with the cycle of its own clock

The testbench takes the class count from ``NUM_CLASSES`` of the design package (6 to 8), treats the class
blocks above it as unmapped and reads the programs written for that count, ``tests/cases/NAME.cN.stim.hex``
and ``tests/cases/NAME.cN.expect.hex``. There are three programs: ``reorder``, ``admission`` and ``waiting``.
The testbench of release 1.3 reads its own set from ``tests/cases/eco2/``, where step 15 of the reorder program
also sends class 4 drops into the full release queue, which the RTL of the earlier releases fails. You regenerate
both sets for all three counts after a change of the model with ``python3 model/cases.py``,
and you check the model and the programs with ``python3 -m pytest tests/test_model.py``. A case whose outcome
would depend on timing that the specification leaves free (an expiry that may fall before or after an event, an
admission that depends on how far the drain has gone) is refused by the model with ``AmbiguousCase`` instead
of being predicted.

A lossless packet that waits for room is resumed in two ways. When tx was paused, the program lets tx run again.
When every stored unit is held, only the expiry of another gap can make room, at a time that the specification
leaves free. The model then accepts the case only if the packets behind the wait are lossless, so that the room
left does not decide their admission, and if none of their VCs has a gap that could expire before or after them.
The exception is a gap whose SOP waits in the input buffer behind a waiting packet of two beats, which the
specification protects for as long as the wait lasts.

Event order
~~~~~~~~~~~

The release 1.3 testbench gives every time step to one clock domain or to the test sequence. Every clock edge falls
on an even picosecond: clk_core and clk_cfg on multiples of 4 ps, clk_fab (from 314 ps) and scan_clk (from 2 ps)
2 ps off them, so no two domains share a time step. Rounding to this grid moves a clk_core edge by 2 ps at most.
The test sequence, the programs, the AXI4-Lite tasks and the reset tasks act only in sequence steps on odd
picoseconds, 51 ps after an edge of their clock or at the end of a pause. At an edge only the clocked processes
run: the rx source, which alone draws from the testbench's generator there, the tx sink and the pass-through
driver with generators of their own, and the monitors. The drop matching runs at the falling edge of clk_core,
where no other process of the testbench acts. The AXI4-Lite read channel draws its ready from a generator of its
own, because a read and a write can run side by side. The fields of a discarded packet are drawn in separate
statements, because the language leaves the order in which a call's arguments are evaluated free. The generator
check fails a draw at any clock edge by a process other than the source.

The release 1.1 testbench kept the source, the sink and the traffic generator apart at clk_core edges, but the
test sequence still wrote controls at an edge that the source read, and a program pushed packets at an edge.

Transfer logs
~~~~~~~~~~~~~

``make eco2-transfers`` runs every run of ``eco/design2.json`` with ``+transfer_log`` in Verilator, on the build
that sign-off's bench check makes, and in the simulator, and compares the two logs clock by clock, because the
order of the lines of two clocks within one time step is free. A run fails when a transfer differs or is missing,
when either log holds no transfer, or when either simulator does not end with ``BENCH PASS``. A missing simulator
or bench build fails the comparison. To reuse a bench that a sign-off run has built, you give its path as
``ECO2_TRANSFERS_BENCH`` (``OUT/bench/obj/bench`` of that run's ``--out`` folder).

Checks in every run
-------------------

These checks run all the time, in every run.

* Every beat on ``tx_`` is compared bit for bit with the beat that was sent on ``rx_``, including the bytes
  past the end of the packet, together with ``tx_sop``, ``tx_eop``, ``tx_empty`` and the tags. The beat data
  carry the packet's number, so a packet is identified from its first beat.
* ``tx_`` outputs stay unchanged while ``tx_valid`` is 1 and ``tx_ready`` is 0, and ``tx_sop`` and
  ``tx_eop`` are 0 while ``tx_valid`` is 0. A packet leaves only after its EOP was accepted on ``rx_``.
* Order. The testbench keeps its own resequencer with the rules of the specification and predicts the order
  of every class queue. Each packet must leave in that order, and every packet passed over must be one that
  admission was allowed to drop. A lossless packet that does not leave fails the run.
* Credits. The testbench holds the credits of every VC as the sources do and never sends without them. A VC never
  holds more than its initial grant. Every unit of a lossless VC, and of a lossy VC whose initial grant is at
  most 144, is granted back within 8 clk_core cycles plus 6 clk_fab cycles of the transfer of its last beat on
  ``tx_``. The bound holds while the initial grants are sent as well, with no allowance, and so does the RTL
  assertion of its 8 clk_core cycles from the dequeue, which release 1.0 relaxed to 12 there. The floor rule
  grants such a lossy VC every freed unit at once, because its credits never exceed 144. The release 1.0
  testbench held lossless units alone to this bound. Every dropped packet of the current epoch must find its
  lane 1 return, with its exact count, within 10 clk_core cycles plus 6 clk_fab cycles of its SOP, and no return
  may be left over. The specification does not fix the order of two returns, so the testbench pairs the drops of
  a VC in SOP order, each with the earliest unpaired return of its count inside its bound. Because an admission
  drop becomes known only when a later packet of its class leaves, a drop is paired once every earlier packet of
  its VC with the same unit count has left or been dropped. In the release 1.3 testbench, in runs where lossless
  packets may wait, the bound of an SOP transferred right behind the last beat of a lossless packet of two beats
  counts from the first edge after the SOP at which ``rx_ready`` is 1 again, if it was 0 at an edge in between. The
  interface specification keeps such an SOP in the input buffer until the waiting packet is admitted (Valid and
  ready), with no bound. Lossy grants never exceed the freed units, with the four units that can be read out ahead
  of ``tx_``. At rest every VC holds exactly its initial grant (a lossy VC whose initial grant exceeds 144 holds
  between 144 and that grant).
* Credit latency figure. Each lossless grant is paired with the units of its VC in ``tx_`` order and timed from
  the event that stands for the dequeue, as the interface specification describes under Lossless classes: the
  later of the last beat of the unit four places ahead on ``tx_`` and the edge 6 clk_core cycles after the EOP
  transfer that released the unit's packet. ``test=workload`` and ``test=credits`` print the longest of these
  times as ``FIGURE credit_grant_ns``, and a run that pairs no grant fails. The figure counts lossless units
  only, and the testbench does not fail on its value. It also prints the longest time of the units whose event is
  the last beat of the unit four places ahead.
* Credit entries. Idle lanes carry zeros, counts are never 0, a resync entry carries no grant, and ``cr_epoch``
  is 0 without ``cr_resync``. No entry appears between a core or fab reset and its resync, and a resync needs a
  reset before it. Each resync carries the complement of the epoch of the last resync seen at the pins, and the
  first after all three resets carries 0. A resync never opens an epoch while lossless units of that epoch value
  are still buffered. A resync that appears within the 4 clk_fab cycles in which the ``cr_`` outputs may still
  follow a core reset belongs to the reset before, and the ``cr_`` outputs are also read at the first clk_fab
  edge after ``rst_fab_n`` falls. These two cases came with the resync sweeps of release 1.1, and the release 1.0
  testbench handled neither.
* Resync window. No grant or return appears earlier than FLIGHT_TIME or 128 clk_core cycles after ``cr_resync``,
  whichever is longer, less 6 clk_fab cycles, because the window also lasts until the record sweep has finished.
  The release 1.0 testbench waited for FLIGHT_TIME alone. Note that the interface specification ends the sweep
  126 clk_core cycles after the resync is written, so with FLIGHT_TIME below 128 the check can be up to two
  cycles stricter than the specification. The patched RTL writes its first initial grant 130 cycles after the
  resync at the earliest, so the difference does not show there.
* Initial grants. Each VC gets exactly CLASS_INIT_GRANT of its class, alone in its entry. The testbench takes the
  latest end of the window that the pins allow, the later of the window length after ``cr_resync`` and the
  transfer on ``tx_`` of the last old lossless unit. From there initial grant n must come within 5n clk_core
  cycles plus 6 clk_fab cycles, and each within 5 clk_core cycles plus 6 clk_fab cycles (10.44 ns) of the one
  before, so the last of at most 192 comes within 960 clk_core cycles plus 6 clk_fab cycles. Because the FIFO
  writes them 4 or 5 cycles apart, no two initial grants k places apart may come less than 4k clk_core cycles
  less 6 clk_fab cycles apart. An entry can reach the pins up to 6 clk_fab cycles after its write, so this lower
  bound shows only over three places or more. STATUS shows the epoch seen at the pins and the end of the initial
  grants within 1,024 clk_core cycles of the window. The release 1.0 testbench checked the counts and STATUS,
  within 2,048 cycles, and none of these bounds.
* Pass-through. ``pt_out_data`` equals ``pt_in_data`` of exactly two clk_fab cycles before, and 0 while
  either register is in reset.
* Resets. No transfer is accepted on ``rx_`` in the core reset or up to edge 258 after it, and a waiting beat
  is accepted by edge 266. ``tx_valid`` is 0 in the core reset, the ``cr_`` valid outputs are 0 in the fab
  reset and within 4 clk_fab cycles of a core reset, and the AXI4-Lite ready and valid outputs are 0 in the
  cfg reset with no handshake up to edge 2 and a waiting request taken by edge 5.
* Where the configuration keeps N x G <= RESERVE (every random run), a lossless packet never waits for room. A
  packet that waits for room has had its SOP taken, so the testbench counts a stall only while the older of the
  two beats in the input buffer is a later beat of a lossless packet, and fails at the third such cycle in a
  row. The release 1.0 testbench counted every cycle of ``rx_ready`` at 0 while a beat of a lossless packet was
  offered. That rule failed ``test=credits`` on the patched RTL, and with the release 1.0 testbench it failed
  ``test=credits +seed=14`` on the released RTL. There the SOP of a lossy packet waited in the input buffer for
  room in the full release queue and held up the lossless packet behind it, which fitted. The interface
  specification allows that wait with no bound (Valid and ready, Release queue), so an SOP that waits is left
  out. On an RTL copy in which a lossless packet needs 256 spare units to fit, the check still fails.
* AXI4-Lite. Responses are held until their handshake, ready outputs are 1 while a channel is idle and 0
  from a handshake until its response is taken, ``cfg_bvalid`` and ``cfg_rvalid`` come within 4 clk_cfg
  cycles, and no response comes without a request. Control outputs are never unknown after reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it drives and checks
     - Review rows and cases
   * - ``test=workload``
     - Random traffic on every VC at full rate on both ports, with reordering within the window (batches of
       up to 32 units, after a 500-cycle egress pause that builds a backlog), lengths from 64 to 9,216 bytes
       (64, 65, 96, 1,500 and 9,216 among them) and a lossless class. Prints
       ``FIGURE ingress_beats_per_kcycle`` and ``FIGURE egress_beats_per_kcycle`` over a 6,000-cycle window and
       fails below 1,000 each. Counters are read while traffic runs and held to the testbench's counts within
       their 8-cycle lag. Prints ``FIGURE credit_grant_ns``. This run gives the activity for power.
     - R1, R2
   * - ``test=reorder``
     - Model program: hold and release within the window, the first packet of an invalid record, late
       duplicates behind E and of a held number, overflow with lost numbers, with every number held and 99
       numbers ahead, a lost
       packet on a lossless VC skipped by the gap timeout under a 64-byte stream (SKIPPED read before 2 and
       after 3 periods), an expiry that falls due during a 9,000-byte packet of the same VC (one that fills
       the gap and one that does not), and a full window of 96-byte packets released at once while 64-byte
       packets of other VCs stream, with no ingress stall. Then a gap on every one of the 256 VCs that
       expires, one filled before it can expire and one whose age restarts when E moves, because the gap
       age exists once per record. The protocol models' cases follow: two gaps due together while one VC has
       a 9,000-byte packet open (the other expiry must not wait), a release followed at once by appends of
       the same class (order in the class queue), 64-byte packets swapped in pairs at full rate with no
       ingress stall, and the SOP that fills a gap sent at every offset from 24 to 72 cycles with
       GAP_TIMEOUT 16. Each filler either leaves in order or is a late duplicate with one SKIPPED, and
       ``rx_ready`` is low for exactly two cycles per expiry. Last come an overflow that loses exactly 16
       numbers, a duplicate of a held number in each of the eight window slots, a gap filled after one or
       two ticks followed by a new gap on that VC, which must not expire within two periods, and a stream in
       which every SOP releases a held packet, with in-order packets of another class between them, so that
       SOPs wait for room in the release queue. Three packets are held on each releasing VC, and before every
       eighth releasing SOP comes a packet of class 4, which eight held units of its class at alpha 1/64 make a
       drop. These 12 drops come while the release queue is full, and each must still return its credit within the
       drop-return bound. After the program, eight gaps opened while GAP_TIMEOUT is 0 must expire at one tick with
       ``rx_ready`` low for 16 cycles in one run. Then a single gap is opened
       with the ticks stopped 32 times, and its filler is sent at 16 offsets around the decision of the
       expiry, with the SOP in either entry of the input buffer. A filler may be late only if ``rx_ready``
       was low for its expiry before its SOP was transferred. Last, after a core reset, the ``waiting``
       program fills the buffer with held packets alone, lets a 64-byte lossless packet wait for room and
       sends behind it the filler of a gap that falls due during the wait. Only the expiry of another gap
       can make room, and the filler must still fill its gap.
     - R3, R6, S1, S3, protocol cases
   * - ``test=admission``
     - Model program with tx paused behind a 9,216-byte packet: thresholds of alpha 1/64, 1/8 and 1 on
       back-to-back packets (so each decision must see the one before within two cycles), the reserve corner
       of the review (238 lossy units, a 144-unit packet of alpha 8 dropped, then every lossless VC fills the
       reserve without waiting), a lossless packet that waits for room with ``rx_ready`` low from its first
       three beats while the buffer is nearly full (right behind a late duplicate, whose flag must not end
       the wait), an alpha exponent of 15 acting as 9, and a reserve above
       512 that leaves no shared space. Then 64-byte streams during an egress pause
       followed by 96-byte streams, with and without input bubbles, with no ingress stall and no egress gap.
     - R1, R5, S2, S5
   * - ``test=shaping``
     - Token buckets of 4 and 8 bytes a cycle held to their rate over 8,000 cycles, then the shares of three
       classes with quanta of 512, 1,024 and 2,048 bytes with ``tx_ready`` at one half, each within its
       quantum plus two packets of its proportional share.
     - Drain rules
   * - ``test=credits``
     - Two lossless classes filling a reserve of 256, a lossy class with an initial grant of 300, tx paused so
       that lossless and lossy units fill the buffer, then lossy 64-byte packets dropped while the lossless
       backlog drains with ``tx_ready`` at 60 percent. Then 192 units held behind a gap while lossy traffic
       runs, after which every other lossy VC must hold 144 credits. Between the two, packets of every class
       from NUM_CLASSES to 7 (more than 512 units, four of 9,216 bytes) are sent back to back. They must be
       taken without a stall, never leave, return no credit and count only in RX_BEATS. The VC that a class
       would reach through an index of source x NUM_CLASSES + class holds a gap whose missing number they
       carry, and that gap must stay open. Nothing is sent with eight classes. Prints
       ``FIGURE credit_grant_ns``.
     - R4, S4, S5, classes 6 and 7
   * - ``test=resets``
     - Each reset alone in mid-traffic: a core reset with an AXI4-Lite write and counter reads during it, a
       fab reset, old-epoch lossless packets sent after the resync, an old-epoch lossless packet whose SOP
       arrives 16 cycles before FLIGHT_TIME ends after a core reset, a cfg reset while a write response is held
       with a read waiting in the first cycle after it, two fab resets while units of the first epoch stay
       buffered (no resync may come until they leave), a core reset with old-epoch packets still to arrive,
       the cfg and fab resets together from epoch 0 (the epoch must toggle and the configuration stay), and
       all three resets with packets of epoch 0 still to arrive. Configuration, counters, epochs, credits per
       VC and order are checked throughout.

       Two cases were added for release 1.1. After a fab reset, 64-byte packets of one unit stream at full rate
       through all 192 initial grants and for 300 cycles after them, never two in a row on one VC, so that the
       drain frees a unit every second cycle. Units stored before the resync are old and return nothing, so the
       stream uses only VCs whose initial grant has come, and every sixth packet is a late duplicate, so that
       lane 1 returns run meanwhile. The case prints what it sent and the longest times against their bounds::

         [27771] 533 packets on 161 VCs, 88 of them late duplicates, through 192 initial grants
         [27771] longest gap between initial grants 4.00 ns (bound 10.44 ns), longest grant after its unit left tx 4.02 ns (bound 13.11 ns)

       Then a second reset discards the resync of a first one. It is moved one clk_fab cycle per trial, from
       12 cycles before that resync reaches the pins until 2 cycles after, in three sweeps: a fab reset followed
       by a core reset, a fab reset followed by a fab reset, both with FLIGHT_TIME at 32 so that the 128-cycle
       window counts, and near the end all three resets followed by a fab reset. Each trial waits for the resync
       of the second reset and checks its epoch. Each sweep prints its trials and the resyncs of the first reset
       that did not reach the pins::

         [32182] 14 trials with a core reset up to 13 clk_fab cycles after the release of the first, 7 resyncs of the first reset not seen at the pins
     - R7, R8, R9, S3, S6, F10, F12, protocol cases
   * - ``test=axi``
     - Reset value of every register, byte lanes and field masks of every writable register, ignored address
       bits, SLVERR on every read-only and unmapped address with data 0 on reads, a read and a write of one
       register at one edge (old value) and of different registers, back-to-back accesses with random ready and
       skew, a second request on a busy channel, and W before AW. Last, added for release 1.1, three writes
       meet the clk_cfg edge at which a cfg reset acts. With AW and W together the write must be carried out
       whole, and with AW alone or W alone it must have no effect. Every writable register is then read back
       against the model. The case prints ``a write whose handshakes meet the edge at which the cfg reset
       acts`` and ``writes with AW and W, AW alone and W alone at the cfg reset edge checked``.
     - Register map, F11
   * - ``test=backpressure``
     - Random traffic with ``tx_ready`` at one half, one in eight, a pause of 4,000 cycles and nine in ten with
       input bubbles, then counters and credits at rest.
     - Drops, lossless never dropped
   * - ``test=passthrough``
     - All-ones, all-zeros, walking one and walking zero, then random data with light traffic and a fab reset.
       The pass-through check itself runs in every run. At the end of the run, with a packet held on
       ``tx_``, the functional clocks stop high, all three reset pins go low with ``scan_mode`` at 1 and
       ``scan_en`` at 0 (a capture), and three ``scan_clk`` edges must bring ``tx_valid``, ``rx_ready``, the
       AXI4-Lite ready outputs and ``pt_out_data`` to 0. With ``scan_en`` at 1 the scan flops of the final
       netlist shift their chains, so no register takes its reset value there. The block then leaves scan
       mode under all three resets and
       must reach its initial grants and credits at rest again.
     - Pass-through bound

Release 1.3 signs off twelve runs: those of the table above, with ``test=axi`` and ``test=passthrough`` as the
one run ``+test=axi,passthrough`` and with ``test=credits +seed=18`` added.

Coverage and mutants
--------------------

You measure both for release 1.1 with ``make eco1-sources`` followed by
``signoff run signoff/ers_eco1.toml --only lock,design,bench,coverage,mutants -j 8``. The figures below come
from the whole sign-off of ``ers_eco1`` in the closing run of release 1.1 on a clean checkout of commit 439217c
(run record *Release 1.1: functional ECO on release 1.0*), with every run passing in Verilator. The same
coverage and mutant figures came from the function checks alone on the working tree of commit 1244a47, before
the fix of the testbench race. The release 1.0 column comes from the whole sign-off of commit 63db886 (run
record Closing sign-off), with the release 1.0 testbench on the released RTL. The twelve runs took 6.7 s of
simulation in Verilator, well inside the 40 s budget. No coverage exclusion is needed. One more mutant of the draw (28, in the resequencer) was
proved equivalent and is not counted.

For release 1.3 you run ``make eco2-sources`` and then
``signoff run signoff/ers_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/eco2/function``.
In that run, on the working tree of commit 8302f48, 11 of the 12 runs pass and ``test=workload`` fails on a fault
of the RTL (`Known failures`_). The coverage and mutant checks need every run to pass, so they stop with an
error there. The ``ers_eco2`` column comes from the same checks on a copy of ``eco/design2.json`` without
``test=workload``, with a configuration that differs from ``signoff/ers_eco2.toml`` in the design path alone
(run record *Release 1.3 testbench*). The survivors are release 1.1's four, and mutant 28 was again proved
equivalent. The runs of that sign-off run took 4.8 s of simulation in Verilator (third table below).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Bar
     - Release 1.0
     - ``ers_eco1``
     - ``ers_eco2``, 11 runs
   * - Lines
     - 90 %
     - 99.3 % (1,354 of 1,363)
     - 99.3 % (1,354 of 1,363)
     - 99.3 % (1,364 of 1,373)
   * - Branches
     - 90 %
     - 98.0 % (624 of 637)
     - 97.8 % (629 of 643)
     - 97.8 % (633 of 647)
   * - Mutants, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 18 14

   * - Run
     - Seconds
     - credit_grant_ns
     - credit_grant_ns, release 1.0
     - Result
   * - ``test=workload``
     - 0.26
     - 9.89
     - 9.18
     - pass
   * - ``test=reorder``
     - 1.49
     -
     -
     - pass
   * - ``test=admission``
     - 0.38
     -
     -
     - pass
   * - ``test=shaping``
     - 0.70
     -
     -
     - pass
   * - ``test=credits``
     - 0.35
     - 11.85
     - 11.18
     - pass
   * - ``test=resets``
     - 1.34
     -
     -
     - pass
   * - ``test=axi``
     - 0.12
     -
     -
     - pass
   * - ``test=backpressure``
     - 0.28
     -
     -
     - pass
   * - ``test=passthrough``
     - 0.20
     -
     -
     - pass
   * - ``test=backpressure +seed=2``
     - 0.32
     -
     -
     - pass
   * - ``test=credits +seed=2``
     - 0.22
     - 11.61
     - 11.71
     - pass
   * - ``test=resets +seed=2``
     - 1.10
     -
     -
     - pass

The runs of release 1.3 in its sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Seconds
     - credit_grant_ns
     - Result
   * - ``test=workload``
     - 0.10
     -
     - fail
   * - ``test=reorder``
     - 1.00
     -
     - pass
   * - ``test=admission``
     - 0.26
     -
     - pass
   * - ``test=shaping``
     - 0.89
     -
     - pass
   * - ``test=credits``
     - 0.33
     - 11.27
     - pass
   * - ``test=resets``
     - 0.61
     -
     - pass
   * - ``test=axi,passthrough``
     - 0.19
     -
     - pass
   * - ``test=backpressure``
     - 0.33
     -
     - pass
   * - ``test=backpressure +seed=2``
     - 0.23
     -
     - pass
   * - ``test=credits +seed=2``
     - 0.19
     - 11.51
     - pass
   * - ``test=credits +seed=18``
     - 0.22
     - 10.95
     - pass
   * - ``test=resets +seed=2``
     - 0.68
     -
     - pass

Every value of ``credit_grant_ns`` lies below the 13.11 ns of 8 clk_core cycles plus 6 clk_fab cycles, and the
largest, ``bench_max_credit_grant_ns``, is 11.85 ns. The goals check that compares it with 13.11 ns passed in the
closing run.
The figure is an upper bound of the time from the dequeue. When the drain is idle, a unit is read about ten
cycles after the EOP that releases it, so the figure can exceed the time from the dequeue by about four cycles.
Units whose event is the last beat of the unit four places ahead reach 9.89 ns in ``test=workload``, 9.19 ns
in ``test=credits`` and 10.17 ns in ``test=credits +seed=2``.

The eight gaps that fall due at one tick catch an expiry guard that holds back every candidate, not only the one
written three cycles before (105 at commit e7ef514), because each expiry's own write then breaks the run of
``rx_ready``-low cycles. The filler sent around its expiry with the ticks restarted catches an input buffer entry
that no longer guards the VC of its SOP (10). That mutant disables one entry only, so the sweep is repeated with
the SOP in the other entry. The cfg and fab resets together catch an epoch clear that ignores the retimed core
reset (17 at commit 3662014). In the draw of ``ers_eco1``, mutant 17 inverts part of the condition that clears
the epoch at the pins, and ``test=resets +seed=2`` catches it. These survive in ``ers_eco1``, and the first three
are the survivors of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - Core reset synchronizer select forced to the functional side (8)
     - In functional mode the select is already on that side. In scan mode the output becomes the NOR of the
       pin and the second stage instead of the inverted pin. The two differ only while the pin is low and the
       second stage is high, and the asynchronous clear holds the second stage at 0 for as long as the pin is
       low. This holds for every input.
   * - Gap age kept when a new gap starts (26)
     - The age is 0 whenever no gap is pending: a write that ends a gap moves E and restarts the age, an expiry
       clears it, and ticks advance only pending gaps. Clearing it again when a gap starts changes nothing, for
       every input. The new-gap case of ``test=reorder`` checks it anyway.
   * - Expiry guard for a record written two cycles before the decision (30)
     - The candidate of a cycle comes from the due flags of two cycles before. If the record was written in
       that cycle by the EOP of its packet, the packet was still open then, which already takes its VC out of
       the due flags. If it was written by its own expiry, the age was cleared in the cycle after the decision,
       before the write. So the candidate is never that VC, and the guard never acts, for every input. The
       guards for one and three cycles before do act.
   * - Zero sweep of the credit memory after a core reset ended after the first word (92)
     - The engine reads a record only for a freed unit, which it takes only in the initial-grant and run
       states, after a resync window. Each window's own sweep writes a fresh record to every word before the
       window can end, so the words that the zero sweep skips are overwritten before any read. The resync
       waits for the core to be ready, 256 cycles after the core leaves reset, which is later than the zero
       sweep of 128 cycles ends, so the resync and every output after it keep their timing. This holds for
       every input. In release 1.0, where the initial grants rewrote the records, the same mutant (91 there)
       survived only for inputs that keep the source rules.

Known failures
--------------

``test=workload`` of the release 1.0 testbench fails in the simulator with 994.8 egress beats per 1,000
cycles, against 1,000 in Verilator, which sign-off runs. The cause is a race in the testbench, not in the RTL or
the simulator. The rx source, the tx sink and the traffic generator woke on the same clk_core edge and drew from
one random generator, and the generator's queue was filled and emptied at that edge, in an order that the
language leaves to each simulator. The two simulators took different draws from the first edge after the
traffic started (cycle 968), so the simulator's run met 30 idle egress cycles, which the specification allows,
and its window read the beat counters at the edge where the monitors add to them and counted 5,999 cycles. The
patched testbench draws the source's and the generator's numbers in the source process alone, gives the sink
and the pass-through driver generators of their own, and reads the window between edges. A check in the
generator fails when any other process draws from it at a clk_core edge, which the release 1.0 testbench does at
cycle 0 in both simulators. With the patch, ``test=workload`` reads 1,000 ingress and 1,000 egress beats per
1,000 cycles in both.

With the release 1.1 testbench, other processes still met at clk_core edges (`Event order`_), so seven runs took
different paths in the two simulators, all of them passing. On release 1.3's RTL, ``test=reorder`` of that
testbench fails in Verilator at core cycle 42791, in the filler sweep after the program, with ``a process other
than the source draws from the bench generator at a clk_core edge``. With the release 1.3 testbench every one of
the twelve runs gives the same transfer log in both simulators (``make eco2-transfers``).

``test=workload`` fails on release 1.3 in both simulators, on a fault of the RTL::

   [8828] 6000 cycles: 1000.0 beats in and 999.7 out per 1000 cycles, rx stalled 0 cycles
   BENCH FAIL core cycle 8828 (7846.815 ns): throughput below one beat in and one out per cycle

``tx_`` is idle at core cycles 2837 and 2838, at the start of the window, while class 0 may start a packet. Class
1 has sent its last released packet, and class 0's deficit is -6,291 bytes against a quantum of 1,024. The round
robin then selects no class for three cycles and adds one quantum a cycle to that deficit, until class 4, whose
9,216-byte packet has just been released, takes the turn. Its first beat leaves at 2839. The interface
specification does not allow this (Drain: the drain never leaves ``tx_`` idle while a class may start a packet
and ``tx_ready`` is 1), and none of the exceptions of Throughput applies. Release 1.2's RTL fails the same way at
the same cycle. The drain is release 1.0's, and no patch changes it. The release 1.1 testbench drew other traffic,
which does not meet the case, and passes ``test=workload`` on release 1.3's RTL with 1,000 beats each way. The run
stays in sign-off as a listed miss (``signoff/pending``), so the bench check of ``ers_eco2`` fails, and the
coverage and mutant checks cannot run with it (`Coverage and mutants`_). ``make eco2-transfers`` compares it with
``--listed-miss``, which passes only while it fails alike in both simulators. A drain that takes the next class
that may start a packet at once passed all twelve runs, with 1,000 beats each way here, but its ECO missed setup
(*Tunja-ERS design review*, row D10, and ``runs/eco2.rst``).

On release 1.2's RTL the release 1.3 testbench fails ``test=reorder`` at step 15, where class 4 drops meet the full
release queue at the head of the input buffer::

   [35142] lane 1 return of 1 credits for that VC at 16.0 ns after the SOP
   BENCH FAIL core cycle 35142 (31237.365 ns): no lane 1 return of 1 credits within the bound for dropped packet 2261 (src 2 cls 4 seq 8)

The drops of sources 6 and 10 fail the same way, each against a bound of 15.9 ns. On release 1.3's RTL the longest
drop return of that run is 9.91 ns. ``test=credits +seed=18`` passes on both RTLs with this testbench, and its
longest drop return is 11.89 ns on both, so its draw no longer meets an SOP held for room in the release queue and
only step 15 tells the two RTLs apart. These times come from a scratch copy of the testbench that prints every
pairing, run in the simulator.

Two failures that the testbench found were fixed in the RTL of release 1.0: ``test=reorder`` at the ``waiting``
program, where a waiting lossless packet was admitted before the free list had found the freed unit (commit
482bad4), and the credit loop assertions of ``test=resets`` in the simulator, where a freed unit waited up to 9
clk_core cycles for the credit FIFO while the initial grants were sent. Commit 45eb68d allowed 12 cycles there.
Release 1.1 removes that allowance and the RTL asserts 8 cycles in every state (row F10 of the design review).

The patched testbench fails every run on the released RTL at start-up, on the minimum spacing of initial grants,
which the released RTL does not keep. It writes them two cycles apart when the block is idle, and each run stops
with ``initial grant 5 (VC 4) only 7.00 ns after grant 1``. With that one check turned off in a scratch copy, the
new cases and checks give these results. On the patched RTL all of them pass in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case or check
     - Released RTL
   * - Initial grants under a full-rate drain (F10)
     - Verilator stops on the RTL assertion ``freed-unit queue overflow``. The simulator loses a grant with
       seed 1 (``grant for VC 8 (src 1 cls 2) later than the bound after its unit left tx``) and exceeds the
       spacing with seed 2 (``initial grant 38 (VC 37) 32.00 ns after the one before``).
   * - Resyncs discarded by a second reset (F12)
     - ``resync repeats epoch`` in both simulators, 2 or 3 times in the sweep with a core reset and 5 times in
       the sweep with a fab reset, and 6 times ``first resync after a full reset with epoch 1`` in the sweep
       after all three resets.
   * - Window of at least 128 cycles
     - Fails 43 times.
   * - Write at the edge of the cfg reset (F11)
     - Passes, because the fix is in release 1.0. With the cfg unit of the commit before 07b16dc it fails with
       ``write with AW and W at the edge of the cfg reset left 0x000004c9 in 0x124, expected 0x0000fb36``.

What is not checked
-------------------

* The exact value of a lossy grant. The free-unit count F that it uses is not visible at the ports, so each
  grant is held only to the freed units, and the floor is checked by the credits at rest and while 192 units
  are held.
* The order between classes, apart from the shares and rates of ``test=shaping``, and the latency from
  ``rx_`` to ``tx_``, which the specification leaves free.
* The bounds of 8 clk_core cycles from a dequeue to the credit FIFO and 6 clk_fab cycles from there to the pins,
  each on its own, by the testbench. The dequeue and the FIFO write are not visible, so the testbench checks the
  bound from the transfer on ``tx_`` and prints ``credit_grant_ns`` from the event that stands for the dequeue.
  Assertions in the RTL of the credit engine and the FIFO hold each part in every run. The bound from ``tx_`` is
  loose. A grant reaches the pins about 4 ns after its unit leaves ``tx_`` on the patched RTL (4.02 ns at most in
  the drain case of ``test=resets``) and about 11.8 ns after on the released RTL, both inside 13.11 ns, so a wait
  of 9 to 12 cycles from the dequeue to the FIFO does not show at the pins alone. On the released RTL the drain
  case catches it through lost grants, the RTL assertion and the spacing of the initial grants.
* How many resyncs a second reset discards on their way to the pins. The count that the sweeps of ``test=resets``
  print includes trials in which the second reset came before the first reset's resync was written, so it is an
  upper bound. The epoch of every resync that reaches the pins is checked.
* The drop-return bound (10 clk_core cycles) and the admission bound (2 clk_core cycles) from the SOP transfer,
  for an SOP behind a lossless packet of two beats that waits for room. The testbench counts the drop-return
  bound of such an SOP from the rise of ``rx_ready`` (`Checks in every run`_). No drop of a sign-off run of
  release 1.3 falls under this rule, so the rule itself is not exercised. Up to release 1.2 the RTL also took an
  SOP while the release queue lacked room for it and held it in the input buffer with no bound. With release
  1.1's testbench, ``test=credits +seed=18`` failed the drop-return check on that RTL this way (17.6 ns against
  15.9 ns). Release 1.3 refuses such an SOP at the pins, and step 15 of the reorder program tells the two RTLs
  apart (`Known failures`_).
* An SOP behind a unit that waits one cycle for a bank write slot. ``rx_ready`` takes an SOP with one release
  queue entry to spare, for the batch that can arrive before the SOP reaches the head of the input buffer. If the
  unit ahead of the SOP waits a cycle for its bank's write slot and an expiry was decided when that unit's
  packet passed the pins, both batches arrive first and the SOP finds too little room. A scratch simulation with
  internal signals forced showed it, with the RTL assertion ``SOP waits for release queue room`` firing and the
  drop credit up to 16 cycles after the transfer (*Tunja-ERS design review*, row D2). No run of the testbench
  produces it, and the fault is open (``signoff/pending``, ``release_queue_wait``).
* The credit engine's drop queue under 64-byte drops one every two cycles while a lossless backlog drains.
  ``test=credits +seed=96``, which sign-off does not run, stops on the RTL assertion ``drop queue overflow``, as
  do seeds 109, 142 and 273 of 300 (row D13, ``drop_queue_overflow``). Seeds 70 and 236 fail the discarded-class
  case on a testbench fault, since its held packet is the first of its VC (row D14).
* Several gap expiries due together while a lossless packet is taken. Each holds ``rx_ready`` low for two cycles,
  so two in a row would fail the lossless-wait check on a correct design. No run that forbids lossless waits has
  expiries, so this does not arise.
* How many of the 20 release queue entries are in use. The stream of step 15 of the reorder program makes SOPs
  wait for room, and the testbench checks that nothing is lost or reordered meanwhile, but it cannot see the
  count, so an overflow that lost no release would pass. A wait at the head of the input buffer shows only
  through the drop-return bound of the drops of step 15, and in release 1.3 through its RTL assertion.
* Which bank a unit goes to. Bank balance is seen only through throughput and through the nearly full buffer
  of ``test=admission``.
* Scan shift and ``scan_out``, which other checks of the project cover. Of the clock muxes, only the
  selection of ``scan_clk`` with ``scan_mode`` at 1 is checked.
* Configuration changes of the lossless bit, RESERVE or CLASS_INIT_GRANT without a following reset, apart
  from the deliberate reserve change of the admission program.

Revision B
----------

Revision B (level ``ers_revb``, ``signoff/ers_revb.toml`` with ``eco/design3.json``) keeps release 1.3's
testbench and adds ``eco/tb3.patch``, which ``make revb-sources`` applies after ``eco/rtl3.patch``. The patch
removes and loosens no check. Run on release 1.3's RTL, each of the twelve release 1.3 runs gives the same
transfer log as under the release 1.3 testbench, the two extended runs below up to the end of their first test.
To run revision B's testbench on release 1.3's RTL, you give ``make revb-sources REVB_RTL_PATCH=``, which builds
that copy in the same folder, and run the bench check as usual. ``REVB_RTL_PATCH=eco/rtl3.patch`` builds release
2.0's RTL, without the drain hold of ``eco/rtl4.patch``, and ``eco/tb4.patch`` adds ``test=quanta``.
``REVB_RTL_PATCH="eco/rtl3.patch eco/rtl4.patch"`` builds release 2.1's RTL, whose checks are off only while
``scan_mode`` is 1. A plain ``make revb-sources`` builds revision B again.

Tests with a seed of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off allows twelve runs, so the two new cases extend two of the twelve. With ``+seed=A,B`` and the tests
``+test=X,Y``, test X runs as before and test Y starts exactly as the run ``+test=Y +seed=B`` would. The testbench
asserts all three resets, waits for the next multiple of 10,000 clk_core cycles, where the phases of clk_core,
clk_cfg and clk_fab of time zero recur, and there seeds its generators, restores the settings that a test may
leave changed and restarts the watchdog. Only the packet numbers in the beat data differ from the run alone. This
needs the clk_core period of 0.8889 ns, and a list with one seed keeps release 1.3's meaning. The second test of
``+test=credits,credits +seed=18,96`` gives the transfer log of ``+test=credits +seed=96`` with every cycle moved
by 30,000 clk_core cycles, and on release 1.3's RTL it stops on ``drop queue overflow`` 7,333 ns after its start, as
the run alone does.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Case
     - What it drives and checks
     - Review rows
   * - ``test=room``
     - Two gaps expire while a 64-byte lossless packet waits for a unit, with a late duplicate's SOP behind it in
       the input buffer and 17 release queue entries in use. With tx paused, five VCs hold eight packets each
       behind a missing number, two VCs of class 1 hold one each, and in-order packets fill the buffer. Then the
       fillers of the five VCs, each an entry that frees eight, and 14 lossless packets in order fill the buffer
       and the queue. The ticks start at GAP_TIMEOUT 1 at 0 to 14 cycles after the lossless SOP in eight trials,
       and tx runs 6 cycles later. Every packet must leave in order, the duplicate must return its credit within
       the drop-return bound, SKIPPED(1) must grow by two in each trial, and the credits must be at rest at the
       end.
     - D2, D4, R4, R5
   * - ``test=credits +seed=96``
     - The draw of ``test=credits`` whose 64-byte drops, one every second cycle while the lossless backlog
       drains, overflowed the credit engine's drop queue up to release 1.3.
     - D13, R3
   * - Discarded classes in ``test=credits``
     - A VC that a discarded class aliases and that has carried no packet since the core reset first gets a
       packet in order, since its first packet sets E and would leave at once. The gap opened behind it must stay
       open. Seeds 70 and 236 meet such a VC.
     - D14
   * - ``test=quanta``
     - The drain with quanta of 1 and of 0, where no class is ready and every start rests on the fallback choice.
       In three trials two classes get quanta of 1, and with tx held four in-order packets of 1,500 to 3,000
       bytes per class arrive on VC 11 of each, the classes in turn. In three more, each class of a pair first
       sends six packets of 2,000 to 4,000 bytes alone at a quantum of 0, which leaves its deficit below zero, and
       then three packets per class arrive with tx held. Once rx has taken them tx_ready is held at 1, and
       ``tx_valid`` must not be 0 in any cycle from the first packet's first beat to the last packet's last beat.
       Every packet must leave within 20,000 cycles. It runs after the shaping run's test
       (``+test=shaping,quanta``).
     - R8
   * - ``test=gap``
     - GAP_TIMEOUT 100. On fresh VCs, b leaves and b + 3 of 512 bytes is held behind the missing b + 1, and its
       EOP starts the age. The tick phase is searched from the expiries of such lone gaps: the expiry comes a
       period later where the EOP's record write meets a tick, which a new gap does not count. With the EOP of
       b + 3 at that phase, one 64-byte packet of the VC follows whose EOP comes exactly one, two or three
       periods later, so its record write meets that tick: a late duplicate (b - 5), b + 2 dropped at admission
       (its class at alpha exponent 0, with the 8 units of b + 3 held) or b + 4, which is held. Every expiry must
       come as late as the lone gap's, within 200 to 316 cycles of the EOP that started the age, with
       ``rx_ready`` low for two cycles, and release the held packets. It runs after the reorder run's test
       (``+test=reorder,gap +seed=1,1``).
     -
   * - ``test=shift``
     - Half of a 9,216-byte packet is taken (20 beats, the next one waiting with ``rx_valid``), the functional
       clocks stop high, and ``scan_mode`` and ``scan_en`` at 1 shift 300 ``scan_clk`` cycles of random
       ``scan_in``. No RTL assertion may fire. All three resets are then asserted in shift mode, the block leaves
       it, starts again and carries 3,000 cycles of random traffic, with credits at rest and counters checked
       at the end. It runs after the AXI4-Lite and pass-through tests.
     -
   * - ``test=shift_exit``
     - Shift mode left before the resets, which the interface allows (Clocks, resets and scan). In each of two
       trials, traffic with ``tx_ready`` at seven in ten runs for 300 to 600 cycles, and the functional clocks
       stop high while a packet is part sent with ``rx_valid`` and ``rx_ready`` at 1. ``scan_mode`` and
       ``scan_en`` at 1 then shift random ``scan_in`` until the block has taken as many beats as the packet had
       left and shows ``rx_ready`` at 1, at most 400 ``scan_clk`` cycles (a netlist shifts its chains instead).
       ``scan_en`` falls, ``scan_mode`` falls 2 ns later with ``clk_core`` and ``clk_fab`` at 1 and ``scan_clk``
       at 0, so the clock muxes rise and the RTL takes a beat without SOP where a packet must start, and all
       three resets are asserted 2 ns after that. No RTL assertion may fire. The block must reach its initial
       grants, and after the last trial carry 2,000 cycles of traffic with credits at rest and counters
       checked. Packets still queued are dropped before the resets, since they hold credits of the old epoch,
       and the ``cr_`` and pass-through checks skip the first ``clk_fab`` edge, which samples what the exit
       edge loaded. It runs after ``test=shift`` (``+test=axi,passthrough,shift,shift_exit``).
     -

``eco/tb4.patch`` adds ``test=quanta``, ``test=gap`` and ``test=shift``, and ``eco/rtl4.patch`` holds the RTL that
they need: the drain holds its choice in a cycle in which its start waits only for the read slot of its head's
bank, and a tick in the cycle of a record write that keeps the age still advances it. ``eco/tb5.patch`` adds
``test=shift_exit``, and ``eco/rtl5.patch`` keeps every RTL check off from shift mode until its domain has been
reset: a flag in each module that holds checks is set at a clock edge with ``scan_mode`` at 1 and cleared at an
edge with the domain's reset at 1 and ``scan_mode`` at 0, and it joins ``scan_mode`` in the disable of every
concurrent assertion and in the condition of the immediate checks. Only the checks read it, and synthesis
removes it. Verilator, as sign-off builds the bench, runs the assertions and passes ``scan_clk`` through the
clock muxes of the cell models, so in ``test=shift`` and ``test=shift_exit`` the domains are clocked by
``scan_clk``, and on release 2.1's RTL ``test=shift_exit`` stops at the exit edge on the ingress assertion
``rx beat flags disagree with the length of its packet``.

The case of row D2 as its review gives it cannot be reached at the pins of release 1.3, because a unit waits for
its write slot only in a cycle that follows a push into the write buffer. The two-beat packet P is taken in the
cycle after the decision, and the expiry's read and write cycles take no beat, so P's only unit is complete two
cycles later and no unit is pushed in the cycle before P's push. ``test=room`` therefore drives the neighbouring
case of row D4, where the lossless wait keeps the SOP behind it from being taken while the two expiries add
their entries. On release 1.3's RTL it fails in its second trial on the RTL assertion ``SOP waits for release
queue room``. With that assertion let through, the duplicate waits 31 cycles at the head of the input buffer and
the testbench fails on its drop return.

Shares and the admission loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The share check of ``test=shaping`` prints by how much each class's bytes lie from the share of its quantum. Its
tolerance is one quantum plus two packets of 128 bytes: the 8,000-cycle window can cut one round of the class short,
and a packet at each of its ends. This is tighter than the bound of one quantum plus one 9,216-byte packet of the
interface specification (Drain), which holds for any packet length.

Sign-off's bench must act at the pins alone, so the checks of the admission loop (review row D7) sit in
``tb/ers_admission_checks.sv``, which a bind places into ``ers_admission``. A bench of its own,
``[[extra_bench]]`` of ``signoff/ers_revb.toml`` with ``test=admission`` and ``test=workload``, runs them for coverage
and mutants. In the cycle after a kept decision the free count must equal the one before, plus the unit freed
then, less the packet's units, and the class occupancy must equal the one before plus the packet's units less the
unit freed then. No SOP may be taken in the cycle of a decision, so the next SOP is judged on the updated counts.
A scratch copy of the RTL whose occupancy update comes a cycle after the decision fails these checks in every
one of the twelve runs, where the twelve runs alone catch it only in ``test=admission``.

Epoch under a fab reset
~~~~~~~~~~~~~~~~~~~~~~~

``make test-epoch-reset`` checks revision B's credit FIFO from ``build/revb/src`` with its reset synchronizers
and the restart of all three resets (``tb/ers_epoch_reset_unit.sv``, added by ``eco/tb4.patch``). The testbench
writes resync entries as the engine does, each with the epoch that the FIFO offers for the next resync, and
drops ``rst_fab_n`` 1 to 1,000 ps before the clk_fab edge at which the entry reaches the pins, in steps of 1 ps,
once with epoch 1 and once with epoch 0 at the head. After each reset it writes the next resync and waits for it
at the pins. A trial fails when the epoch offered is not the complement of the last one at the pins (0 after the
restart), when two resyncs in a row at the pins carry the same epoch, when a resync shows an epoch other than
the one it was written with, and when ``cr_epoch`` is 1 without ``cr_resync`` outside a fab reset.

The target runs the sweep in the RTL and then in the unit's gates, with slow-corner SDF delays and no timing
checks, where the cones of the pin registers and of the epoch register see the reset at different times. In the
zero-delay RTL they see it together, so only the gate run can fail on a faulty RTL. The whole target takes about
6 s and is not part of CI. The gate run models no register that goes metastable, and its delays come from one
synthesis of the unit, so a split that needs other delays is not produced there.

Seed sweep and transfer logs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make revb-sweep`` runs seeds 1 to 300 of ``test=credits`` and 1 to 100 of ``test=workload``, eight at a time, on
the bench that the bench check builds (``REVB_BENCH`` names one already built). It is not part of CI. Its summary,
``build/revb/sweep/summary.txt``, lists every failing seed with its first error, and the target fails when a seed
fails or a run does not finish within 300 s. ``make revb-transfers`` runs every run of ``eco/design3.json`` in both
simulators and compares their transfer logs, as ``make eco2-transfers`` does for release 1.3.

Two seeds of ``test=workload`` fail on revision B. Seed 31 leaves ``tx_`` idle for 115 cycles, 980.8 beats per 1,000
cycles, on both RTLs, while a 9,216-byte packet arrives and nothing else is released. The interface
specification allows this, since a packet leaves only after its EOP, so the throughput check of ``test=workload``
is stricter than the specification for such a draw. Seed 33 left ``tx_`` idle in one cycle (999.8) on the RTL
of ``eco/rtl3.patch``, with classes 0 and 3 able to start a packet, and passes with ``eco/rtl4.patch`` (run
record *Revision B drain hold*).

Coverage and mutants of revision B come from
``signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants -j 8 --out build/revb/function``
after ``make revb-sources``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Bar
     - ``ers_revb``
   * - Lines
     - 90 %
     - 99.4 % (1,447 of 1,456)
   * - Branches
     - 90 %
     - 97.9 % (663 of 677)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 14 of 20
     - 19 of 20

Three survivors are those of the earlier releases under new numbers: the core reset synchronizer's select (9),
the gap age kept when a new gap starts (28) and the zero sweep of the credit memory ended after the first word
(92, in control). Mutants 20 and 26 change the class that the drain's fallback takes. A scratch case with six
backlogged classes of 256-byte packets and quanta of 8 bytes, where most choices fall back, moved class 1 by 890
bytes of 19,168 under mutant 20, within the bound of Drain of 9,224 bytes, and mutant 26 by less. Revision B's own
drain gave one class 902 bytes over an equal share in that case. The bound of Drain holds the shares only as
loosely, so no share check can tell these mutants apart, and the order of classes that the turn rule gives is not
checked.
