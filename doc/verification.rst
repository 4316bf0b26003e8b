Tunja-ERS verification
======================

The top-level testbench ``ers_tb`` (``tb/ers_tb.sv`` with the package ``tb/ers_tb_pkg.sv``) drives every port
of ``ers`` as the fabric, the egress packet processor, the ingress traffic manager and the configuration master
would, and checks every output against the interface specification in each cycle in which the specification
defines it. It was written from ``interface.rst`` and not from the RTL. A packet-level reference model in
Python (``model/ers_model.py``) writes the directed programs in ``tests/cases/`` together with the outcome it
expects, and the testbench compares the block with them. Random traffic is checked by a scoreboard inside the
testbench, so that no run needs DPI or writes a file.

Running the testbench
---------------------

Each run is selected by a plusarg and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Every failing
check prints ``BENCH FAIL`` with the clk_core cycle and stops the run. Both simulators run it from the
repository root, the simulator with the file list ``tb/ers_tb.f`` and Verilator with ``--binary --timing``.
The two do not order every event of a clock edge alike, so a run can take a different path in each. Sign-off
runs Verilator, and the results of both are listed under `Known failures`_.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Selects the run (see the table below)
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

The testbench takes the class count from ``NUM_CLASSES`` of the design package (6 to 8), treats the class
blocks above it as unmapped and reads the programs written for that count, ``tests/cases/NAME.cN.stim.hex``
and ``tests/cases/NAME.cN.expect.hex``. There are three programs: ``reorder``, ``admission`` and ``waiting``.
You regenerate the programs for all three counts after a change of the model with ``python3 model/cases.py``,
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
* Credits. The testbench holds the credits of every VC as the sources do and never sends without them. A
  VC never holds more than its initial grant. Every lossless unit is granted back within 8 clk_core cycles
  plus 6 clk_fab cycles of the transfer of its last beat on ``tx_``. Every dropped packet of the current epoch
  must find its lane 1 return, with its exact count, within 10 clk_core cycles plus 6 clk_fab cycles of its
  SOP, and no return may be left over. The specification does not fix the order of two returns, so the
  testbench pairs the drops of a VC in SOP order, each with the earliest unpaired return of its count inside
  its bound. Because an admission drop becomes known only when a later packet of its class leaves, a drop is
  paired once every earlier packet of its VC with the same unit count has left or been dropped. Lossy grants
  never exceed the freed units, with the four units that can be read out ahead of ``tx_``. At rest every VC
  holds exactly its initial grant (a lossy VC whose initial grant exceeds 144 holds between 144 and that grant).
* Credit latency figure. Each lossless grant is paired with the units of its VC in ``tx_`` order and timed
  from the event that stands for the dequeue, as the interface specification describes under Lossless
  classes: the later of the last beat of the unit four places ahead on ``tx_`` and the edge 6 clk_core cycles
  after the EOP transfer that released the unit's packet. ``test=workload`` and ``test=credits`` print the
  longest of these times as ``FIGURE credit_grant_ns``, and a run that pairs no grant fails. The testbench
  does not fail on the value. It also prints the longest time of the units whose event is the last beat of the
  unit four places ahead.
* Credit entries. Idle lanes carry zeros, counts are never 0, a resync entry carries no grant, and
  ``cr_epoch`` is 0 without ``cr_resync``. No entry appears between a core or fab reset and its resync, none
  within FLIGHT_TIME less 6 clk_fab cycles after the resync, and a resync needs a reset before it. The new
  epoch toggles, or is 0 after all three resets, and a resync never opens an epoch while lossless units of
  that epoch value are still buffered.
* The initial grants give every VC exactly CLASS_INIT_GRANT of its class, and STATUS shows the epoch seen at
  the pins and the end of the initial grants within 2,048 clk_core cycles of the window.
* Pass-through. ``pt_out_data`` equals ``pt_in_data`` of exactly two clk_fab cycles before, and 0 while
  either register is in reset.
* Resets. No transfer is accepted on ``rx_`` in the core reset or up to edge 258 after it, and a waiting beat
  is accepted by edge 266. ``tx_valid`` is 0 in the core reset, the ``cr_`` valid outputs are 0 in the fab
  reset and within 4 clk_fab cycles of a core reset, and the AXI4-Lite ready and valid outputs are 0 in the
  cfg reset with no handshake up to edge 2 and a waiting request taken by edge 5.
* Where the configuration keeps N x G <= RESERVE (every random run), ``rx_ready`` is never 0 for more than
  two cycles on a lossless packet.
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
       SOPs wait for room in the release queue. After the program, eight gaps opened while GAP_TIMEOUT is 0
       must expire at one tick with ``rx_ready`` low for 16 cycles in one run. Then a single gap is opened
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
     - R7, R8, R9, S3, S6, protocol cases
   * - ``test=axi``
     - Reset value of every register, byte lanes and field masks of every writable register, ignored address
       bits, SLVERR on every read-only and unmapped address with data 0 on reads, a read and a write of one
       register at one edge (old value) and of different registers, back-to-back accesses with random ready and
       skew, a second request on a busy channel, and W before AW.
     - Register map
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

Coverage and mutants
--------------------

You measure both with ``signoff run signoff/ers.toml --only lock,design,bench,coverage,mutants --out DIR``
from a clean checkout. The whole sign-off of commit 63db886 (``runs/signoff_closing.rst``) gave 99.3% of lines
(1,354 of 1,363), 98.0% of branches (624 of 637), 27 of 30 mutants over all modules and 19 of 20 in the control
logic, with every run passing in Verilator and on both netlists. The tables below come from the function checks
of commits 49b6189 and e30afc4, before the passthrough run moved its scan-clock resets into a capture cycle,
which took 0.1 points off both coverage figures. The twelve runs together took 5.4 s of simulation in
Verilator, well inside the 40 s budget. No coverage exclusion is needed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bar
     - Commit e7ef514
     - Commit 49b6189
   * - Lines
     - 90 %
     - 99.3 % (1,316 of 1,325)
     - 99.4 % (1,334 of 1,342)
   * - Branches
     - 90 %
     - 97.9 % (605 of 618)
     - 98.1 % (614 of 626)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Seconds, 49b6189
     - credit_grant_ns, 49b6189
     - Result, 49b6189
     - Seconds, e30afc4
     - credit_grant_ns, e30afc4
     - Result, e30afc4
   * - ``test=workload``
     - 0.24
     - 9.18
     - pass
     - 0.23
     - 9.18
     - pass
   * - ``test=reorder``
     - 1.23
     -
     - pass
     -
     -
     - fail
   * - ``test=admission``
     - 0.48
     -
     - pass
     - 0.28
     -
     - pass
   * - ``test=shaping``
     - 1.03
     -
     - pass
     - 0.77
     -
     - pass
   * - ``test=credits``
     - 0.41
     - 16.51
     - pass
     - 0.30
     - 11.18
     - pass
   * - ``test=resets``
     - 0.64
     -
     - pass
     - 0.77
     -
     - pass
   * - ``test=axi``
     - 0.07
     -
     - pass
     - 0.11
     -
     - pass
   * - ``test=backpressure``
     - 0.35
     -
     - pass
     - 0.30
     -
     - pass
   * - ``test=passthrough``
     - 0.21
     -
     - pass
     - 0.21
     -
     - pass
   * - ``test=backpressure +seed=2``
     - 0.24
     -
     - pass
     - 0.31
     -
     - pass
   * - ``test=credits +seed=2``
     - 0.36
     - 15.04
     - pass
     - 0.32
     - 11.71
     - pass
   * - ``test=resets +seed=2``
     - 0.59
     -
     - pass
     - 0.71
     -
     - pass

The columns of commit e30afc4 come from the same command on that commit. There ``test=reorder`` failed on
the free-list fault that commit 482bad4 then fixed, so coverage and mutants stopped with an error and their
figures above stay those of commit 49b6189. Commit e30afc4 changes only
the event of the credit figure, which no check depends on, so it does not change what the testbench covers or
which mutants it kills.

Commit e30afc4 moved the event of the credit figure from the releasing EOP to 6 clk_core cycles after it, and
``credit_grant_ns`` fell below the 13.11 ns of 8 clk_core cycles plus 6 clk_fab cycles in every run that prints
it. The largest value of the runs, ``bench_max_credit_grant_ns``, is 11.71 ns. The goals check that compares it
with 13.11 ns was not run. The figure is still an upper bound of the time from the dequeue. When the drain is
idle, a unit is read about ten cycles after the EOP that releases it, so the figure can exceed the time from the
dequeue by about four cycles. Units whose event is the last beat of the unit four places ahead reach 10.40 ns in
``test=credits`` (13.97 ns at commit 49b6189) and 11.30 ns in ``test=credits +seed=2``. In the simulator,
with ``tb/ers_tb.f`` on commit e30afc4, ``test=credits`` passes with 11.39 ns and ``test=credits +seed=2`` with
10.93 ns.

The eight gaps that fall due at one tick catch an expiry guard that holds back every candidate, not only the
one written three cycles before (105 at commit e7ef514), because each expiry's own write then breaks the run of
``rx_ready``-low cycles. The filler sent around its expiry with the ticks restarted catches an input buffer entry
that no longer guards the VC of its SOP (10). That mutant disables one entry only, so the sweep is repeated with
the SOP in the other entry. The cfg and fab resets together catch an epoch clear that ignores the retimed core
reset (17 at commit 3662014). These survive:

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
   * - Credit memory sweep ended after the first word (91, formerly 92)
     - The initial grants rewrite both records of every credit word in VC order before a unit of that VC can
       be freed in the new epoch, so the words that the sweep skips are never read. The resync waits for the
       core to be ready, which takes longer than the sweep, so its timing does not move either. This holds for
       every input that keeps the source rules of the specification. A source that sent a packet of the new
       epoch without credits, before the initial grant of its VC, would make the engine read a record that the
       sweep should have cleared. The specification leaves the outcome of such a source open, so no test can
       judge it.

Known failures
--------------

One run fails in the simulator alone and stays in the testbench:

* ``test=workload`` fails in the simulator with 994.8 egress beats per 1,000 cycles, against 1,000 in
  Verilator, which sign-off runs. The testbench of commit e7ef514 fails the same way, so the cause predates the
  present changes, and it has not been found.

Two failures that the testbench found were fixed in the RTL: ``test=reorder`` at the ``waiting`` program, where
a waiting lossless packet was admitted before the free list had found the freed unit (commit 482bad4), and the
credit loop assertions of ``test=resets`` in the simulator, where a freed unit waits up to 9 clk_core cycles for
the credit FIFO while the initial grants are sent (commit 45eb68d, which allows 12 there; row F10 of the design
review keeps the 8-cycle bound open).

Every other run gives the same result in both simulators.

What is not checked
-------------------

* The exact value of a lossy grant. The free-unit count F that it uses is not visible at the ports, so each
  grant is held only to the freed units, and the floor is checked by the credits at rest and while 192 units
  are held.
* The order between classes, apart from the shares and rates of ``test=shaping``, and the latency from
  ``rx_`` to ``tx_``, which the specification leaves free.
* The bounds of 8 clk_core cycles from a dequeue to the credit FIFO (12 while the initial grants are sent) and
  6 clk_fab cycles from there to the pins, each on its own, by the testbench. The dequeue and the FIFO write
  are not visible, so the testbench checks the bound from the transfer on ``tx_`` and prints
  ``credit_grant_ns`` from the event that stands for the dequeue. Assertions in the RTL of the credit engine
  and the FIFO hold each part in every run.
* How many of the 20 release queue entries are in use. The stream of step 15 of the reorder program makes SOPs
  wait for room, and the testbench checks that nothing is lost or reordered meanwhile, but it cannot see the
  count, so an overflow that lost no release would pass.
* Which bank a unit goes to. Bank balance is seen only through throughput and through the nearly full buffer
  of ``test=admission``.
* Scan shift and ``scan_out``, which other checks of the project cover. Of the clock muxes, only the
  selection of ``scan_clk`` with ``scan_mode`` at 1 is checked.
* Configuration changes of the lossless bit, RESERVE or CLASS_INIT_GRANT without a following reset, apart
  from the deliberate reserve change of the admission program.
