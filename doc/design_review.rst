Tunja-ERS design review
=======================

The plan was reviewed before design work by working concrete cases through it: traffic at line rate, limits,
errors and resets, and the timing, area and clock budgets. Every finding below comes with the case that fails,
its severity, the change made to the plan (or the reason for none) and the testbench run or script that shows
the result. A second reading of the corrected plan followed and is listed after the first. The protocol models'
counterexamples that changed a rule come last.

Rows name the testbench runs by their plusargs (``test=workload`` and so on), the protocol models by ``make
model``, the project's checks by their scripts and the first whole sign-off by ``runs/signoff_first.rst``. The
rules themselves are in ``interface.rst`` and ``plan.rst``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The bank was chosen by the parity of the write slot. Back-to-back 64-byte packets finish a unit every
       second cycle, always before the same slot, so every unit went to bank 0. After an egress pause,
       96-byte packets then needed two writes in three cycles from bank 1 alone, and both ports fell to 750
       beats per 1,000 cycles.
     - Serious
     - The units of a packet alternate between the banks, continuing the alternation of its class. A unit whose
       bank is full goes to the other bank, and a two-unit write buffer lets a unit wait one cycle for its slot.
     - ``test=admission`` (64 and 96-byte streams with an egress pause and input bubbles, bank balance),
       ``test=workload`` (both throughput figures)
   * - R2
     - The link entry had 6 spare bits, but the egress SOP needs the length, the shaper and the round robin need
       it too, and the credit engine needs the source of every freed unit.
     - Serious
     - The head entry holds next, length (14 bits), source (5) and epoch, and the second entry holds the tail.
       Unit byte counts follow from the length.
     - ``test=workload`` (``tx_len`` and ``tx_src`` for 64, 65, 1,500 and 9,216-byte packets),
       ``test=credits`` (credits per VC)
   * - R3
     - Eight held 96-byte packets released by one arrival needed 24 link accesses, and the link memories have
       no write mask.
     - Serious
     - Every entry is written in full with its unit. Queue tails are rewritten from a tail register per class
       without a read. A release costs up to two reads and one write in free slots, and later appends of the
       class wait behind it.
     - ``test=reorder`` (a full window on one VC while the other VCs stream at line rate, order and ingress
       throughput)
   * - R4
     - Lossless grants and lossy drop returns in alternate core cycles wrote the credit FIFO at 1.125 G
       entries/s against 1.0 G/s of reads. The FIFO filled in 72 cycles and the credit bound broke.
     - Moderate
     - At most one FIFO write every two core cycles, with both lanes in one entry.
     - ``test=credits`` (credit bound asserted while lossy 64-byte packets are dropped and a lossless backlog
       drains)
   * - R5
     - With a reserve of 256, no lossless unit stored and 238 lossy units held, a 144-unit lossy packet with
       alpha 8 passed 0 + 144 <= 8 x 18 and left 130 units for 256 lossless credits.
     - Serious
     - A lossy packet is admitted when the class occupancy is below alpha times the shared free space and the
       packet fits in the shared free space, which excludes the unused reserve.
     - ``test=admission`` (that corner, the scoreboard fails on any lossless drop)
   * - R6
     - Two state-memory accesses per packet left no idle cycle at 64-byte line rate, so the gap timeout never
       ran. A lost packet on a lossless VC whose credits were all held stalled that VC, and a 16-bit time stamp
       wrapped after 58 us.
     - Serious
     - A pending bit and a two-bit age per record in flops, advanced by a tick from GAP_TIMEOUT. An expiry
       is decided two cycles ahead of its state-memory read, holds ``rx_ready`` low in the cycle before the
       read and in the read cycle, and may run in the middle of another VC's packet.
     - ``test=reorder`` (one lost packet on a lossless VC under full 64-byte load from other sources, skip
       within the expiry bound, and two gaps due together while a 9,000-byte packet of one VC is open). The
       first whole sign-off stopped this run at core cycle 27709, where an expiry waited behind another VC's
       open packet, which led to running expiries inside other VCs' packets.
   * - R7
     - A core reset cleared the epoch to its old value, and two fab resets in a row brought it back to the old
       value, so stale packets returned credits on top of the new grants.
     - Serious
     - The epoch is cleared only when all three resets are asserted together, and a new epoch opens only when
       the buffer holds no unit of the epoch before it.
     - ``test=resets`` (two back-to-back fab resets and a core reset with old packets still arriving, credits
       per VC), ``make model``
   * - R8
     - After a resync, new lossless grants went out while an old 144-unit lossless packet was still upstream,
       and lossy traffic could leave it no room.
     - Serious
     - New grants wait for the fabric flight time and for the old lossless units to leave. Old lossless packets
       are admitted against the reserve.
     - ``make model`` (credit message model), ``test=resets`` (an old-epoch packet delayed past the resync)
   * - R9
     - Configuration registers on the cfg reset returned the reserve, alpha and timeout to their defaults in
       mid-traffic, so lossy traffic could take room promised to lossless credits.
     - Serious
     - The configuration registers reset only when the core and cfg resets are asserted together. A cfg reset
       alone returns the AXI4-Lite slave to idle.
     - ``test=resets`` (a cfg reset in mid-traffic with a configuration read in the first cycle after it)
   * - R10
     - A macro clock 50 ps early plus a 60 ps register spread gave 80 to 110 ps of skew against the 80 ps
       limit.
     - Serious
     - Macros at most 25 ps early, a 50 ps register skew target, skew measured with the macro clock pins, and
       about one hold buffer a macro input with HB cells allowed.
     - ``scripts/clock_report.py`` (skew per domain with macro pins), ``scripts/hold_buffer_report.py``
       (macro-pin cause). First whole sign-off: clk_core skew 46.1 ps at SS, 4,814 hold buffers of 314.7 um2,
       3.3% of the cell area.
   * - R11
     - scan_clk entered on the south edge. Its 163 um climb, 84 um of it over macros without a buffer, added
       about 100 ps, so shift-mode insertion reached about 400 ps, and the clk_fab tree was not balanced with
       the others.
     - Serious
     - scan_clk enters on the north edge with taps of equal length to the three clock muxes, and all three
       functional trees are built to one insertion target.
     - ``scripts/clock_report.py`` (insertion and skew in shift mode). First whole sign-off: clk_core insertion
       337.5 ps at SS against the 350 ps limit, clk_core and clk_cfg means 8.5 ps apart, every domain within
       skew and insertion at every corner. The report's completeness item failed on one reset synchronizer's
       first stage, which had no latency in the func mode.
   * - R12
     - In 12 um channels the 1,034 scan flops used 56% of the rows before hold buffers, which raised it to 66
       to 79%, and short rows could get no tap cells.
     - Moderate
     - 20 um channels holding only the read registers, write registers at the channels' north ends or in the
       north band, and tap cells checked in the channel rows.
     - ``scripts/check_floorplan.py`` (channel widths and taps), placed utilisation of each channel. The
       first whole sign-off passed its placement check (legal placement, taps where the kit needs them).
   * - R13
     - The outline was sized before the scan swap. Swapping 11,200 flops to SDFHx1 adds about 816 um2, so
       placed utilisation started at 53.7%.
     - Moderate
     - The outline is sized from the scan-swapped cells. At 52% it is a core of 251.856 x 166.320 um in a die
       of 256.176 x 170.640 um, which joins the limits at RTL freeze.
     - ``scripts/check_floorplan.py`` (utilisation at the floorplan). The first whole sign-off ran on this
       outline.
   * - R14
     - The limit ``cells = 100000`` allows three times the planned size, because sign-off accepts 1.5 times the
       setting at synthesis.
     - Moderate
     - No change to the setting, which stays a ceiling because synthesis settings alone move the count by
       half. The planned size is corrected to about 61,000 placed cells at six classes, the least class count
       accepted, with nothing padded or cut.
     - First synthesis (45,732, 47,955 and 50,898 cells at six, seven and eight classes). First whole
       sign-off at commit ff6de5e: 48,886 cells after synthesis and 61,116 placed cells after routing, with
       9,920 single inverters (INVx1), most of them beside scan flops, and 4,814 hold buffers.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 33 22

   * - Row
     - Failing case
     - Outcome
     - Fix, or reason for none
     - Covered by
   * - S1
     - A gap expiry during a packet of the same VC was undone by that packet's EOP write of the record, so the
       held packets were released twice.
     - Fixed
     - An expiry never acts on a VC whose packet is between SOP and EOP, nor on the VC of an SOP in the input
       buffer or at the pins. It holds ``rx_ready`` low for exactly two cycles, before and at its read.
     - ``test=reorder`` (expiry due in the middle of a packet of that VC), ``make model`` (resequencer
       pipeline model)
   * - S2
     - An admitted packet could find one bank full, because admission counts only the total free space.
     - Fixed
     - A unit whose bank is full goes to the other bank and waits for its slot, and the drain reads each unit
       in its own bank's read slot.
     - ``test=admission`` (bank-balance case with one bank full)
   * - S3
     - After a reset of the core or of the fabric alone, the resequencer dropped good packets as late
       duplicates.
     - Fixed
     - Each record has a valid bit, cleared by the core reset sweep. The first packet of an invalid record is
       taken as in order, and a resync never restarts the sequence numbers.
     - ``test=resets`` (each reset alone in mid-traffic), ``test=reorder``
   * - S4
     - A lossy source could be left for good with fewer credits than its next packet needs, because the
       proportional grant rounds down when the buffer is nearly full.
     - Fixed
     - The lossy grant has a floor that brings the VC back to 144 credits while it is owed any, and lossy
       initial grants must be at least 144.
     - ``test=credits`` (floor checked while the buffer is nearly full), ``make model``
   * - S5
     - The lossless reserve cannot give 32 sources enough credits for an ordinary 1,500-byte packet. With 32
       sources on one lossless class and a 512-unit reserve, each VC gets 16 units, 1,024 bytes.
     - Open
     - A system limit, stated in ``interface.rst``. It needs the owner's choice of which lossless sources and
       packet lengths to serve.
     - ``test=credits`` and ``test=admission`` run inside the stated limit
   * - S6
     - The one-bit epoch repeats after a full reset, so old packets still in the fabric returned credits of the
       new epoch and created extra lossless credits.
     - Fixed
     - Every packet that arrives during the resync window, which lasts at least the flight time, is marked old
       whatever its epoch and returns no credit.
     - ``test=resets`` (all three resets with old-epoch packets in flight), ``make model``

Protocol models
---------------

The credit and resequencer models of ``make model`` (``protocol.rst``) gave these counterexamples, each of which
changed a rule. The covering cases are those of ``test=reorder`` and ``test=resets`` in ``verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 33 22

   * - Row
     - Failing case
     - Outcome
     - Fix, or reason for none
     - Covered by
   * - P1
     - The expiry decision looked only at the packet open in the resequencer. The SOP that fills the gap,
       transferred at the pins in the cycle of the decision, opened the record a cycle later, so the expiry
       either acted on an open packet and released the held packets twice, or gave up the two low cycles of
       ``rx_ready`` it had already taken.
     - Fixed
     - The decision also leaves out the VC of an SOP in the input buffer and of an SOP transferred at the
       pins in that cycle.
     - ``test=reorder``, the SOP that fills a gap sent at every offset from 24 to 72 cycles with GAP_TIMEOUT
       16 (``expiry_meets_sop``)
   * - P2
     - ``rx_ready`` comes from a register and the resequencer acts on a beat a cycle after its transfer, so
       low cycles placed on the read and write let a beat reach the state memory in the expiry's read cycle.
       An expiry with one low cycle failed in the same way.
     - Fixed
     - ``rx_ready`` is low for exactly two consecutive cycles per expiry, the cycle before the read and the
       read cycle. Expiries due together take two cycles each.
     - ``test=reorder``, ``rx_ready`` low only in pairs that come with a SKIPPED increment
       (``expiry_meets_sop``) and two gaps due together during an open 9,000-byte packet
       (``expiry_two_due``)
   * - P3
     - An append that linked the packet first and read its tail afterwards kept its list entry after the packet
       had left, so the list pointed at a unit that a new packet could take.
     - Fixed
     - A held release reads first and writes the class queue's tail entry last, and the write removes it from
       the release queue.
     - ``test=reorder``, a release followed at once by appends of the same class
       (``release_then_in_order``)
   * - P4
     - A second packet with a number already held took the held position, and the first packet's units never
       left the buffer.
     - Fixed
     - A packet whose number is already held or marked is dropped as a late duplicate, counted in LATE, with
       its credits returned on lane 1.
     - ``test=reorder``, duplicates of a held number, one in each of the eight window slots
       (``duplicate_of_held``)
   * - P5
     - A resync window exactly as long as the resync delivery plus the packet flight let an old-epoch packet
       arrive in the cycle the window closed, and it returned credits in the new epoch.
     - Fixed
     - FLIGHT_TIME counts from the resync entry's write into the credit FIFO and must be strictly larger than
       the time to the pins (up to 6 clk_fab cycles), the resync delivery and the packet flight together.
     - ``test=resets``, an old-epoch lossless packet whose SOP arrives 16 cycles before FLIGHT_TIME ends after a
       core reset (``resync_flight_edge``)
   * - P6
     - The list of pending appends had no size in the model. With every 64-byte packet held and released, the
       appends need every link slot left, so the list could grow toward 512 packets.
     - Fixed
     - A release queue of 20 entries, with ``rx_ready`` held low while it is short of room, so it never holds
       more than 20 entries.
     - No bench case fills the queue. ``test=reorder`` releases a full window of 96-byte packets while other
       VCs stream, with no ingress stall.

Review of the first full pass
-----------------------------

The first whole sign-off (``runs/signoff_final.rst``, SIGNOFF FAIL with 25 checks passed) was reviewed like the
plan, by working its failing items and the design's hazards through concrete cases. Rows F9 to F12 came from the
cases that the bench gained while these were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 33 22

   * - Row
     - Failing case
     - Outcome
     - Fix, or reason for none
     - Covered by
   * - F1
     - The link column stood 14 nm east of ``u_bank0_hi``, and ``u_link1`` sat on ``u_link0`` with no gap. The
       router left 9 markers in fixed shapes and sign-off's routing check one M4 spacing fault at the top pins
       of ``u_link0``.
     - Fixed
     - Macro columns that follow a column abut it, and the upper link memory stands on the next eight-row step,
       1.2 um above the lower one.
     - ``make check-floorplan`` (stacked column, macro row), sign-off's routing check,
       ``runs/route_second.rst``
   * - F2
     - A core reset asserted 162 to 247 ps before a clk_core edge that carries a credit FIFO write left the
       binary and Gray write pointers split, and the reset then held the split. In the unit's gates with
       slow-corner delays, 61 of 888 reset phases stopped the credits for good.
     - Fixed
     - Registers that a reset holds or steers act on a copy retimed onto their clock. Each FIFO pointer is one
       Gray register, with the binary value derived from it.
     - ``make test-fifo-reset`` (1,887 reset phases in the RTL and in the gates), sign-off's crossings check
   * - F3
     - Mutants 10, 30 and 105 survived because no run held an SOP behind a waiting lossless packet while its gap
       fell due, or wrote a record just before an expiry of its VC. Mutants 8, 26 and 92 were called
       unobservable without an argument.
     - Fixed, three listed
     - Directed cases: expiries due at one tick, a filler at 16 offsets around its expiry, a waiting lossless
       packet, and cfg and fab resets together (which also catches 17, added by F2). The argument for each
       survivor is in ``verification.rst``.
     - Sign-off's mutants check, 27 of 30 and 19 of 20 at 07b16dc
   * - F4
     - The clock trees reached 362 ps at SS in shift mode (limit 350), and the last layout of the old tree
       stage had 377 ps and 77 ps of register skew on clk_core, behind clock gates whose subtrees reached
       across the macro row.
     - Fixed
     - Wide clock gates are copied per 40 um tile, muxes and gates are LVT, and the clk_cfg and clk_fab roots
       are padded only while the joint spread narrows.
     - ``make clock-report``, ``make clock-paths``, ``runs/clock_trees.rst``
   * - F5
     - "Core and cfg sinks within 80 ps" was measured as the distance between the two means, so a table whose
       means lay 56 ps apart passed with a joint spread of 95 ps.
     - Fixed
     - The clock report measures the spread over every clk_core and clk_cfg register clock pin together, lists
       the macro pins apart, and the tree stage pads to that spread.
     - ``tests/test_checks.py`` (bad clock table), ``make clock-report``
   * - F6
     - The Gray write pointer was bounded to one clk_fab period, which does not keep its bits within one write
       interval of each other, and the reason of the FIFO data bound read backwards.
     - Fixed
     - The pointer is bounded to the clk_core period, with the reason, and an RTL assertion holds the credit
       engine to one FIFO write every second cycle.
     - Sign-off's exceptions and crossings checks, RTL assertion in every bench run
   * - F7
     - The bench asserted the credit bound but printed no figure, so sign-off had nothing to judge.
     - Fixed
     - The workload and credits runs print ``FIGURE credit_grant_ns`` from pin events that come no later than
       the read-out, and the RTL asserts both parts of the loop.
     - Sign-off's goal ``bench_max_credit_grant_ns`` (11.71 ns at most in the bench)
   * - F8
     - 61,616 placed cells at six classes against about 50,000.
     - Listed
     - Neither padded nor cut. ``placed_cells`` counts the causes: hold buffers, tree and port buffers, and
       single inverters beside the QN-only scan flops.
     - ``make placed-cells``, ``signoff/pending``
   * - F9
     - With the buffer full, a waiting 64-byte lossless packet was admitted in the cycle after a unit was freed,
       before the free list held it, so the allocation took no valid unit and packets were sent twice or never.
     - Fixed
     - The lossless fit counts only units that the free list has found.
     - ``test=reorder`` (``waiting`` program)
   * - F10
     - During the initial grants a freed unit waited up to 9 clk_core cycles for its FIFO entry, against the
       8 that the architecture gives, because the FIFO takes one entry every second cycle and each initial
       grant takes a slot.
     - Fixed in release 1.1
     - The initial grants take neither a memory cycle nor a pipeline slot. The resync window sets every
       record to a fresh grant, and each initial grant is an entry of its own in a cycle that the pipeline
       leaves free, 4 or 5 cycles apart. The RTL asserts 8 cycles with no exception.
     - ``test=resets`` (initial grants under a full-rate drain), RTL assertions, rows E1 to E8
   * - F11
     - An AXI write whose handshakes completed at the edge where the cfg reset arrived could be half taken.
     - Fixed
     - The cfg reset stays out of the write decision, so such a write is carried out whole and only its
       response is lost.
     - ``test=axi`` (a write whose handshakes meet the cfg reset), from release 1.1
   * - F12
     - The epoch toggles when a resync is issued. A core or fab reset that discards that resync before it
       reaches ``cr_`` makes the next resync repeat the epoch the sources last saw.
     - Fixed in release 1.1
     - The next resync carries the complement of the epoch of the last resync that reached the pins, which
       a clk_fab register keeps and only the three resets together clear.
     - ``test=resets`` (a core or fab reset in each cycle between a resync's FIFO write and the pins)

Review of the release 1.1 change
--------------------------------

The change to the credit engine for release 1.1 (rows F10 and F12) was reviewed from the requirements and the
changed plan and interface specification alone, by working the domain resets in mid-traffic, all three resets
together and in shorter overlaps, the initial grants under a full-rate drain with drops, a reset in each cycle
between a resync's FIFO write and the pins, and a CLASS_INIT_GRANT write in the window through them. A cycle
model of the credit FIFO with several synchronizer latencies gave the FIFO figures. The specification was
corrected before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An initial grant waited while the FIFO held more than three entries. Under a full-rate drain the write
       side counts each entry for the whole loop through both synchronizers, and with one more register in
       that loop it saw four entries in every free cycle, so after the first initial grant no other was
       written.
     - High
     - The count condition is dropped. Grants 4 or 5 cycles apart keep the FIFO at three entries in four
       cycles, and the model never held more than five of its eight entries.
     - RTL assertion of the spacing, ``test=resets``
   * - E2
     - With the spacing allowed up to 16 cycles, the last initial grant could come 3,072 cycles after the
       window, later than STATUS[3] was bound to rise (2,048 cycles).
     - High
     - The spacing is 4 or 5 cycles, all grants are in the FIFO within 960 cycles, and STATUS[3] is bound to
       1,024 cycles.
     - ``test=resets``, ``test=credits``
   * - E3
     - The spacing was stated at the FIFO write, which the pins do not show. Two grants written 4 core cycles
       apart can reach the pins 3 clk_fab cycles apart, so a testbench that checked the minimum at the pins
       would fail a correct design.
     - Medium
     - A bound at the pins is added: each initial grant within 5 clk_core plus 6 clk_fab cycles of the one
       before, with no minimum.
     - ``test=resets``
   * - E4
     - The start of the record sweep was not defined, and a unit freed between a fab reset and the resync
       write could have moved credits in a record already swept, leaving the VC one credit off.
     - Medium
     - A unit freed or a packet dropped from the reset to the end of the window returns nothing and does not
       touch the credit memory. The window starts at the resync write, and the sweep ends 126 cycles after it.
       The 8-cycle bound is stated for units freed after the window.
     - ``test=resets``, credit checks at rest
   * - E5
     - A CLASS_INIT_GRANT write in the window, after the sweep, left the records at the old value while the
       entries carried the new one, so a lossy VC was granted by the wrong floor.
     - Medium
     - Not fixed in the RTL, because capturing the six values costs 60 registers. The register rule now says
       that a change between the sweep and the grant leaves them apart until the reset that must follow it.
     - None, outside the register rule
   * - E6
     - The condition for the resync was written three ways ("the new epoch", "that epoch", "an old epoch"),
       which wait for different units after a fab reset.
     - Medium
     - Every place says "no unit of the new epoch", and a packet marked old is said to carry the complement of
       the current epoch.
     - ``test=resets``
   * - E7
     - The engine and the pins judge "all three resets together" each on its own, so an overlap of 2 ns could
       clear STATUS[1] while the first resync carried 1.
     - Low
     - Allowed and stated: for an overlap shorter than eight clk_cfg cycles, STATUS[1] can read 0 until a first
       resync that carries 1. The epoch at the pins never repeats.
     - None, the outcome is free
   * - E8
     - Wording: an initial grant "between two of those" entries, and "all 192" grants where a VC whose initial
       grant is 0 gets no entry.
     - Low
     - Reworded.
     - None

Review of the area-recovered implementation
-------------------------------------------

The plan of release 1.2 (``plan.rst``, Area-recovered implementation) was reviewed from the requirements and
the changed plan alone, by working the pass-through bus's hold at FF with fewer hold buffers, scan shift at FF
with the added clock gates and with flops that store the complement, the core and cfg sinks with the deeper
tree, the pins of the east, north and south edges on the shorter outline, the channels with the hold buffers
that remain, and the outline against the band of the limits. The pass-through bus, scan shift, the pins and
the channels worked. The plan was corrected before the closing layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The equivalence proof of the synthesized netlist ran on a copy with an inverter pair around each flop
       that stores the complement, and nothing proved the copy equal to the netlist that is built, while a
       checker that pairs registers by name and polarity would fail on the netlist itself.
     - High
     - Confirmed on the layout of commit ddcd784: sign-off's RTL check found the next states of 5,217 of
       13,203 registers and one output apart from the RTL, though its gate-level simulation of the testbench
       passed, and the equivalence checker found no relation between the registers of the netlist itself.
       The flop polarity step left the flow, so every flop stores its register's value, at a cost of 783
       cells.
     - ``make area-equiv``; sign-off's equiv and rtl at ``ers_area``
   * - A2
     - Clock gates added by synthesis: gates that drive fewer than 24 registers are never copied, so one gate
       may reach across the die; a gate added behind one of the RTL's gates would add a stage; the deeper
       tree eats the insertion margin of clk_core (12.5 ps in the first whole sign-off).
     - Medium
     - No added gate stands behind an RTL gate: the registers of the RTL's gates have no enable left, which
       the synthesized netlist shows (0 of 356). The wide small gates were real: without the polarity step
       one of them left a register 380 ps into the clk_core tree after legalization. A tile now needs 4 of a
       gate's registers for a copy, not 24, which gave 318 ps. The closing run reports insertion, skew and
       the core and cfg sinks at every corner.
     - ``make area-own-checks`` (clock report); sign-off's clocks at ``ers_area``
   * - A3
     - The outline came from a netlist without clock gates, and 250.992 x 166.320 um gave 52.3% and not 52%.
     - Medium
     - The outline now comes from the level's own netlist (8,095.6 um2 after the swap). Its 52% width of
       250.128 um is too narrow for the macro row and a tap row in the east column, so the core takes the
       row's least width, 250.992 um, at 52.1%; both lie on the steps that release 1.0's rule uses.
     - Floorplan report of ``make area-floorplan``; sign-off's die_area_um2 goal
   * - A4
     - The 1 ps margin rested on the flow's timer reading sign-off's SPEF, not on the flow's own extraction,
       and the trim stage did not say that it extracts again after each round.
     - Medium
     - The flow's extraction runs sign-off's extraction steps in OpenROAD, and the trim stage extracts again
       after every round, and it reads the constraints again after each extraction, so that the port budgets
       follow the extracted tree. ``make area-hold-correlation`` measures the difference at every endpoint
       under 20 ps: on release 1.2's layout sign-off read none more than 0.97 ps worse than the flow.
     - ``make area-hold-correlation``; ``runs/area.rst``
   * - A5
     - The trim stage could take out a port's own cell once hold repair had made an input buffer a delay
       cell, and sign-off would then find a port that meets logic.
     - Medium
     - The trim stage leaves every cell on a port net, as the plan now states.
     - Sign-off's electrical check (port buffers) at ``ers_area``
   * - A6
     - The hold buffer report counts a buffer as needed where its path fails without all the hold buffers on
       it, so of three buffers where two serve, all three count as needed.
     - Low
     - None: the report keeps release 1.1's rule so the two releases compare. It also prints how many
       buffers would fail a path without their own delay alone, the trim stage's test, and that count is
       recorded with the closing run.
     - ``make area-own-checks`` (hold buffer report)

Review of the release 1.3 change
--------------------------------

The change of release 1.3 was reviewed from the requirements and the changed documents alone: the sections Valid
and ready, Release queue, Gap timeout, Throughput and Timing bounds of *Tunja-ERS interface*, the RTL patch with
the units behind it, the testbench patch and its twelve sign-off runs, and the report of paths through the ECO's
cells (``make eco2-paths``). The cases were worked cycle by cycle and checked three ways: the twelve runs in
Verilator on the release 1.3 sources and on release 1.1's RTL under the release 1.3 testbench, a directed scratch
simulation of the patched RTL with internal signals forced, and a cycle model of the room, ``rx_ready``, the input
buffer and the expiry rules searched over every input sequence of 2- and 3-beat packets. Not covered by the
review were sign-off's own timing of the ECO level, the TT corner and the gate-level runs.

Of the two routes for the drop-return and admission bounds, rows D1, D3 and D6 decided the first: ``rx_ready``
refuses an SOP that could not be taken in the next cycle for release-queue room, and only the wait behind a
lossless packet that waits for room moves a packet's start past its transfer, since no design with a two-beat
input buffer avoids it. Rows D2, D4, D10 and D13 are faults that release 1.3 leaves open. The fix that row D2
proposes and a work-conserving drain for row D10 were each placed as an ECO and missed setup (``runs/eco2.rst``),
so both stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Seed 18's case at the pins. With 16 entries and a batch written in cycle *k*-1 (17 in use), ``sop_space``
       and ``rx_ready`` are 1 in cycle *k*, the SOP is transferred at edge *k*\ +1, at most one entry is written in
       cycle *k*, and the SOP is taken in *k*\ +1 with 18 in use. With 18 in use in *k*-1 the SOP waits at the
       pins, outside its bound. The tail places work the same way.
     - None
     - Holds. ``sop_space`` is the rule of the interface specification, and ``batch_entry`` and
       ``batch_entry_tails`` equal ``batch_valid`` and its tail flag in every cycle. A dropped SOP taken in the
       cycle after its transfer has its credit in the FIFO 5 or 6 cycles after the transfer.
     - ``test=reorder`` step 15, which fails on release 1.2's RTL (16.0 ns against 15.9 ns); RTL assertion
       ``copies of the batch flags differ``
   * - D2
     - An expiry and a write-slot wait. With 17 entries in use, an expiry is decided in the cycle in which the
       SOP of packet P is accepted. The expiry's batch is written four cycles later, P's EOP batch a cycle after
       that because P's unit waits for its write slot, and the SOP of the dropped packet Z, accepted on 17 in
       use, finds 19 at the head of the input buffer. The RTL assertion ``SOP waits for release queue room``
       fires. Z's drop credit reaches the FIFO 8 cycles after its transfer when the release engine resumes at
       once, and 12 or 16 cycles after it when link traffic holds the engine three or six cycles more, against 10.
     - High
     - Open in release 1.3 (``signoff/pending``, ``release_queue_wait``), fixed in revision B (rows R4 and R5).
       Counting the expiries in flight in ``sop_space``, and
       deciding an expiry only at 16 entries and 4 tail places with them, leaves no waiting SOP in the cycle
       model and in the scratch simulation. Its ECO missed setup at the expiry and ``rx_ready`` registers by
       404.9 ps after three rounds of repair.
     - Not covered. None of the twelve runs meets an expiry, a write-slot wait and 17 entries together.
   * - D3
     - An expiry next to an SOP, two expiries in a row, and lost releases. An SOP transferred in the cycle after
       an expiry's decision is taken on ``batch_space_two`` and reads its record a cycle before the expiry's read.
       Expiries decided two cycles apart hold ``rx_ready`` at 0 for four cycles.
     - None
     - Holds. Without write-slot waits no SOP waits for room, and with them the queue never holds more than 20
       entries, so no release is lost.
     - ``test=reorder`` (eight gaps due at one tick, filler at 16 offsets around the decision); the RTL
       assertions on the state memory in every run
   * - D4
     - Two expiries during a lossless wait. An SOP accepted behind a waiting lossless packet, with expiries
       decided before and during the wait, finds 19 entries in use when it starts.
     - Medium
     - Open in release 1.3 with D2, fixed in revision B (row R5). D2's fix removes it in the cycle model. It
       needs a configuration in which lossless packets
       wait.
     - Not covered
   * - D5
     - An expiry's read and write between the start and the take. With a write-slot wait of the packet ahead and
       an expiry decided in the same cycle, an SOP is taken three cycles after its start, where Timing bounds
       allows two.
     - Low
     - The admission decision then comes four cycles after the start and the drop credit 8 or 9, inside the 10
       cycles. Release 1.3's specification does not state the extra two cycles. Revision B's Timing bounds
       states every cycle between the start and the take, three at most (row R5).
     - ``make room-model`` (revision B)
   * - D6
     - The start cannot be seen at the pins. In runs where lossless packets may wait, the testbench counts the
       bound of an SOP behind any two-beat lossless packet from the first edge with ``rx_ready`` at 1, whatever
       made it fall, so an expiry's hold there can widen a bound by three cycles.
     - Low
     - The runs that forbid lossless waits count from the transfer. No drop of a sign-off run falls under the
       rule. An event at the pins for the start would let the testbench narrow it.
     - The bench's drop-return check in every run
   * - D7
     - The two-cycle admission loop is checked by construction. For a lossy packet ``decision_valid`` equals
       ``deciding``, so the assertion ``lossy admission decision later than the cycle after its SOP`` cannot fail
       on this RTL, and it does not cover the occupancy update.
     - Low
     - The loop's effect, the next SOP seeing the update, is checked by the back-to-back thresholds of the
       admission program. An assertion on the free count and occupancy in the cycle after a kept decision is
       not added.
     - ``test=admission``, and the assertion in every run
   * - D8
     - Hold at FF through the ECO's cells. The worst is +23.47 ps, from ``u_ingress.expect_sop`` to a scan input,
       in both modes, and +41.08 ps at ``expect_sop/D``.
     - None
     - Above the layout's 1 ps and sign-off's 0. The report loads the SS extraction at every corner, so sign-off's
       one-corner timing judges.
     - Sign-off's hold check of ``ers_eco2``
   * - D9
     - Setup at the pins for integration. ``rx_eop`` now reaches the ``rx_ready`` register through four gates after
       the hold buffer on its input, and its setup slack at SS falls from 308.1 to 11.8 ps at the constraints' load
       (``rx_valid`` 167.2 to 34.3 ps, ``rx_sop`` 120.9 to 67.3 ps). The hand-off guide pointed to an integration
       section that did not exist.
     - Medium
     - *Tunja-ERS integration*, section Release 1.3, gives the figures, says to time ``rx_`` from the release 1.3
       models, and says that the three new flops change the scan chains. The 355 ps input budget is met.
     - The view check of ``make eco2-handoff``, 84 of 84; sign-off's slack at SS
   * - D10
     - ``test=workload`` gives 999.7 egress beats per 1,000 cycles under the release 1.3 testbench. ``tx_`` idles in
       core cycles 2837 and 2838 while class 0 may start a packet at a deficit of -6,291 bytes against a quantum
       of 1,024: no class has a deficit plus quantum above 0, and the drain adds one quantum a cycle. Seeds 10,
       14, 20, 26 and 29 fail as well. The fault is release 1.0's and fails the same way on release 1.2's RTL.
     - High
     - Open in release 1.3 (``signoff/pending``), fixed in revision B (rows R1 and R2). Taking the next class
       that may start a packet at once passes all twelve runs
       with 1,000 beats each way, but its ECO missed setup on the drain's turn and deficit registers by 79.1 ps,
       and by 41.2 ps with the choice formed from the early eligible set.
     - ``test=workload`` (fails, listed)
   * - D11
     - ``test=credits +seed=18`` no longer tells the two RTLs apart, since the race fix changed its traffic.
     - Low
     - Kept as a sign-off run. Step 15 of the reorder program is the case that fails on release 1.2's RTL.
     - ``test=reorder`` step 15
   * - D12
     - The race fix against the checks. Drops are matched at the falling edge, returns are recorded at clk_fab
       edges that never share a time step with clk_core, and the sequence steps on odd picoseconds read only counts
       that the clocked monitors keep.
     - None
     - Holds. No per-cycle check moved off the edges, and on release 1.1's RTL the release 1.3 testbench fails
       ``test=reorder`` as it should.
     - All twelve runs
   * - D13
     - The credit engine's drop queue overflows. ``test=credits +seed=96`` stops on ``drop queue overflow`` while
       64-byte drops arrive one every two cycles and the lossless backlog drains, and a lane 1 return is lost.
       Seeds 109, 142 and 273 of 300 fail the same way, on release 1.1's RTL too.
     - High
     - Open in release 1.3 (``signoff/pending``, ``drop_queue_overflow``), fixed in revision B (row R3). A drop
       return could also take an entry in a cycle
       between the pipeline's writes, as an initial grant does. Not attempted in release 1.3.
     - ``test=credits +seed=96``, not a sign-off run
   * - D14
     - ``test=credits`` with seeds 70 and 236 fails on ``packet 1764 left though its gap is still open``: the
       held packet was the first of its VC since the core reset, so it is in order.
     - Low
     - A testbench fault in the discarded-class case, open. The case should send an in-order packet on each
       aliased VC first.
     - ``test=credits +seed=70``, not a sign-off run

Review of revision B
--------------------

The change of revision B was reviewed from the requirements and the changed documents alone: the sections Valid
and ready, Throughput, Gap timeout, Release queue, Drain, Credit output entries, Drop returns, Resets and Timing
bounds of *Tunja-ERS interface*, the sections Credit state, Room for an SOP at the pins and Work-conserving drain
of *Tunja-ERS plan*, the credit engine cycle model of *Tunja-ERS protocol models*, ``eco/rtl3.patch`` on the
locked patches, and the records ``runs/revb_rtl.rst`` and ``runs/revb_drop_queue.rst``. The cases were worked
cycle by cycle on the patched RTL and checked with the twelve sign-off runs in Verilator on commit 47b8977 (18 of
18 items), probes bound into the testbench (the drain in ``test=workload``, the credit engine in ``test=credits
+seed=96``), a scratch testbench of the drain alone with its class queues, link entries and egress modelled, a
scratch copy of the RTL with the fix of row R2 under six of the testbench programs, and ``make room-model``. For
timing the reports of a routed layout of revision B's RTL as reviewed were read (final stage, extracted, with the
functional constraints and their derates), besides the synthesis figures. Not covered by the review were the
gate-level runs, sign-off's own timing, a rerun of the credit engine cycle model and a directed simulation of the
room cases, which rest on the cycle model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Row D10's case through the fallback. In ``test=workload`` on revision B only class 0 may start a packet in
       core cycles 2831 to 2833, at a deficit of -6,291 against a quantum of 1,024, so no class is ready. Each of
       those cycles gives class 0 its quantum (-5,267, -4,243, -3,219), the fallback selects it from cycle 2832,
       and it starts at 2834, when the egress credit returns. ``tx_valid`` stays 1 from 2830 to 2845.
     - None
     - Holds. A packet starts as soon as the egress credit allows, as Drain states, and the run gives 1,000
       beats each way. With every class backlogged the shares follow the quanta: ``test=shaping`` lies within
       765 bytes of them, and the scratch testbench gives classes of quanta 256 and 1,536 exactly 1 to 6.
     - ``test=workload``, ``test=shaping``
   * - R2
     - The spare takes no account of the deficit, so the shares break. In the scratch testbench of the drain,
       class 0 (quantum 1,024) has one 64-byte packet at a time, 20 cycles after its queue empties, and classes
       1 and 2 always hold 1,536-byte packets (quanta 256 and 1,536). Whenever class 0's queue empties in the
       cycle of the choice, class 1 starts as the spare, although its deficit is far below 0, and it only gets
       a quantum when passed over. In 200,000 cycles class 1 sends 1,560,576 bytes and class 2 4,709,376
       (0.331 against the 0.167 of the quanta, 664,869 bytes above its share against a bound of 9,472). 1,005
       of its 1,016 packets start as the spare, and its 18-bit deficit reaches -131,072 and wraps. Without
       class 0 the ratio is 0.167, with a 60-cycle gap 0.200.
     - High
     - Fixed in revision B (commit 92b3de3). The spare is picked among the other classes whose deficit plus
       quantum is above 0 where there is one, and from every class that may start a packet only where there is
       none. A scratch copy with that rule
       gives 0.167 with gaps of 5, 20 and 60 cycles at line rate, and passes ``test=workload`` (1,000 beats each
       way), ``test=shaping`` (the same bytes per class), ``test=reorder``, ``test=admission``,
       ``test=backpressure`` and ``test=credits``. Drain and Work-conserving drain state the condition.
     - The scratch drain testbench only. No sign-off run has a class that empties beside two backlogged classes
       of unequal quanta.
   * - R3
     - Row D13's drop burst through the drop-only write. ``test=credits +seed=96`` on revision B passes with 568
       lane 1 entries and ``credit_grant_ns`` at 11.60. Returns arrive at most one every second cycle, and each
       is written in the cycle after it arrives or the one after that, so the queue holds one. The FIFO takes at
       most 3 entries in 4 core cycles, 0.84 G entries/s against 1.0 G/s of reads.
     - None
     - Holds. A drop-only write needs a cycle with no pipeline entry and never moves an issue, so the 8-cycle
       grant bound is untouched. A probe in that run saw one return queued at most, 306 drop-only writes
       and 262 returns on other entries, at most 3 entries in the FIFO and 3 writes in 4 cycles, and no cycle
       almost full. A dropped SOP taken at most 4 cycles after its start has its return in the FIFO within 8,
       against 10.
     - ``test=credits +seed=96``, not a sign-off run; RTL assertions ``drop queue overflow`` and ``drop return
       waits past its write slot`` in every run
   * - R4
     - Row D2's case through the new room. With 17 entries in use in cycle *k*, in which P's SOP is at the pins,
       ``expiry_space`` fails, since an expiry needs at most 16 with the batch and the expiries in flight, so no
       expiry is decided. Decided at 16 in cycle *k* instead, it counts from *k*\ +1 to *k*\ +3, ``rx_ready`` is
       0 in *k*\ +1 and *k*\ +2, P's EOP passes at the end of *k*\ +3, and Z's SOP passes on 16 plus 1 in flight.
       Z is taken in *k*\ +5 on 17 (the expiry's entry of *k*\ +4), or a cycle later where P's unit waits for
       its write slot, when P's batch brings 18.
     - None
     - Holds. No SOP waits for room. ``make room-model`` passes 13 of 13, among them release 1.3's rule, which
       finds the waiting SOP.
     - ``make room-model``; RTL assertion ``SOP waits for release queue room``, which no sign-off run puts to
       this case
   * - R5
     - Row D4, expiries during a lossless wait, and row D5, the path from start to take. Expiries decided
       behind a waiting lossless packet each need 16 entries counted with those in flight, so they stop at 17,
       and the waiting packet's batch brings 18, on which the SOP behind it is still taken. An SOP is taken at
       most 3 cycles after the cycle that follows its start, decided in the next cycle, reported in the one
       after, and written into the FIFO 1 or 2 cycles later.
     - None
     - Holds. Timing bounds now states the three cycles and their causes, and the drop return comes at most 8
       cycles after the start. The cycle model gives 3 as the longest wait with lossless waits and expiries.
     - ``make room-model``; the bench's drop-return check in every run
   * - R6
     - A core reset in mid-traffic with a return queued and a class in deficit. The reset clears the drop queue
       (the engine stops accepting), ``fifo_written`` and the pipeline, every deficit to 0, the turn to class
       0, the selected and spare classes, the batch and tail counts and the three expiry registers, and it sets
       ``expect_sop`` with a beat count of 0, so the next beat must be an SOP.
     - None
     - Holds and matches Resets and Drain: the buffer and records are emptied, FIFO entries are lost, deficits
       are 0, and the returns still queued belong to the epoch that the resync ends. ``test=resets`` passes
       each reset alone in mid-traffic with an access in the first cycle after it.
     - ``test=resets``
   * - R7
     - Setup at SS of the drain choice and the room paths. In synthesis ``deficit`` keeps 48.7 ps, ``select_class``
       85.3, ``turn`` 91.6, the spare 97.6, ``rx_ready`` 169.5, ``expiry_wait`` 204.6 and ``expiry_index`` 189.4
       ps, and ``rx_valid`` reaches ``rx_ready`` through four cells with 297.4 ps left of the 508.9 ps that the
       355 ps input budget and the 25 ps uncertainty leave in the 888.9 ps period. The hold buffers on ``rx_``
       cost release 1.3 between 85 and 306 ps from synthesis to routing.
     - None
     - Holds after routing. The routed layout of revision B's RTL meets setup at SS with 30.4 ps at worst (32.1
       ps before the trim stage), on ``u_drain.tokens[1]`` from a CLASS_RATE register, so the deficit, turn,
       spare, read claim, ``rx_ready`` and expiry paths all keep at least that. Its worst hold is 1.0 ps at FF.
     - The routed layout's timing report at SS, TT and FF; sign-off's timing of ``ers_revb`` was not run
   * - R8
     - Found after the review by a sweep of ``test=workload`` seeds 1 to 100 on the RTL of 92b3de3. Seed 33 leaves
       ``tx_`` idle at core cycle 3608. Classes 0 and 3 may start a packet from cycle 3601 and neither is ready
       (deficits -3,890 and -3,072, quanta 1,024), so the fallback moves the turn in every cycle in which nothing
       starts. The turn alternates in step with ``write_bank``, and class 0's head lies in bank 1 and class 3's in
       bank 0, so the selected head is in the bank being written in each of cycles 3602 to 3605, and the read
       comes at 3606, one cycle too late to keep ``tx_`` busy.
     - Medium
     - Fixed in ``eco/rtl4.patch``. In a cycle in which the start waits only for the read slot of its head's bank,
       the drain keeps the turn, the selection and the spare and gives no quantum, provided the class that would
       start is still eligible. The next cycle reads the head. With quanta of 1 the same fault had left ``tx_``
       idle for thousands of cycles, and with quanta of 0 for good.
     - ``test=quanta``, ``test=workload +seed=33`` (run record *Revision B drain hold*)
