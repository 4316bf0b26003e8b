Placement round 2 of the clk_core RTL fixes
===========================================

The RTL of round 1 left the late flag at 519 ps, after the window rotation and the record comparators, and
the occupancy adder behind it. This round was placed like round 1, with the build copy of the flow that widens
the core to the macro row.

Fix
---

* The late flag is judged from bounds prepared at the SOP: the packet is behind when E - (s + 1) mod 256 is
  below 128 and near when E - (s - 8) mod 256 is below 8, so the memory output meets a 7-bit and a 5-bit
  compare, and the slot of s selects its held and skip bits from a register.
* A late duplicate only keeps its arrival out of its own slot, so the written word is chosen by the slot write
  alone and the flag no longer reaches the 128-bit write data select.
* The record index of the packet in progress is kept decoded in groups of sixteen for the expiry search.
* The first release batch and its tail list were kept in registers, to take the 20-entry queue read off the
  engine's address.
* The buffer banks are enabled on the drain's claim without its egress credit, so tx_ready leaves their
  enables.
* The charge of the buckets and deficits is one-hot per class.

Result
------

============ ========== =========== ======== =============
Run          WNS (ps)   TNS (ns)    Failing  Cells (synth)
============ ========== =========== ======== =============
Round 1      -59.5      -1.5        112      46,864
Round 2      -105.4     -15.3       358      47,150
============ ========== =========== ======== =============

The late flag now arrives at 408 ps. The batch registers made things worse: they load on the engine's pop,
which depends on the drain's claim and so on tx_ready, at 445 ps after the clock::

    -105.4      4 u_link.first_direct_position[]       from tx_ready
    -68.3       4 u_resequencer.candidate[]            from record_member
    -56.2      26 u_admission.occupancy[][]            from the state read data
    -45.9      11 u_admission.epoch_count[][]          from packet_exponent

The occupancy and epoch counts still add after the late select, because synthesis shares one adder between
the two outcomes. The testbench at eight classes passes eight of nine runs, the reorder run failing as in
round 1, and the class harness passes.
