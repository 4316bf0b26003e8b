Placement round 4 of the clk_core RTL fixes
===========================================

Round 3 left the pop of the link engine driving the batch registers of round 2, the drain's claim crossing the
block twice, and the record update rotating the window by E on the memory output. This round was placed like
round 1.

Fix
---

* The batch registers of round 2 are gone, and the engine reads the release queue as in round 1.
* The link manager forms the drain's claim of the read slot beside the memories, from the drain's state and its
  own queues, so the claim crosses the block once.
* The record update of an arrival reads the window from the slot of s, which comes from a register, and takes
  every new expected number from s plus a constant. E meets only compares. An expiry keeps its own update by
  E, apart from the arrival's, and a register choice joins the two.
* The resequencer hands the held releases over by slot, and the link manager puts them in sequence order with
  their tails.

Result
------

============ ========== =========== ======== ============= ============
Run          WNS (ps)   TNS (ns)    Failing  Cells (synth)  Placed cells
============ ========== =========== ======== ============= ============
Round 3      -138.1     -15.8       328      47,663         53,061
Round 4      -66.1      -14.3       757      48,186         53,529
============ ========== =========== ======== ============= ============

From the state read data the write data now has -10.5 ps, the occupancy +95.7 ps and the free map +64.2 ps.
What fails starts at the batch registers of the resequencer: the link manager works out whether a batch
carries a tail list from the items, and that feeds the room check, the SOP and expiry starts and the beat
handshake::

    -66.1       7 u_resequencer.batch_tail[]               from u_resequencer.batch_items
    -63.7      94 u_reseq_state write data                 from u_resequencer.batch_items
    -49.9       1 u_resequencer.gap_held                   from u_resequencer.batch_items
    -37.6     401 u_free_list.free_map[][]                 from u_resequencer.batch_items
    -36.5       1 u_link1 enable                           from u_link.batch_read_pointer

The testbench at eight classes passes eight of nine runs. The reorder run fails where the RTL of the commit
before this work fails too: with more errors allowed (``+max_errors=20``) both fail the same SKIPPED read in
step 10 and the same two rx_ready checks in step 12. The class harness passes.
