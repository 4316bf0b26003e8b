Tunja-ERS design review
=======================

The plan was reviewed before design work by working concrete cases through it: traffic at line rate, limits,
errors and resets, and the timing, area and clock budgets. Every finding below comes with the case that fails,
its severity, the change made to the plan (or the reason for none) and the testbench run or script that shows
the result. A second reading of the corrected plan followed and is listed after the first.

Rows name the testbench runs by their plusargs (``test=workload`` and so on), the protocol models by ``make
model`` and the project's checks by their scripts. The rules themselves are in ``interface.rst`` and
``plan.rst``.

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
       takes two state-memory cycles with ``rx_ready`` low.
     - ``test=reorder`` (one lost packet on a lossless VC under full 64-byte load from other sources, skip
       within the expiry bound)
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
       (macro-pin cause)
   * - R11
     - scan_clk entered on the south edge. Its 163 um climb, 84 um of it over macros without a buffer, added
       about 100 ps, so shift-mode insertion reached about 400 ps, and the clk_fab tree was not balanced with
       the others.
     - Serious
     - scan_clk enters on the north edge with taps of equal length to the three clock muxes, and all three
       functional trees are built to one insertion target.
     - ``scripts/clock_report.py`` (insertion and skew in shift mode)
   * - R12
     - In 12 um channels the 1,034 scan flops used 56% of the rows before hold buffers, which raised it to 66
       to 79%, and short rows could get no tap cells.
     - Moderate
     - 20 um channels holding only the read registers, write registers at the channels' north ends or in the
       north band, and tap cells checked in the channel rows.
     - ``scripts/check_floorplan.py`` (channel widths and taps), placed utilisation of each channel
   * - R13
     - The outline was sized before the scan swap. Swapping 11,200 flops to SDFHx1 adds about 816 um2, so
       placed utilisation started at 53.7%.
     - Moderate
     - The outline is sized from the scan-swapped cells, about 249 by 166 um.
     - ``scripts/check_floorplan.py`` (utilisation at the floorplan)
   * - R14
     - The limit ``cells = 100000`` allows three times the planned size, because sign-off accepts 1.5 times the
       setting at synthesis.
     - Moderate
     - No change. The setting is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The 50,000 figure is held by the class count and by the placed-cell count reported.
     - Cell count of the first synthesis and placed-cell count, recorded in ``runs/``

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
     - An expiry never acts on a VC whose packet is between SOP and EOP, and it takes two state-memory cycles
       with ``rx_ready`` low.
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
