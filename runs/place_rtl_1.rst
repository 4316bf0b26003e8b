Placement round 1 of the clk_core RTL fixes
===========================================

The RTL of the class count change (commit 0684d42, six classes) was placed with ``make place`` in its own
build folder as the reference, then the RTL with the first fixes. Both runs are at SS with scan flops, clock
gates, 5% derates (10% on the macros), the setup uncertainties, ideal clocks and wires estimated from the
placement.

At six classes the outline that 52% utilization gives is 250.128 um wide for the fixed RTL, and the floorplan
stops because the east column (15.984 um) leaves rows too short for taps. Both runs used a copy of the flow in
the build folder whose floorplan widens the core to the macro row and two columns that take taps, 250.560 um.
The reference needed no widening. The flow itself was not changed.

Paths
-----

The reference missed clk_core by 181.6 ps over 1,797 endpoints. The worst groups:

============================== ====== ========= =================================================
Endpoints                      Count  WNS (ps)  Start of the worst path
============================== ====== ========= =================================================
``u_admission.occupancy``      55     -181.6    ``u_admission.packet_exponent``
``u_resequencer.gap_age``      384    -169.0    ``u_reseq_state`` read data
``u_admission.epoch_count``    18     -132.1    ``u_admission.packet_exponent``
``u_resequencer.gap_pending``  192    -115.5    ``u_admission.packet_exponent``
``u_link1`` address            8      -106.0    ``u_link.batch_read_pointer``
``u_admission.free_count``     9      -91.3     ``u_admission.packet_exponent``
``u_link.batch_count``         6      -74.3     ``tx_ready``
``u_reseq_state`` write data   72     -61.4     ``u_reseq_state`` read data
``u_free_list.free_map``       424    -44.0     ``u_reseq_state`` read data
============================== ====== ========= =================================================

Diagnosis and fix
-----------------

The late-duplicate flag came out of the record update at about 520 ps, after the rotation of the window by
the expected number and the comparators of the update. It then ran into the counts of admission, the free
map, the gap ages of all records and, through the lossless wait and the beat handshake, into the state
memory's own address. The gap ages also took the written pending bit straight from the write data. The
link path started at the drain's length compare on the link memory output.

* The late flag is formed straight from the memory output with the held and skip bits of the packet's own
  slot (seq mod 8), with no rotation, and it is kept in a register for the cycles after the first. The
  lossless wait ends on admission's own copy of that register, so the memory no longer reaches the beat
  handshake.
* The gap ages and pending bits follow a record write one cycle later from registered copies, and a
  candidate written in either of the last two cycles waits.
* The head link entry carries a flag for a packet of more than one unit (bit 30), so the drain compares no
  length on the memory output.
* A class queue compares its head with its tail beside the drain's choice, since the drain always reads the
  head of its class.
* The link memories and the buffer banks are enabled on the drain's early claim, and the read register loads
  only on a real read.
* The resequencer hands the tail handles over in slot order with the slot of the first, and the link manager
  turns them into sequence order from registers.
* The token buckets and the deficits are formed as side-by-side sums, not chains of adders.

Result
------

============ ========== =========== ======== ============= ============
Run          WNS (ps)   TNS (ns)    Failing  Cells (synth)  Placed cells
============ ========== =========== ======== ============= ============
Reference    -181.6     -88.3       1,797    47,417         52,544
Round 1      -59.5      -1.5        112      46,864         52,052
============ ========== =========== ======== ============= ============

clk_cfg (+278.9 ps) and clk_fab (+179.7 ps) met. What is left after round 1::

    -59.5     19 u_resequencer.u_reseq_state.g_256x128.u_ram/wd_in[]  from the state read data
    -51.8     21 u_admission.occupancy[][]                             from the state read data
    -45.8      3 u_resequencer.candidate[]                             from record_index
    -39.0      2 u_link.u_link1.g_256x32.u_ram/addr_in[]               from batch_read_pointer
    -31.7      1 u_buffer.u_bank0_lo.g_256x256.u_ram/ce_in             from tx_ready

The late flag still arrives at 519 ps and the occupancy adder follows it. The testbench at eight classes (the
RTL with NUM_CLASSES set to 8 in a copy) passes eight of its nine runs. The reorder run fails on a SKIPPED read
of a gap expiry at 232 cycles, as the RTL of the commit before this work does on the same testbench. The
class harness at six classes passes. Equivalence was not run in this round.
